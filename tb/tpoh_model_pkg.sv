// Hatchetfish-TPOH reference model

package tpoh_model_pkg;

  // Tag kinds
  localparam int KIND_TOH = 0;
  localparam int KIND_FRAME_START = 1;
  localparam int KIND_SPE = 2;
  localparam int KIND_J1 = 3;
  localparam int KIND_B3 = 4;
  localparam int KIND_C2 = 5;
  localparam int KIND_G1 = 6;
  localparam int KIND_POH = 7;
  localparam int KIND_FIXED_STUFF = 8;
  localparam int KIND_V1V4 = 9;
  localparam int KIND_V5 = 10;
  localparam int KIND_J2 = 11;
  localparam int KIND_N2 = 12;
  localparam int KIND_K4 = 13;
  localparam int KIND_VT_BYTE = 14;
  localparam int KIND_RESERVED = 15;

  // Link word types and configuration targets
  localparam int TYPE_HO_RECORD = 1;
  localparam int TYPE_VT_RECORD = 2;
  localparam int TYPE_WRITE = 3;
  localparam int TYPE_READ = 4;
  localparam int TARGET_HO_CFG = 0;
  localparam int TARGET_LABEL = 1;
  localparam int TARGET_J1 = 2;
  localparam int TARGET_J2 = 3;
  localparam int TARGET_IDENTITY = 15;

  // HO_CFG fields
  localparam int CFG_STS48C = 4;
  localparam int CFG_J1_LONG = 13;
  localparam int CFG_FORCE_B3 = 14;
  localparam int CFG_FORCE_RDI = 15;
  localparam int CFG_FORCE_VT_RDI = 16;
  localparam int CFG_FORCE_BIP2 = 17;
  localparam logic [31:0] CFG_MASK = 32'h0003_FFFF;

  // Time rules
  localparam real UPDATE_NS = 240.0;

  localparam real TRACE_WRITE_NS = 1000.0;
  localparam int FETCH_CYCLES = 8000;

  // These two have no figure in the interface. They are generous bounds on
  // the link and decoder pipeline, so they only widen the set of accepted
  // outcomes near a write or a reset.
  localparam real CONFIG_SETTLE_NS = 2000.0;
  localparam real RESET_LOSS_NS = 500.0;

  localparam int NUM_SLOTS = 48;
  localparam int NUM_VTS = 28;
  localparam int SHADOWS = 23;

  // Tag and link word builders
  function automatic logic [15:0] make_tag(int kind, bit first, int slot, int vt);
    return {kind[3:0], first, slot[5:0], vt[4:0]};
  endfunction

  function automatic logic [31:0] ho_record(int slot, int rei, int rdi);
    return {4'h1, slot[5:0], rei[7:0], rdi[2:0], 11'd0};
  endfunction

  function automatic logic [31:0] vt_record(int slot, int vt, int rei, bit rdi, int erdi);
    return {4'h2, slot[5:0], vt[4:0], rei[3:0], rdi, erdi[2:0], 9'd0};
  endfunction

  function automatic logic [31:0] write_header(int target, int slot, int vt, int word);
    return {4'h3, target[3:0], slot[5:0], vt[4:0], word[2:0], 10'd0};
  endfunction

  function automatic logic [31:0] read_request(int target, int slot, int vt, int word, bit half);
    return {4'h4, target[3:0], slot[5:0], vt[4:0], word[2:0], half, 9'd0};
  endfunction

  function automatic int data_words(int target);
    case (target)
      TARGET_HO_CFG, TARGET_LABEL: return 1;
      TARGET_J1, TARGET_J2: return 2;
      default: return 0;
    endcase
  endfunction

  function automatic logic [1:0] bip2_of(logic [7:0] value);
    return {value[7] ^ value[5] ^ value[3] ^ value[1], value[6] ^ value[4] ^ value[2] ^ value[0]};
  endfunction

  function automatic bit malformed(logic [15:0] tag, int lane);
    int kind;
    int slot;
    int vt;
    kind = int'(tag[15:12]);
    slot = int'(tag[10:5]);
    vt = int'(tag[4:0]);
    if (kind == KIND_RESERVED) return 1;
    if (kind >= KIND_SPE && kind <= KIND_VT_BYTE && (slot >= NUM_SLOTS || slot % 4 != lane)) return 1;
    if (kind >= KIND_V1V4 && kind <= KIND_VT_BYTE && vt >= NUM_VTS) return 1;
    return 0;
  endfunction

  function automatic logic [31:0] default_config(int slot);
    return 32'(slot / 4);
  endfunction

  // Payload word as taken at pay_in
  typedef struct {
    logic [31:0] data;
    logic [63:0] tag;
    longint edge_in;
    real t_in;
    real idle_ns;
    longint serial;
  } word_t;

  // Remote update of one path (defect record or label write)
  typedef struct {
    real t;
    bit optional;
    bit label_only;
    int rei;
    int rdi;
    int erdi;
    int label;
  } update_t;

  // One possible state of a path's remote fields and REI bookkeeping
  typedef struct {
    int next;
    int rcvd;
    bit known;
    bit started;
    int sent;
    int rdi;
    int erdi;
    int label;
  } remote_t;

  typedef struct {
    real t;
    bit optional;
    logic [31:0] value;
  } config_write_t;

  function automatic bit same_remote(remote_t a, remote_t b);
    return a.next == b.next && a.rcvd == b.rcvd && a.known == b.known && a.started == b.started &&
           a.sent == b.sent && a.rdi == b.rdi && a.erdi == b.erdi && a.label == b.label;
  endfunction

  // Remote fields of one path with every outcome still open
  class remote_path;
    int modulus;
    update_t updates[$];
    remote_t states[$];
    remote_t views[$];

    // Shadows of the REI rule, each reading the received total with one bit inverted or stuck
    int shadow_count;
    int inverted_bits;
    bit shadow_tracked;
    bit shadow_lost;
    int shadow_steps;
    int shadow_sent[SHADOWS];
    int shadow_hits[SHADOWS];

    function new(int modulus);
      this.modulus = modulus;
      inverted_bits = (modulus == 256) ? 7 : 3;
      shadow_count = inverted_bits + 2 * $clog2(modulus);
      clear();
    endfunction

    function void clear();
      remote_t start;
      start = '{default: 0};
      updates.delete();
      states.delete();
      states.push_back(start);
      shadow_tracked = 0;
      shadow_lost = 0;
      shadow_steps = 0;
      foreach (shadow_hits[i]) begin
        shadow_sent[i] = 0;
        shadow_hits[i] = 0;
      end
    endfunction

    function void add(update_t update);
      updates.push_back(update);
    endfunction

    static function void add_unique(ref remote_t list[$], input remote_t state);
      foreach (list[i]) if (same_remote(list[i], state)) return;
      list.push_back(state);
    endfunction

    function remote_t apply(remote_t state, update_t update);
      remote_t result;
      result = state;
      if (update.label_only) begin
        result.label = update.label;
      end else begin
        result.rcvd = update.rei;
        result.known = 1;
        result.rdi = update.rdi;
        result.erdi = update.erdi;
      end
      result.next = state.next + 1;
      return result;
    endfunction

    // Collect the states that a reader taken at t_in and leaving at t_out can see.
    // An update is applied in link order, at once if it is 240 ns older than
    // t_in, and perhaps if it is younger. One that a reset may have lost can
    // also be skipped.
    function void collect(real t_in, real t_out);
      remote_t work[$];
      remote_t state;
      remote_t skipped;
      update_t update;
      views.delete();
      work = states;
      while (work.size() > 0) begin
        state = work.pop_back();
        if (state.next >= updates.size() || updates[state.next].t > t_out) begin
          add_unique(views, state);
          continue;
        end
        update = updates[state.next];
        if (update.t > t_in - UPDATE_NS) add_unique(views, state);
        work.push_back(apply(state, update));
        if (update.optional) begin
          skipped = state;
          skipped.next++;
          work.push_back(skipped);
        end
      end
    endfunction

    // Drop updates that every open state has applied
    function void prune();
      int low;
      low = states[0].next;
      foreach (states[i]) if (states[i].next < low) low = states[i].next;
      repeat (low) void'(updates.pop_front());
      foreach (states[i]) states[i].next -= low;
    endfunction

    function void mark_optional(real after);
      foreach (updates[i]) if (updates[i].t > after) updates[i].optional = 1;
    endfunction

    // Step the REI rule of one G1 or V5
    function int rei_step(ref remote_t state, input bit vt);
      int difference;
      int sent_now;
      if (!state.known) return 0;
      if (!state.started) begin
        state.started = 1;
        state.sent = state.rcvd;
        return 0;
      end
      difference = (state.rcvd - state.sent + modulus) % modulus;
      if (vt) sent_now = (difference != 0) ? 1 : 0;
      else sent_now = (difference > 8) ? 8 : difference;
      state.sent = (state.sent + sent_now) % modulus;
      return sent_now;
    endfunction

    // Received total as shadow k reads it: bits 0 up to inverted_bits - 1 inverted, then each bit
    // stuck at 0 and at 1. The top bit is not inverted, because that adds half the modulus to every
    // received and so to every copied total, and no REI can show it.
    function int shadow_read(int k, int rcvd);
      if (k < inverted_bits) return rcvd ^ (1 << k);
      k -= inverted_bits;
      if (k % 2 == 0) return rcvd & ~(1 << (k / 2));
      return rcvd | (1 << (k / 2));
    endfunction

    function string shadow_name(int k);
      if (k < inverted_bits) return $sformatf("bit %0d inverted", k);
      k -= inverted_bits;
      return $sformatf("bit %0d stuck at %0d", k / 2, k % 2);
    endfunction

    // Step every shadow at one G1 or V5 from the state that explained the byte, and count the
    // bytes whose REI the shadow would have changed. A path is followed only from its first
    // synchronizing insertion on.
    function void shadow_step(remote_t explained, int rei_seen, bit vt);
      int read;
      int difference;
      int rei;
      if (!explained.known) return;
      if (!shadow_tracked) begin
        if (explained.started) return;
        shadow_tracked = 1;
      end
      shadow_steps++;
      for (int k = 0; k < shadow_count; k++) begin
        read = shadow_read(k, explained.rcvd);
        if (!explained.started) begin
          shadow_sent[k] = read;
          rei = 0;
        end else begin
          difference = (read - shadow_sent[k] + modulus) % modulus;
          if (vt) rei = (difference != 0) ? 1 : 0;
          else rei = (difference > 8) ? 8 : difference;
          shadow_sent[k] = (shadow_sent[k] + rei) % modulus;
        end
        if (rei != rei_seen) shadow_hits[k]++;
      end
    endfunction
  endclass

  // HO_CFG write history of one slot
  // Entries go in through a method. The simulator loses entries pushed straight onto a queue that is
  // an element of an array of more than 32, and the reset's keyed arrays below avoid it the same way.
  // It also clears the whole entry when one field is set from outside, so entries are marked here too.
  class config_history;
    config_write_t writes[$];

    function void add(config_write_t entry);
      writes.push_back(entry);
    endfunction

    // Mark recent writes through a copy, because the simulator clears the other fields of the entry
    // when one field is written in place
    function void mark_optional(real after);
      config_write_t entry;
      foreach (writes[i])
        if (writes[i].t > after) begin
          entry = writes[i];
          entry.optional = 1;
          writes[i] = entry;
        end
    endfunction
  endclass

  // Write history of one trace word (8 bytes)
  class trace_word;
    real t[$];
    bit optional[$];
    logic [63:0] value[$];
  endclass

  // Expected answer of one configuration read
  class answer;
    bit optional;
    bit identity;
    logic [31:0] values[$];
    real t;
    string what;
  endclass

  class tpoh_model;
    int errors;
    int error_limit = 20;
    int merge_depth = -1;

    // Configuration
    config_history config_log[NUM_SLOTS];
    trace_word traces[int];

    // High-order context
    logic [7:0] ho_run[NUM_SLOTS];
    logic [7:0] ho_prev[NUM_SLOTS];
    int j1_index[NUM_SLOTS];
    bit j1_fetched[NUM_SLOTS];
    real j1_since[NUM_SLOTS];
    real j1_before[NUM_SLOTS];
    real j1_idle[NUM_SLOTS];
    remote_path ho_remote[NUM_SLOTS];

    // VT context
    logic [1:0] vt_run[NUM_SLOTS * NUM_VTS];
    int j2_index[NUM_SLOTS * NUM_VTS];
    bit j2_fetched[NUM_SLOTS * NUM_VTS];
    real j2_since[NUM_SLOTS * NUM_VTS];
    real j2_before[NUM_SLOTS * NUM_VTS];
    real j2_idle[NUM_SLOTS * NUM_VTS];
    remote_path vt_remote[NUM_SLOTS * NUM_VTS];

    // Receive link parser
    int pending_words;
    bit packet_cut;
    logic [31:0] packet_header;
    logic [31:0] packet_data[$];
    answer answers[$];
    int answer_at[$] = '{0};
    logic [31:0] value_scratch[$];

    // Stimulus rules and input pauses
    longint words_in;
    real core_period = 10.0;
    real last_input_t;
    real idle_ns;
    longint vt_last_word[NUM_SLOTS * NUM_VTS];
    longint first_last_word[NUM_SLOTS];
    longint j1_last_edge[NUM_SLOTS];
    longint j2_last_edge[NUM_SLOTS * NUM_VTS];

    // REI shadows are stepped while this is set
    bit shadow_on;

    // Counters for the run summaries
    int count_kind[16];
    int count_answers;
    int count_records;
    int count_writes;
    int rei_sent_ho;
    int rei_sent_vt;
    int ambiguous_views;
    int trace_new;
    int trace_open;
    int trace_held;

    function new();
      foreach (config_log[s]) config_log[s] = new();
      foreach (ho_remote[s]) ho_remote[s] = new(256);
      foreach (vt_remote[i]) vt_remote[i] = new(16);
      core_reset(0.0, 0);
    endfunction

    function void fail(string message);
      errors++;
      if (errors <= error_limit) $display("ERROR model %0t: %s", $realtime, message);
      if (errors == error_limit) $display("ERROR model: further errors are counted only");
    endfunction

    // ---------------------------------------------------------------
    // Configuration history

    function logic [31:0] config_now(int slot, real t);
      logic [31:0] value;
      value = default_config(slot);
      foreach (config_log[slot].writes[i]) if (config_log[slot].writes[i].t <= t) value = config_log[slot].writes[i].value;
      return value;
    endfunction

    // Collect the HO_CFG values that a byte can see into value_scratch
    function void config_values(int slot, real definite, real latest);
      logic [31:0] value;
      value_scratch.delete();
      value_scratch.push_back(default_config(slot));
      foreach (config_log[slot].writes[i]) begin
        value = config_log[slot].writes[i].value;
        if (config_log[slot].writes[i].t <= definite && !config_log[slot].writes[i].optional) begin
          value_scratch.delete();
          value_scratch.push_back(value);
        end else if (config_log[slot].writes[i].t <= latest) begin
          push_unique(value);
        end
      end
    endfunction

    function void push_unique(logic [31:0] value);
      foreach (value_scratch[i]) if (value_scratch[i] === value) return;
      value_scratch.push_back(value);
    endfunction

    // Collect the values of a trace word into value_scratch, one half or one byte
    function void trace_values(int key, real definite, real latest, int half, int byte_index);
      logic [63:0] word_values[$];
      logic [63:0] value;
      word_values.push_back(64'd0);
      if (traces.exists(key)) begin
        foreach (traces[key].t[i]) begin
          value = traces[key].value[i];
          if (traces[key].t[i] <= definite && !traces[key].optional[i]) begin
            word_values.delete();
            word_values.push_back(value);
          end else if (traces[key].t[i] <= definite || traces[key].t[i] <= latest) begin
            word_values.push_back(value);
          end
        end
      end
      value_scratch.delete();
      foreach (word_values[i]) begin
        if (byte_index >= 0) push_unique(32'(word_values[i][63 - 8 * byte_index -: 8]));
        else if (half == 0) push_unique(word_values[i][63:32]);
        else push_unique(word_values[i][31:0]);
      end
    endfunction

    static function int j1_key(int slot, int word);
      return slot * 8 + word;
    endfunction

    static function int j2_key(int slot, int vt, int word);
      return 1024 + (slot * NUM_VTS + vt) * 2 + word;
    endfunction

    function void log_trace(int key, real t, logic [63:0] value, bit optional);
      if (!traces.exists(key)) traces[key] = new();
      traces[key].t.push_back(t);
      traces[key].optional.push_back(optional);
      traces[key].value.push_back(value);
    endfunction

    // ---------------------------------------------------------------
    // Resets

    function void clear_context(real t);
      foreach (config_log[s]) config_log[s].writes.delete();
      traces.delete();
      foreach (ho_run[s]) begin
        ho_run[s] = 0;
        ho_prev[s] = 0;
        j1_index[s] = 0;
        j1_since[s] = -1.0;
        j1_before[s] = -1.0;
        j1_fetched[s] = 0;
        ho_remote[s].clear();
        first_last_word[s] = -1000;
        j1_last_edge[s] = -1;
      end
      foreach (vt_run[i]) begin
        vt_run[i] = 0;
        j2_index[i] = 0;
        j2_since[i] = -1.0;
        j2_before[i] = -1.0;
        j2_fetched[i] = 0;
        vt_remote[i].clear();
        vt_last_word[i] = -1000;
        j2_last_edge[i] = -1;
      end
    endfunction

    // Assert rst_core_n. Effects accepted just before may still land after the
    // sweep, so they come back as optional.
    function void core_reset(real t, bit keep_recent);
      config_write_t kept_config[int][$];
      update_t kept_ho[int][$];
      update_t kept_vt[int][$];
      int kept_keys[$];
      real kept_trace_t[$];
      logic [63:0] kept_trace_value[$];
      real after;
      after = t - RESET_LOSS_NS;

      // Keep recent effects
      if (keep_recent) begin
        foreach (config_log[s]) foreach (config_log[s].writes[i])
          if (config_log[s].writes[i].t > after) kept_config[s].push_back(config_log[s].writes[i]);
        foreach (ho_remote[s]) foreach (ho_remote[s].updates[i])
          if (ho_remote[s].updates[i].t > after) kept_ho[s].push_back(ho_remote[s].updates[i]);
        foreach (vt_remote[v]) foreach (vt_remote[v].updates[i])
          if (vt_remote[v].updates[i].t > after) kept_vt[v].push_back(vt_remote[v].updates[i]);
        foreach (traces[key]) foreach (traces[key].t[i])
          if (traces[key].t[i] > after) begin
            kept_keys.push_back(key);
            kept_trace_t.push_back(traces[key].t[i]);
            kept_trace_value.push_back(traces[key].value[i]);
          end
      end

      clear_context(t);

      // Restore them as optional
      foreach (kept_config[s]) foreach (kept_config[s][i]) begin
        kept_config[s][i].optional = 1;
        config_log[s].add(kept_config[s][i]);
      end
      foreach (kept_ho[s]) foreach (kept_ho[s][i]) begin
        kept_ho[s][i].optional = 1;
        ho_remote[s].add(kept_ho[s][i]);
      end
      foreach (kept_vt[v]) foreach (kept_vt[v][i]) begin
        kept_vt[v][i].optional = 1;
        vt_remote[v].add(kept_vt[v][i]);
      end
      foreach (kept_keys[i]) log_trace(kept_keys[i], kept_trace_t[i], kept_trace_value[i], 1);

      // Forget unanswered reads and the packet that the reset cut
      foreach (answers[i]) answers[i].optional = 1;
      if (pending_words > 0) packet_cut = 1;
    endfunction

    // Assert rst_rx_n. The packet in progress is dropped and recent words may be lost.
    function void rx_reset(real t);
      real after;
      after = t - RESET_LOSS_NS;
      foreach (config_log[s]) config_log[s].mark_optional(after);
      foreach (ho_remote[s]) ho_remote[s].mark_optional(after);
      foreach (vt_remote[v]) vt_remote[v].mark_optional(after);
      foreach (traces[key]) foreach (traces[key].t[i])
        if (traces[key].t[i] > after) traces[key].optional[i] = 1;
      foreach (answers[i]) answers[i].optional = 1;
      pending_words = 0;
      packet_cut = 0;
      packet_data.delete();
    endfunction

    // Follow a word taken after rst_core_n fell, before the reset reached the link. The word is
    // dropped, and so is the rest of a packet that it starts.
    function void rx_word_lost(logic [31:0] word);
      if (pending_words > 0) begin
        pending_words--;
        if (pending_words == 0) begin
          packet_cut = 0;
          packet_data.delete();
        end
      end else if (int'(word[31:28]) == TYPE_WRITE) begin
        pending_words = data_words(int'(word[27:24]));
        packet_cut = pending_words > 0;
      end
    endfunction

    // ---------------------------------------------------------------
    // Receive link

    function void rx_word(logic [31:0] word, real t);
      int kind;
      int slot;
      int vt;
      int target;
      update_t update;
      answer expected;

      // Collect data words of a packet
      if (pending_words > 0) begin
        packet_data.push_back(word);
        pending_words--;
        if (pending_words == 0) begin
          if (!packet_cut) finish_write(t);
          packet_cut = 0;
          packet_data.delete();
        end
        return;
      end

      kind = int'(word[31:28]);
      case (kind)
        TYPE_HO_RECORD: begin
          slot = int'(word[27:22]);
          count_records++;
          if (slot < NUM_SLOTS) begin
            update = '{t: t, optional: 0, label_only: 0, rei: int'(word[21:14]), rdi: int'(word[13:11]), erdi: 0,
                       label: 0};
            ho_remote[slot].add(update);
          end
        end
        TYPE_VT_RECORD: begin
          slot = int'(word[27:22]);
          vt = int'(word[21:17]);
          count_records++;
          if (slot < NUM_SLOTS && vt < NUM_VTS) begin
            update = '{t: t, optional: 0, label_only: 0, rei: int'(word[16:13]), rdi: int'(word[12]),
                       erdi: int'(word[11:9]), label: 0};
            vt_remote[slot * NUM_VTS + vt].add(update);
          end
        end
        TYPE_WRITE: begin
          packet_header = word;
          pending_words = data_words(int'(word[27:24]));
          packet_cut = 0;
          packet_data.delete();
          if (pending_words == 0) finish_write(t);
        end
        TYPE_READ: begin
          expected = new();
          expected.t = t;
          target = int'(word[27:24]);
          slot = int'(word[23:18]);
          vt = int'(word[17:13]);
          expected.what = $sformatf("read %08h", word);
          case (target)
            TARGET_HO_CFG: begin
              if (slot < NUM_SLOTS) begin
                config_values(slot, t, t);
                expected.values = value_scratch;
              end else expected.values.push_back(32'd0);
            end
            TARGET_J1: begin
              if (slot < NUM_SLOTS) begin
                trace_values(j1_key(slot, int'(word[12:10])), t - TRACE_WRITE_NS, t, int'(word[9]), -1);
                expected.values = value_scratch;
              end else expected.values.push_back(32'd0);
            end
            TARGET_J2: begin
              if (slot < NUM_SLOTS && vt < NUM_VTS && word[12:11] == 0) begin
                trace_values(j2_key(slot, vt, int'(word[10])), t - TRACE_WRITE_NS, t, int'(word[9]), -1);
                expected.values = value_scratch;
              end else expected.values.push_back(32'd0);
            end
            TARGET_IDENTITY: expected.identity = 1;
            default: expected.values.push_back(32'd0);
          endcase
          answers.push_back(expected);
        end
        default: ;
      endcase
    endfunction

    // Apply a configuration write once its last word is in
    function void finish_write(real t);
      int target;
      int slot;
      int vt;
      int word;
      update_t update;
      config_write_t entry;
      target = int'(packet_header[27:24]);
      slot = int'(packet_header[23:18]);
      vt = int'(packet_header[17:13]);
      word = int'(packet_header[12:10]);
      count_writes++;
      if (slot >= NUM_SLOTS) return;
      case (target)
        TARGET_HO_CFG: begin
          entry = '{t: t, optional: 0, value: packet_data[0] & CFG_MASK};
          config_log[slot].add(entry);
        end
        TARGET_LABEL: begin
          if (vt < NUM_VTS) begin
            update = '{t: t, optional: 0, label_only: 1, rei: 0, rdi: 0, erdi: 0, label: int'(packet_data[0][2:0])};
            vt_remote[slot * NUM_VTS + vt].add(update);
          end
        end
        TARGET_J1: log_trace(j1_key(slot, word), t, {packet_data[0], packet_data[1]}, 0);
        TARGET_J2: if (vt < NUM_VTS && word < 2) log_trace(j2_key(slot, vt, word), t, {packet_data[0], packet_data[1]}, 0);
        default: ;
      endcase
    endfunction

    function bit answer_matches(answer expected, logic [31:0] value);
      if (expected.identity) begin
        if (value[31:8] != 24'h545001 || value[7:0] < 8 || value[7:0] > 32) return 0;
        merge_depth = int'(value[7:0]);
        return 1;
      end
      foreach (expected.values[i]) if (expected.values[i] === value) return 1;
      return 0;
    endfunction

    // Check one word on the return link. Reads that a reset may have forgotten
    // can be skipped, so every position that explains the answers so far is kept.
    function void ret_word(logic [31:0] value);
      int next_at[$];
      int low;
      count_answers++;
      foreach (answer_at[i]) begin
        for (int q = answer_at[i]; q < answers.size(); q++) begin
          if (answer_matches(answers[q], value)) begin
            if (!(q + 1 inside {next_at})) next_at.push_back(q + 1);
          end
          if (!answers[q].optional) break;
        end
      end
      if (next_at.size() == 0) begin
        low = answer_at.min()[0];
        if (low < answers.size())
          fail($sformatf("%s answered %08h, expected %s", answers[low].what, value, list_text(answers[low].values)));
        else fail($sformatf("answer %08h with no read waiting", value));
        next_at.push_back(low + 1);
      end
      answer_at = next_at;

      // Drop answers that every position has passed
      low = answer_at.min()[0];
      if (low > answers.size()) low = answers.size();
      repeat (low) void'(answers.pop_front());
      foreach (answer_at[i]) answer_at[i] -= low;
    endfunction

    // Count the reads that must still be answered
    function int reads_waiting();
      int fewest;
      int count;
      fewest = answers.size();
      foreach (answer_at[i]) begin
        count = 0;
        for (int q = answer_at[i]; q < answers.size(); q++) if (!answers[q].optional) count++;
        if (count < fewest) fewest = count;
      end
      return fewest;
    endfunction

    static function string list_text(logic [31:0] values[$]);
      string text;
      text = "";
      foreach (values[i]) text = {text, (i > 0) ? " or " : "", $sformatf("%0h", values[i])};
      return text;
    endfunction

    // ---------------------------------------------------------------
    // Stimulus rules, checked on each word taken at pay_in

    function void note_input(word_t word);
      logic [15:0] tag;
      int kind;
      int slot;
      int vt;
      int index;
      logic [31:0] config_value;
      bit in_path;
      // Count the time in which no word came in
      if (words_in > 0 && word.t_in - last_input_t > 1.5 * core_period) idle_ns += word.t_in - last_input_t - core_period;
      last_input_t = word.t_in;

      for (int lane = 0; lane < 4; lane++) begin
        tag = word.tag[16 * lane +: 16];
        kind = int'(tag[15:12]);
        slot = int'(tag[10:5]);
        vt = int'(tag[4:0]);
        if (malformed(tag, lane) || kind < KIND_SPE || kind > KIND_VT_BYTE) continue;

        // Two bytes of one VT at least 6 words apart
        if (kind >= KIND_V5) begin
          index = slot * NUM_VTS + vt;
          if (words_in - vt_last_word[index] < 6)
            fail($sformatf("stimulus: VT %0d.%0d bytes %0d words apart", slot, vt, words_in - vt_last_word[index]));
          vt_last_word[index] = words_in;
        end

        // Two J1 or J2 bytes of a path at least the fetch time apart. The first after a core reset
        // has nothing to wait for.
        if (kind == KIND_J1) begin
          if (j1_last_edge[slot] >= 0 && word.edge_in - j1_last_edge[slot] < FETCH_CYCLES)
            fail($sformatf("stimulus: J1 of slot %0d taken %0d cycles after the one before, fewer than %0d",
                           slot, word.edge_in - j1_last_edge[slot], FETCH_CYCLES));
          j1_last_edge[slot] = word.edge_in;
        end
        if (kind == KIND_J2) begin
          index = slot * NUM_VTS + vt;
          if (j2_last_edge[index] >= 0 && word.edge_in - j2_last_edge[index] < FETCH_CYCLES)
            fail($sformatf("stimulus: J2 of VT %0d.%0d taken %0d cycles after the one before, fewer than %0d",
                           slot, vt, word.edge_in - j2_last_edge[index], FETCH_CYCLES));
          j2_last_edge[index] = word.edge_in;
        end

        // B3 at least 16 words after every spe_first of its path
        if (tag[11]) first_last_word[slot] = words_in;
        if (kind == KIND_B3) begin
          config_value = config_now(slot, word.t_in);
          for (int other = 0; other < NUM_SLOTS; other++) begin
            in_path = config_value[CFG_STS48C] ? config_now(other, word.t_in)
                      : (other % 4 == slot % 4 && in_master_path(other, slot, word.t_in));
            if (in_path && words_in - first_last_word[other] < 16)
              fail($sformatf("stimulus: B3 of slot %0d %0d words after spe_first of slot %0d",
                             slot, words_in - first_last_word[other], other));
          end
        end
      end
      words_in++;
    endfunction

    function bit in_master_path(int slot, int master, real t);
      logic [31:0] value;
      value = config_now(slot, t);
      return !value[CFG_STS48C] && int'(value[3:0]) == master / 4;
    endfunction

    // ---------------------------------------------------------------
    // Output check of one word

    function void check_word(word_t word, logic [31:0] out_data, bit out_sof, real t_out);
      logic expected_sof;
      expected_sof = 1'b0;
      for (int lane = 0; lane < 4; lane++)
        if (word.tag[16 * lane + 12 +: 4] == 4'(KIND_FRAME_START)) expected_sof = 1'b1;
      if (out_sof != expected_sof)
        fail($sformatf("word %0d: pay_out_sof %b, expected %b", word.serial, out_sof, expected_sof));
      for (int lane = 0; lane < 4; lane++) check_byte(lane, word, out_data[8 * lane +: 8], t_out);
    endfunction

    // Byte being checked, named only when a check fails
    longint where_serial;
    int where_lane;
    logic [15:0] where_tag;

    function string where();
      return $sformatf("word %0d lane %0d kind %0d slot %0d vt %0d", where_serial, where_lane,
                       int'(where_tag[15:12]), int'(where_tag[10:5]), int'(where_tag[4:0]));
    endfunction

    function bit in_list(logic [7:0] value);
      foreach (value_scratch[i]) if (value_scratch[i][7:0] === value) return 1;
      return 0;
    endfunction

    function void check_byte(int lane, word_t word, logic [7:0] out, real t_out);
      logic [15:0] tag;
      logic [7:0] in;
      int kind;
      int slot;
      int vt;
      int index;
      bit first;
      logic [31:0] configs[$];
      tag = word.tag[16 * lane +: 16];
      in = word.data[8 * lane +: 8];
      kind = int'(tag[15:12]);
      first = tag[11];
      slot = int'(tag[10:5]);
      vt = int'(tag[4:0]);
      index = slot * NUM_VTS + vt;
      count_kind[kind]++;
      where_serial = word.serial;
      where_lane = lane;
      where_tag = tag;

      // Pass bytes that touch no context
      if (malformed(tag, lane) || kind == KIND_TOH || kind == KIND_FRAME_START || kind == KIND_RESERVED) begin
        if (out !== in) fail($sformatf("%s: %02h changed to %02h", where(), in, out));
        return;
      end

      // Mark the first byte of each trace's path since the reset. Nothing bounds
      // when the first fetch after a core reset is made, so the first J1 or J2
      // of a path may still carry the cleared byte 00.
      if (j1_since[slot] < 0.0) begin
        j1_since[slot] = word.t_in;
        j1_idle[slot] = word.idle_ns;
      end
      if (kind >= KIND_V5 && j2_since[index] < 0.0) begin
        j2_since[index] = word.t_in;
        j2_idle[index] = word.idle_ns;
      end

      config_values(slot, word.t_in - CONFIG_SETTLE_NS, t_out);
      configs = value_scratch;

      case (kind)
        KIND_J1: begin
          check_trace_byte("J1", j1_key(slot, j1_index[slot] / 8), j1_index[slot], j1_fetched[slot], j1_since[slot],
                           j1_before[slot], j1_idle[slot], word, out);
          j1_fetched[slot] = 1;
          j1_index[slot] = (j1_index[slot] + 1) % (config_now(slot, word.t_in)[CFG_J1_LONG] ? 64 : 16);
          j1_before[slot] = j1_since[slot];
          j1_since[slot] = word.t_in;
          j1_idle[slot] = word.idle_ns;
        end
        KIND_B3: begin
          b3_values(slot, word.t_in - CONFIG_SETTLE_NS, t_out);
          if (!in_list(out)) fail($sformatf("%s: B3 %02h, expected %s", where(), out, list_text(value_scratch)));
        end
        KIND_C2: begin
          value_scratch.delete();
          foreach (configs[i]) push_unique(32'(configs[i][12:5]));
          if (!in_list(out)) fail($sformatf("%s: C2 %02h, expected %s", where(), out, list_text(value_scratch)));
        end
        KIND_G1: check_g1(slot, in, out, word, t_out, configs);
        KIND_V5: check_v5(slot, index, in, out, word, t_out, configs);
        KIND_K4: check_k4(index, in, out, word, t_out, configs);
        KIND_J2: begin
          check_trace_byte("J2", j2_key(slot, vt, j2_index[index] / 8), j2_index[index], j2_fetched[index],
                           j2_since[index], j2_before[index], j2_idle[index], word, out);
          j2_fetched[index] = 1;
          j2_index[index] = (j2_index[index] + 1) % 16;
          j2_before[index] = j2_since[index];
          j2_since[index] = word.t_in;
          j2_idle[index] = word.idle_ns;
        end
        default: if (out !== in) fail($sformatf("%s: %02h changed to %02h", where(), in, out));
      endcase

      // Accumulate B3 and BIP-2 on the byte sent
      if (first) begin
        ho_prev[slot] = ho_run[slot];
        ho_run[slot] = out;
      end else begin
        ho_run[slot] ^= out;
      end
      if (kind == KIND_V5) vt_run[index] = bip2_of(out);
      else if (kind >= KIND_V5) vt_run[index] ^= bip2_of(out);
    endfunction

    // Check a J1 or J2 byte against the bound on its fetch. The fetch is made after the byte before
    // was used (since) and completes FETCH_CYCLES after it, plus the 7-cycle pipeline and any pause
    // in the input, which delays the byte that makes the request. A write reaches the memory within
    // TRACE_WRITE_NS, so one written that long before since is seen, and one written after the fetch
    // completed is not.
    function void check_trace_byte(string name, int key, int index, bit fetched, real since, real earlier,
                                   real idle_at, word_t word, logic [7:0] out);
      real definite;
      real latest;
      definite = since - TRACE_WRITE_NS;
      latest = since + (FETCH_CYCLES + 7) * core_period + (word.idle_ns - idle_at);
      if (latest > word.t_in) latest = word.t_in;
      trace_values(key, definite, latest, 0, index % 8);
      if (!fetched) push_unique(0);
      if (!in_list(out))
        fail($sformatf("%s: %s byte %0d is %02h, expected %s", where(), name, index, out, list_text(value_scratch)));
      count_trace_cases(key, earlier, definite, latest, word.t_in);
    endfunction

    // Count the bytes for which a rewrite had to be sent, had to be held, or was left free
    function void count_trace_cases(int key, real earlier, real definite, real latest, real t_in);
      bit newer;
      bit free;
      bit held;
      if (!traces.exists(key)) return;
      foreach (traces[key].t[i]) begin
        if (traces[key].optional[i]) continue;
        if (earlier >= 0.0 && traces[key].t[i] > earlier && traces[key].t[i] <= definite) newer = 1;
        else if (traces[key].t[i] > definite && traces[key].t[i] <= latest) free = 1;
        else if (traces[key].t[i] > latest && traces[key].t[i] <= t_in) held = 1;
      end
      trace_new += newer;
      trace_open += free;
      trace_held += held;
    endfunction

    // Collect into value_scratch every B3 of a slot that the open HO_CFG writes allow
    // Each register takes one of its values, old or new, for the whole byte. The XOR of the
    // members is kept as a set of its 256 values, so open registers add to it one at a time.
    function void b3_values(int slot, real definite, real latest);
      logic [31:0] own[$];
      logic [31:0] values[$];
      bit [255:0] allowed;
      bit [255:0] sums;
      bit [255:0] next;
      logic [7:0] part;
      allowed = '0;
      config_values(slot, definite, latest);
      own = value_scratch;
      foreach (own[i]) begin
        sums = '0;
        sums[own[i][CFG_FORCE_B3] ? 8'hff : 8'h00] = 1'b1;
        for (int other = 0; other < NUM_SLOTS; other++) begin
          if (other == slot) begin
            values = '{own[i]};
          end else begin
            config_values(other, definite, latest);
            values = value_scratch;
          end
          next = '0;
          foreach (values[v]) begin
            part = b3_member(own[i], slot, other, values[v]) ? ho_prev[other] : 8'h00;
            for (int sum = 0; sum < 256; sum++) if (sums[sum]) next[8'(sum) ^ part] = 1'b1;
          end
          sums = next;
        end
        allowed |= sums;
      end
      value_scratch.delete();
      for (int sum = 0; sum < 256; sum++) if (allowed[sum]) value_scratch.push_back(32'(sum));
    endfunction

    // Tell whether slot other counts in the B3 of slot, for one value of each HO_CFG
    static function bit b3_member(logic [31:0] own, int slot, int other, logic [31:0] value);
      if (own[CFG_STS48C]) return value[CFG_STS48C];
      return other % 4 == slot % 4 && !value[CFG_STS48C] && int'(value[3:0]) == slot / 4;
    endfunction

    function void check_g1(int slot, logic [7:0] in, logic [7:0] out, word_t word, real t_out,
                           logic [31:0] configs[$]);
      remote_path path;
      remote_t kept[$];
      remote_t explained[$];
      remote_t state;
      logic [7:0] expected;
      logic [7:0] seen[$];
      int rei;
      path = ho_remote[slot];
      path.collect(word.t_in, t_out);
      foreach (path.views[v]) begin
        state = path.views[v];
        rei = path.rei_step(state, 0);
        foreach (configs[c]) begin
          expected = {rei[3:0], configs[c][CFG_FORCE_RDI] ? 3'b100 : state.rdi[2:0], in[0]};
          seen.push_back(expected);
          if (expected === out) begin
            remote_path::add_unique(kept, state);
            remote_path::add_unique(explained, path.views[v]);
            if (rei > 0) rei_sent_ho += rei;
          end
        end
      end
      if (path.views.size() > 1) ambiguous_views++;
      if (shadow_on) shadow_follow(path, explained, int'(out[7:4]), 0);
      follow(path, kept, seen, out, "G1");
    endfunction

    function void check_v5(int slot, int index, logic [7:0] in, logic [7:0] out, word_t word, real t_out,
                           logic [31:0] configs[$]);
      remote_path path;
      remote_t kept[$];
      remote_t explained[$];
      remote_t state;
      logic [7:0] expected;
      logic [7:0] seen[$];
      int rei;
      path = vt_remote[index];
      path.collect(word.t_in, t_out);
      foreach (path.views[v]) begin
        state = path.views[v];
        rei = path.rei_step(state, 1);
        foreach (configs[c]) begin
          expected = {vt_run[index] ^ {2{configs[c][CFG_FORCE_BIP2]}}, rei[0], in[4], state.label[2:0],
                      state.rdi[0] | configs[c][CFG_FORCE_VT_RDI]};
          seen.push_back(expected);
          if (expected === out) begin
            remote_path::add_unique(kept, state);
            remote_path::add_unique(explained, path.views[v]);
            if (rei > 0) rei_sent_vt++;
          end
        end
      end
      if (path.views.size() > 1) ambiguous_views++;
      if (shadow_on) shadow_follow(path, explained, int'(out[5]), 1);
      follow(path, kept, seen, out, "V5");
    endfunction

    // K4 sends the remote defect code while V5 RDI is forced, so that K4 bit 3 equals V5 RDI
    function void check_k4(int index, logic [7:0] in, logic [7:0] out, word_t word, real t_out,
                           logic [31:0] configs[$]);
      remote_path path;
      remote_t kept[$];
      logic [7:0] expected;
      logic [7:0] seen[$];
      path = vt_remote[index];
      path.collect(word.t_in, t_out);
      foreach (path.views[v]) begin
        foreach (configs[c]) begin
          expected = {in[7:4], configs[c][CFG_FORCE_VT_RDI] ? 3'b100 : path.views[v].erdi[2:0], in[0]};
          seen.push_back(expected);
          if (expected === out) remote_path::add_unique(kept, path.views[v]);
        end
      end
      follow(path, kept, seen, out, "K4");
    endfunction

    // Step the shadows of a path from the one REI state that explained its byte. A byte that no state
    // or more than one state explained leaves the shadows with nothing sure to follow.
    function void shadow_follow(remote_path path, remote_t explained[$], int rei, bit vt);
      if (path.shadow_lost) return;
      if (explained.size() == 0) begin
        path.shadow_lost = 1;
        return;
      end
      foreach (explained[i])
        if (explained[i].rcvd != explained[0].rcvd || explained[i].known != explained[0].known ||
            explained[i].started != explained[0].started || explained[i].sent != explained[0].sent) begin
          path.shadow_lost = 1;
          return;
        end
      path.shadow_step(explained[0], rei, vt);
    endfunction

    // Print the shadow counts of each lane, and fail every followed path with a shadow that changed
    // no REI. Paths that were never followed are counted and left to the caller.
    function int shadow_report(string name, bit vt);
      remote_path path;
      int paths;
      int steps;
      int fewest[SHADOWS];
      int followed;
      int misses;
      int stuck;
      string text;
      string units;
      followed = 0;
      misses = 0;
      for (int lane = 0; lane < 4; lane++) begin
        paths = 0;
        steps = 1000000;
        foreach (fewest[k]) fewest[k] = 1000000;
        for (int slot = lane; slot < NUM_SLOTS; slot += 4)
          for (int vt_index = 0; vt_index < (vt ? NUM_VTS : 1); vt_index++) begin
            path = vt ? vt_remote[slot * NUM_VTS + vt_index] : ho_remote[slot];
            if (path.shadow_lost) begin
              fail($sformatf("%s: REI shadows of %s stopped, a byte was explained by no REI state or by more than one", name,
                             vt ? $sformatf("VT %0d.%0d", slot, vt_index) : $sformatf("slot %0d", slot)));
              misses++;
              continue;
            end
            if (!path.shadow_tracked) continue;
            paths++;
            if (path.shadow_steps < steps) steps = path.shadow_steps;
            for (int k = 0; k < path.shadow_count; k++) begin
              if (path.shadow_hits[k] < fewest[k]) fewest[k] = path.shadow_hits[k];
              if (path.shadow_hits[k] == 0) begin
                misses++;
                fail($sformatf("%s: %s of the received total changes no %s REI of %s", name, path.shadow_name(k),
                               vt ? "V5" : "G1",
                               vt ? $sformatf("VT %0d.%0d", slot, vt_index) : $sformatf("slot %0d", slot)));
              end
            end
          end
        followed += paths;
        if (paths == 0) begin
          $display("%s: lane %0d, no path followed", name, lane);
          continue;
        end
        path = vt ? vt_remote[0] : ho_remote[0];
        text = "";
        stuck = 1000000;
        for (int k = 0; k < path.shadow_count; k++) begin
          if (k < path.inverted_bits) text = {text, $sformatf(" %0d", fewest[k])};
          else if (fewest[k] < stuck) stuck = fewest[k];
        end
        units = vt ? "VTs, each with V5s" : "slots, each with G1s";
        $display("%s: lane %0d, %0d %s %0d or more, fewest changed by bit 0 to %0d inverted%s, by a stuck bit %0d",
                 name, lane, paths, units, steps, path.inverted_bits - 1, text, stuck);
      end
      if (misses > 0) $display("%s: %0d REI shadows changed nothing", name, misses);
      return followed;
    endfunction

    // Keep the states that explain the byte seen
    function void follow(remote_path path, remote_t kept[$], logic [7:0] seen[$], logic [7:0] out,
                         string name);
      string text;
      remote_t state;
      if (kept.size() == 0) begin
        text = "";
        foreach (seen[i]) text = {text, (i > 0) ? " or " : "", $sformatf("%02h", seen[i])};
        fail($sformatf("%s: %s %02h, expected %s", where(), name, out, text));
        state = path.views[path.views.size() - 1];
        if (name != "K4") void'(path.rei_step(state, name == "V5"));
        kept.push_back(state);
      end
      path.states = kept;
      path.prune();
    endfunction
  endclass

endpackage
