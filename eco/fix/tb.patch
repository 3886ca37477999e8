diff --git a/tb/tpoh_model_pkg.sv b/tb/tpoh_model_pkg.sv
index ad45112..d6e69bc 100644
--- a/tb/tpoh_model_pkg.sv
+++ b/tb/tpoh_model_pkg.sv
@@ -921,7 +921,7 @@ package tpoh_model_pkg;
         end
         KIND_G1: check_g1(slot, in, out, word, t_out, configs);
         KIND_V5: check_v5(slot, index, in, out, word, t_out, configs);
-        KIND_K4: check_k4(index, in, out, word, t_out);
+        KIND_K4: check_k4(index, in, out, word, t_out, configs);
         KIND_J2: begin
           check_trace_byte("J2", j2_key(slot, vt, j2_index[index] / 8), j2_index[index], j2_fetched[index],
                            j2_since[index], j2_before[index], j2_idle[index], word, out);
@@ -1055,7 +1055,9 @@ package tpoh_model_pkg;
       follow(path, kept, seen, out, "V5");
     endfunction
 
-    function void check_k4(int index, logic [7:0] in, logic [7:0] out, word_t word, real t_out);
+    // K4 sends the remote defect code while V5 RDI is forced, so that K4 bit 3 equals V5 RDI
+    function void check_k4(int index, logic [7:0] in, logic [7:0] out, word_t word, real t_out,
+                           logic [31:0] configs[$]);
       remote_path path;
       remote_t kept[$];
       logic [7:0] expected;
@@ -1063,9 +1065,11 @@ package tpoh_model_pkg;
       path = vt_remote[index];
       path.collect(word.t_in, t_out);
       foreach (path.views[v]) begin
-        expected = {in[7:4], path.views[v].erdi[2:0], in[0]};
-        seen.push_back(expected);
-        if (expected === out) remote_path::add_unique(kept, path.views[v]);
+        foreach (configs[c]) begin
+          expected = {in[7:4], configs[c][CFG_FORCE_VT_RDI] ? 3'b100 : path.views[v].erdi[2:0], in[0]};
+          seen.push_back(expected);
+          if (expected === out) remote_path::add_unique(kept, path.views[v]);
+        end
       end
       follow(path, kept, seen, out, "K4");
     endfunction
diff --git a/tb/tpoh_tb.sv b/tb/tpoh_tb.sv
index 5da3216..aceb794 100644
--- a/tb/tpoh_tb.sv
+++ b/tb/tpoh_tb.sv
@@ -175,6 +175,9 @@ module tpoh_tb;
   real last_in_time;
   real last_out_time;
 
+  // Exact checks of the VT force run
+  bit force_watch;
+
   // ---------------------------------------------------------------
   // Payload driver
 
@@ -309,6 +312,7 @@ module tpoh_tb;
           if (pay_out_ready) begin
             word = expected.pop_front();
             model.check_word(word, pay_out_data, pay_out_sof, $realtime);
+            if (force_watch) check_force_word(word, pay_out_data, $realtime);
             words_out++;
             last_out_time = $realtime;
             last_out_edge = core_edge;
@@ -390,6 +394,7 @@ module tpoh_tb;
         if (reads_open >= RETURN_DEPTH) fail("word taken while 8 reads were unanswered");
         if (rx_data[31:28] == 4'(TYPE_READ) && !rx_queue[0].continues) reads_open++;
         model.rx_word(rx_data, $realtime);
+        if (force_watch) note_force_record(rx_data, rx_queue[0].continues, $realtime);
         rx_accept_edge.push_back(rx_edge);
         last_rx_accept_time = $realtime;
         void'(rx_queue.pop_front());
@@ -1727,6 +1732,967 @@ module tpoh_tb;
              gen.malformed_count[0], gen.malformed_count[1], gen.malformed_count[2], gen.malformed_count[3]);
   endtask
 
+  // ---------------------------------------------------------------
+  // VT force: force_vt_rdi set and cleared in mid-traffic
+
+  // These checks hold each V5 and K4 of the run to the exact window of an HO_CFG write: the byte
+  // carries the new value when it is taken 240 ns or more after the write, and the old value when
+  // it is taken before the write. The model alone allows any value within 2 us.
+
+  localparam int FORCE_ROW = 4;
+  localparam int FORCE_FRAMES = 20;
+  localparam int MAP_KINDS = 3;
+
+  // Watchdog allowance of the checks, with the set-up and two rows a frame
+  function automatic real force_phase_ns();
+    return (FORCE_FRAMES + 4) * 2 * WORDS_PER_ROW * core_period * 1.5;
+  endfunction
+
+  function automatic string map_name(int map);
+    case (map)
+      0: return "VT1.5";
+      1: return "VT2";
+      default: return "VC-12";
+    endcase
+  endfunction
+
+  // Received RDI and ERDI of one VT, in link order
+  class record_history;
+    real t[$];
+    bit rdi[$];
+    int erdi[$];
+
+    function void add(real at, bit rdi_value, int erdi_value);
+      t.push_back(at);
+      rdi.push_back(rdi_value);
+      erdi.push_back(erdi_value);
+    endfunction
+  endclass
+
+  // Check state
+  real force_watch_start;
+  int force_map[NUM_SLOTS];
+  record_history force_records[int];
+  int force_code[NUM_SLOTS * NUM_VTS];
+
+  // V5 of each VT, waiting for the K4 of its superframe
+  real pair_v5_time[int];
+  bit pair_v5_rdi[int];
+
+  // Words that show a write's old or new value, keyed by slot and write number
+  real write_first_new[int];
+  real write_last_old[int];
+
+  // Counts
+  int force_v5_checked;
+  int force_k4_checked;
+  int pairs_agree[4];
+  int pairs_split[4];
+  int pairs_disagree[4];
+  int pairs_open;
+  int k4_forced[4][MAP_KINDS][8];
+  int k4_clear[4][MAP_KINDS][8];
+  int k4_forced_new_code[4];
+  int k4_clear_newest[4];
+
+  // Note each VT record taken, with the edge that took it
+  function automatic void note_force_record(logic [31:0] data, bit continues, real t);
+    int slot;
+    int vt;
+    int index;
+    if (continues || data[31:28] != 4'(TYPE_VT_RECORD)) return;
+    slot = int'(data[27:22]);
+    vt = int'(data[21:17]);
+    if (slot >= NUM_SLOTS || vt >= NUM_VTS) return;
+    index = slot * NUM_VTS + vt;
+    if (!force_records.exists(index)) force_records[index] = new();
+    force_records[index].add(t, data[12], int'(data[11:9]));
+  endfunction
+
+  // Last HO_CFG write of a slot taken at or before t, or -1
+  function automatic int force_write_at(int slot, real t);
+    int found;
+    found = -1;
+    foreach (model.config_log[slot].writes[i]) if (model.config_log[slot].writes[i].t <= t) found = i;
+    return found;
+  endfunction
+
+  function automatic bit force_value(int slot, int write);
+    if (write < 0) return default_config(slot)[CFG_FORCE_VT_RDI];
+    return model.config_log[slot].writes[write].value[CFG_FORCE_VT_RDI];
+  endfunction
+
+  // Force values that a byte taken at t_in may carry: the value 240 ns before it, and any written
+  // since, but none written after it was taken
+  function automatic void force_choices(int slot, real t_in, output bit may_clear, output bit may_force);
+    config_write_t entry;
+    bit settled;
+    settled = default_config(slot)[CFG_FORCE_VT_RDI];
+    may_clear = 0;
+    may_force = 0;
+    foreach (model.config_log[slot].writes[i]) begin
+      entry = model.config_log[slot].writes[i];
+      if (entry.t <= t_in - UPDATE_NS && !entry.optional) begin
+        settled = entry.value[CFG_FORCE_VT_RDI];
+        may_clear = 0;
+        may_force = 0;
+      end else if (entry.t <= t_in) begin
+        if (entry.value[CFG_FORCE_VT_RDI]) may_force = 1;
+        else may_clear = 1;
+      end
+    end
+    if (settled) may_force = 1;
+    else may_clear = 1;
+  endfunction
+
+  // Received values that a byte may carry: the newest record 240 ns before it was taken, and any
+  // taken before it left. Returns 0 while the VT has no such record.
+  function automatic bit record_choices(int index, real t_in, real t_out, output logic [1:0] rdi_mask,
+                                        output logic [7:0] erdi_mask, output real settled_t);
+    record_history history;
+    int settled;
+    rdi_mask = 0;
+    erdi_mask = 0;
+    settled_t = -1.0;
+    if (!force_records.exists(index)) return 0;
+    history = force_records[index];
+    settled = -1;
+    foreach (history.t[i]) begin
+      if (history.t[i] <= t_in - UPDATE_NS) begin
+        settled = i;
+        rdi_mask = 0;
+        erdi_mask = 0;
+      end else if (history.t[i] <= t_out) begin
+        rdi_mask[history.rdi[i]] = 1;
+        erdi_mask[history.erdi[i]] = 1;
+      end
+    end
+    if (settled < 0) return 0;
+    rdi_mask[history.rdi[settled]] = 1;
+    erdi_mask[history.erdi[settled]] = 1;
+    settled_t = history.t[settled];
+    return 1;
+  endfunction
+
+  function automatic int count_bits(logic [7:0] mask);
+    return $countones(mask);
+  endfunction
+
+  // Code of a mask with one bit set
+  function automatic logic [2:0] mask_code(logic [7:0] mask);
+    for (int code = 0; code < 8; code++) if (mask[code]) return 3'(code);
+    return 3'b000;
+  endfunction
+
+  function automatic string mask_text(logic [7:0] mask);
+    string text;
+    text = "";
+    for (int code = 0; code < 8; code++)
+      if (mask[code]) text = {text, (text == "") ? "" : " or ", $sformatf("%03b", 3'(code))};
+    return text;
+  endfunction
+
+  // Check the V5 and K4 bytes of one word
+  function automatic void check_force_word(word_t word, logic [31:0] out_data, real t_out);
+    logic [15:0] tag;
+    logic [7:0] out;
+    logic [1:0] rdi_mask;
+    logic [7:0] erdi_mask;
+    logic [2:0] code;
+    real record_t;
+    string place;
+    int kind;
+    int slot;
+    int vt;
+    int index;
+    int write;
+    bit may_clear;
+    bit may_force;
+    bit shows_force;
+    bit shows_clear;
+    for (int lane = 0; lane < 4; lane++) begin
+      tag = word.tag[16 * lane +: 16];
+      kind = int'(tag[15:12]);
+      slot = int'(tag[10:5]);
+      vt = int'(tag[4:0]);
+      if (malformed(tag, lane) || (kind != KIND_V5 && kind != KIND_K4) || force_map[slot] < 0) continue;
+      index = slot * NUM_VTS + vt;
+      out = out_data[8 * lane +: 8];
+      if (!record_choices(index, word.t_in, t_out, rdi_mask, erdi_mask, record_t)) continue;
+      force_choices(slot, word.t_in, may_clear, may_force);
+      place = $sformatf("word %0d lane %0d VT %0d.%0d", word.serial, lane, slot, vt);
+
+      if (kind == KIND_V5) begin
+        // V5 RDI: 1 while forced, else the received RDI
+        force_v5_checked++;
+        if (!((may_force && out[0]) || (may_clear && rdi_mask[out[0]])))
+          fail($sformatf("%s: V5 RDI %b, allowed%s%s", place, out[0], may_force ? " 1 (forced)" : "",
+                         may_clear ? {" ", (rdi_mask == 2'b11) ? "0 or 1" : rdi_mask[1] ? "1" : "0", " (received)"}
+                                   : ""));
+        shows_force = out[0];
+        shows_clear = rdi_mask[out[0]];
+        pair_v5_time[index] = word.t_in;
+        pair_v5_rdi[index] = out[0];
+      end else begin
+        // K4 ERDI code: 100 while forced, else the received code
+        force_k4_checked++;
+        code = out[3:1];
+        if (!((may_force && code == 3'b100) || (may_clear && erdi_mask[code])))
+          fail($sformatf("%s: K4 code %03b, allowed%s%s", place, code, may_force ? " 100 (forced)" : "",
+                         may_clear ? {" ", mask_text(erdi_mask), " (received)"} : ""));
+        shows_force = code == 3'b100;
+        shows_clear = erdi_mask[code];
+        count_force_k4(lane, slot, index, word.t_in, may_clear, may_force, erdi_mask, record_t);
+        check_pair(lane, slot, index, out, word.t_in, t_out);
+      end
+
+      // Measure when a write is first seen
+      write = force_write_at(slot, word.t_in);
+      if (write >= 0 && model.config_log[slot].writes[write].t >= force_watch_start &&
+          force_value(slot, write) != force_value(slot, write - 1) && shows_force != shows_clear)
+        note_write_seen(slot * 1000 + write, shows_force == force_value(slot, write), word.t_in);
+      note_held_byte(lane, slot, vt, kind, word.t_in, t_out);
+    end
+  endfunction
+
+  function automatic void note_write_seen(int key, bit shows_new, real t_in);
+    if (shows_new) begin
+      if (!write_first_new.exists(key) || t_in < write_first_new[key]) write_first_new[key] = t_in;
+    end else begin
+      if (!write_last_old.exists(key) || t_in > write_last_old[key]) write_last_old[key] = t_in;
+    end
+  endfunction
+
+  // Count K4 codes by lane, mapping and received code, forced and not
+  function automatic void count_force_k4(int lane, int slot, int index, real t_in, bit may_clear, bit may_force,
+                                         logic [7:0] erdi_mask, real record_t);
+    int write;
+    int code;
+    if (may_clear == may_force || count_bits(erdi_mask) != 1) return;
+    code = int'(mask_code(erdi_mask));
+    write = force_write_at(slot, t_in);
+    if (may_force) begin
+      k4_forced[lane][force_map[slot]][code]++;
+      if (write >= 0 && record_t > model.config_log[slot].writes[write].t) k4_forced_new_code[lane]++;
+    end else begin
+      k4_clear[lane][force_map[slot]][code]++;
+      if (write >= 1 && force_value(slot, write - 1) && record_t > model.config_log[slot].writes[write - 1].t &&
+          record_t < model.config_log[slot].writes[write].t)
+        k4_clear_newest[lane]++;
+    end
+  endfunction
+
+  // Compare a K4 with the V5 of its superframe. With no write and no record in between, V5 RDI and
+  // K4 bit 3 must agree, because every record of the run sends RDI equal to ERDI bit 2. A single
+  // write that lands clearly between them leaves the V5 with the old value and the K4 with the new.
+  function automatic void check_pair(int lane, int slot, int index, logic [7:0] out, real t_in, real t_out);
+    real v5_time;
+    bit v5_rdi;
+    int changes;
+    int change;
+    int records;
+    logic [1:0] rdi_mask;
+    logic [7:0] erdi_mask;
+    real record_t;
+    bit old_force;
+    bit new_force;
+    record_history history;
+    if (!pair_v5_time.exists(index)) return;
+    v5_time = pair_v5_time[index];
+    v5_rdi = pair_v5_rdi[index];
+    pair_v5_time.delete(index);
+
+    // Writes that change the force, and records, near or between the two
+    changes = 0;
+    foreach (model.config_log[slot].writes[i])
+      if (model.config_log[slot].writes[i].t > v5_time - UPDATE_NS && model.config_log[slot].writes[i].t <= t_in &&
+          force_value(slot, i) != force_value(slot, i - 1)) begin
+        changes++;
+        change = i;
+      end
+    records = 0;
+    if (force_records.exists(index)) begin
+      history = force_records[index];
+      foreach (history.t[i]) if (history.t[i] > v5_time - UPDATE_NS && history.t[i] <= t_out) records++;
+    end
+    if (records > 0 || !record_choices(index, t_in, t_out, rdi_mask, erdi_mask, record_t)) begin
+      pairs_open++;
+      return;
+    end
+
+    // No change: the two agree
+    if (changes == 0) begin
+      pairs_agree[lane]++;
+      if (v5_rdi != out[3])
+        fail($sformatf("VT %0d.%0d: V5 RDI %b and K4 bit 3 %b differ with no write or record between them", slot,
+                       index % NUM_VTS, v5_rdi, out[3]));
+      return;
+    end
+
+    // One change clearly between: V5 old, K4 new
+    if (changes == 1 && model.config_log[slot].writes[change].t > v5_time &&
+        model.config_log[slot].writes[change].t + UPDATE_NS <= t_in) begin
+      old_force = force_value(slot, change - 1);
+      new_force = force_value(slot, change);
+      pairs_split[lane]++;
+      if (v5_rdi != (old_force | rdi_mask[1]))
+        fail($sformatf("VT %0d.%0d: V5 before the write has RDI %b, expected the old value %b", slot, index % NUM_VTS,
+                       v5_rdi, old_force | rdi_mask[1]));
+      if (out[3:1] != (new_force ? 3'b100 : mask_code(erdi_mask)))
+        fail($sformatf("VT %0d.%0d: K4 after the write has code %03b, expected the new value %s", slot,
+                       index % NUM_VTS, out[3:1], new_force ? "100" : mask_text(erdi_mask)));
+      if (v5_rdi != out[3]) pairs_disagree[lane]++;
+      return;
+    end
+    pairs_open++;
+  endfunction
+
+  // Mapping: in each lane four STS-1s of VT1.5, four of VT2, one plain STS-1 and a VC-4 of VC-12s.
+  // The SPEs start at row 3, and the run sends frame rows 4 and 5 only, which hold every V5, J2, N2
+  // and K4. The VTs of a slot share one VT pointer, so their V5s or K4s come as one run of 21 or
+  // 28 bytes, 12 words apart. Two rows keep the J2 bytes of a VT 8,640 words apart, more than the
+  // 8,000 cycles that a trace fetch may take.
+  function automatic void map_vt_force();
+    int slot;
+    int phase;
+    int spe_row;
+    int third;
+    foreach (force_map[s]) force_map[s] = -1;
+    for (int lane = 0; lane < 4; lane++) begin
+      gen.map_vc4(lane, 9, 0, 0, 139);
+      for (int in_lane = 0; in_lane < 12; in_lane++) begin
+        slot = 4 * in_lane + lane;
+        phase = (in_lane + lane) % 4;
+        spe_row = FORCE_ROW - 3 + in_lane % 2;
+        third = (in_lane + lane) % 3;
+        if (in_lane < 4) begin
+          gen.map_vt(slot, 0, 0, 26 * phase + 3 * spe_row + third - 1, 0);
+          force_map[slot] = 0;
+        end else if (in_lane < 8) begin
+          gen.map_vt(slot, 1, 0, 35 * phase + 4 * spe_row + third - 1, 0);
+          force_map[slot] = 1;
+        end else if (in_lane == 8) begin
+          gen.map_sts1(slot, 0);
+        end else begin
+          for (int vt = 0; vt < NUM_VTS; vt++) gen.vt_pointer[slot][vt] = 35 * phase + 4 * spe_row + third - 1;
+          force_map[slot] = 2;
+        end
+      end
+    end
+  endfunction
+
+  // Change the ERDI code of some VTs of every mapped slot, with RDI equal to the new code's bit 2
+  task automatic send_force_codes(int choose, int step);
+    int slot;
+    int index;
+    for (int lane = 0; lane < 4; lane++)
+      for (int in_lane = 0; in_lane < 12; in_lane++) begin
+        slot = 4 * in_lane + lane;
+        if (force_map[slot] < 0) continue;
+        for (int vt = 0; vt < gen.vt_count(slot); vt++) begin
+          if (choose >= 0 && (vt + in_lane + lane) % 4 != choose) continue;
+          index = slot * NUM_VTS + vt;
+          force_code[index] = (choose < 0) ? (vt + in_lane + lane) % 8 : (force_code[index] + step + vt % 5) % 8;
+          vt_total[index] = (vt_total[index] + $urandom_range(2)) % 16;
+          send(vt_record(slot, vt, vt_total[index], force_code[index] >= 4, force_code[index]));
+        end
+      end
+  endtask
+
+  // Plan and send the force writes, the code changes and the progress reports in word order
+  task automatic vt_force_phase();
+    logic [31:0] settings[NUM_SLOTS];
+    longint step_at[$];
+    int step_action[$];
+    int step_slot[$];
+    int order[$];
+    int v5_words[int];
+    int k4_words[int];
+    int first;
+    int slot;
+    int vt;
+    int frame;
+    int target_word;
+    bit at_k4;
+
+    // Paths and codes, settled before traffic
+    background_on = 0;
+    drain_link();
+    foreach (gen.row_on[row]) gen.row_on[row] = (row == FORCE_ROW || row == FORCE_ROW + 1);
+    for (int index = 0; index < NUM_SLOTS; index++) begin
+      settings[index] = gen.path_config(index) | random_c2();
+      write_config(TARGET_HO_CFG, index, 0, 0, settings[index]);
+    end
+    force_watch = 1;
+    force_watch_start = $realtime;
+    send_force_codes(-1, 0);
+    settle();
+    $display("vt_force: paths written, ERDI codes 0 to 7 received on every VT1.5, VT2 and VC-12 slot");
+
+    // Force set in frames 3 to 6, codes changed in frame 7, force cleared in frames 8 to 11 and
+    // codes changed again in frame 12, counted from the first frame of the run
+    first = 4 * ((gen.frame + 3) / 4);
+    for (int phase = 0; phase < 2; phase++)
+      for (int frame_offset = 0; frame_offset < 4; frame_offset++) begin
+        frame = first + ((phase == 0) ? 3 : 8) + frame_offset;
+        gen.find(frame, KIND_V5, v5_words);
+        gen.find(frame, KIND_K4, k4_words);
+        for (int lane = 0; lane < 4; lane++)
+          for (int in_lane = 0; in_lane < 12; in_lane++) begin
+            slot = 4 * in_lane + lane;
+            if (force_map[slot] < 0) continue;
+
+            // Writes land inside the K4 run or the V5 run of their slot, at a swept distance ahead
+            // of a VT in mid-run. Half of them set the force at a K4 run and clear it at a V5 run,
+            // and the other half the other way.
+            at_k4 = (in_lane % 2 == 0) == (phase == 0);
+            vt = 6 + (5 * in_lane + 3 * lane) % (gen.vt_count(slot) - 12);
+            if (at_k4 && k4_words.exists(slot * 32 + vt)) target_word = k4_words[slot * 32 + vt];
+            else if (!at_k4 && v5_words.exists(slot * 32 + vt)) target_word = v5_words[slot * 32 + vt];
+            else continue;
+            step_at.push_back(longint'(frame) * WORDS_PER_FRAME + target_word - 2 - (in_lane + 3 * lane) % 12);
+            step_action.push_back(phase);
+            step_slot.push_back(slot);
+          end
+      end
+    step_at.push_back(longint'(first + 7) * WORDS_PER_FRAME + FORCE_ROW * WORDS_PER_ROW);
+    step_action.push_back(2);
+    step_slot.push_back(0);
+    step_at.push_back(longint'(first + 12) * WORDS_PER_FRAME + FORCE_ROW * WORDS_PER_ROW);
+    step_action.push_back(3);
+    step_slot.push_back(0);
+    for (int superframe = 1; 4 * superframe < FORCE_FRAMES; superframe++) begin
+      step_at.push_back(longint'(first + 4 * superframe) * WORDS_PER_FRAME);
+      step_action.push_back(4);
+      step_slot.push_back(superframe);
+    end
+
+    // Held and queued writes in frames 13 to 19
+    plan_extra_writes(first, settings);
+    foreach (extra_writes[number]) begin
+      step_at.push_back(extra_writes[number].at);
+      step_action.push_back(extra_writes[number].queued ? 6 : 5);
+      step_slot.push_back(number);
+    end
+
+    // Traffic
+    background_vt = 0;
+    background_writes = 1;
+    start_background();
+    gen.start(first, FORCE_ROW * WORDS_PER_ROW);
+    run_to(first + FORCE_FRAMES, 0);
+    foreach (step_at[i]) order.push_back(i);
+    order.sort() with (step_at[item]);
+    foreach (order[i]) begin
+      wait_gen(int'(step_at[order[i]] / WORDS_PER_FRAME), int'(step_at[order[i]] % WORDS_PER_FRAME));
+      slot = step_slot[order[i]];
+      case (step_action[order[i]])
+        0: write_config(TARGET_HO_CFG, slot, 0, 0, settings[slot] | (1 << CFG_FORCE_VT_RDI));
+        1: write_config(TARGET_HO_CFG, slot, 0, 0, settings[slot]);
+        2: begin
+          send_force_codes(0, 3);
+          $display("vt_force: force set on every VT slot, ERDI codes of a quarter of the VTs changed");
+        end
+        3: begin
+          send_force_codes(2, 5);
+          $display("vt_force: force cleared on every VT slot, ERDI codes of another quarter changed");
+        end
+        5: held_write(slot);
+        6: queued_write(slot);
+        default:
+          $display("vt_force: superframe %0d sent, %0d V5 and %0d K4 checked, %0d errors", slot - 1, force_v5_checked,
+                   force_k4_checked, error_total());
+      endcase
+    end
+    wait_words();
+    $display("vt_force: superframe %0d sent, %0d V5 and %0d K4 checked, %0d errors", FORCE_FRAMES / 4 - 1,
+             force_v5_checked, force_k4_checked, error_total());
+    report_vt_force();
+    report_extra_writes();
+  endtask
+
+  // Summaries and the checks that the run reached what it was built for
+  function automatic void report_vt_force();
+    int measured;
+    real write_t;
+    real upper;
+    real lower;
+    real new_low;
+    real old_high;
+    int slot;
+    int total;
+
+    // Latency: a write reaches the line after its last old word and by its first new word.
+    // Bytes of one slot come 12 words apart, so the earliest new word and the latest old word over
+    // all writes bound the time better than any single write.
+    measured = 0;
+    new_low = 1.0e9;
+    old_high = 0.0;
+    foreach (write_first_new[key]) begin
+      if (extra_key.exists(key)) continue;
+      slot = key / 1000;
+      write_t = model.config_log[slot].writes[key % 1000].t;
+      upper = write_first_new[key] - write_t;
+      lower = write_last_old.exists(key) ? write_last_old[key] - write_t : 0.0;
+      measured++;
+      if (upper < new_low) new_low = upper;
+      if (lower > old_high) old_high = lower;
+    end
+    $display("vt_force: %0d V5 and %0d K4 checked against the force rule", force_v5_checked, force_k4_checked);
+    if (measured == 0) begin
+      fail("no force write was seen in a V5 or K4");
+    end else begin
+      $display("vt_force: %0d force writes seen: earliest new word %0.1f ns after its write, latest old %0.1f ns",
+               measured, new_low, old_high);
+    end
+    $display("vt_force: V5 and K4 pairs per lane: %0d %0d %0d %0d agreed with no change between them",
+             pairs_agree[0], pairs_agree[1], pairs_agree[2], pairs_agree[3]);
+    $display("vt_force: %0d %0d %0d %0d had a write between them, of which %0d %0d %0d %0d disagreed, %0d open",
+             pairs_split[0], pairs_split[1], pairs_split[2], pairs_split[3], pairs_disagree[0], pairs_disagree[1],
+             pairs_disagree[2], pairs_disagree[3], pairs_open);
+    $display("vt_force: K4 forced over a code received while forced %0d %0d %0d %0d", k4_forced_new_code[0],
+             k4_forced_new_code[1], k4_forced_new_code[2], k4_forced_new_code[3]);
+    $display("vt_force: K4 with that newest code after the clear %0d %0d %0d %0d", k4_clear_newest[0],
+             k4_clear_newest[1], k4_clear_newest[2], k4_clear_newest[3]);
+
+    // Every lane, mapping and received code, forced and not
+    for (int lane = 0; lane < 4; lane++) begin
+      if (pairs_disagree[lane] == 0) fail($sformatf("lane %0d: no V5 and K4 pair disagreed across a write", lane));
+      if (k4_forced_new_code[lane] == 0)
+        fail($sformatf("lane %0d: no K4 forced over a code received while forced", lane));
+      if (k4_clear_newest[lane] == 0) fail($sformatf("lane %0d: no K4 with the newest code after the clear", lane));
+      for (int map = 0; map < MAP_KINDS; map++) begin
+        total = 0;
+        for (int code = 0; code < 8; code++) begin
+          if (k4_forced[lane][map][code] == 0 || k4_clear[lane][map][code] == 0)
+            fail($sformatf("lane %0d %s: received code %03b not seen in K4 both forced and not", lane, map_name(map),
+                           3'(code)));
+          total += k4_forced[lane][map][code];
+        end
+        $display("vt_force: lane %0d %s: %0d K4 forced over codes 000 to 111", lane, map_name(map), total);
+      end
+    end
+  endfunction
+
+  // ---------------------------------------------------------------
+  // VT force: writes across an output stall and writes queued behind trace accesses
+
+  // After the frames above, the force is set again in frames 13 to 15 and cleared in frames 16 to
+  // 19, one slot at a time. In each lane and direction one write lands in a V5 run and one in a K4
+  // run while the output is stalled, and the other slots are written right behind trace accesses on
+  // the link. Every V5 and K4 stays held to the exact window of its write.
+
+  localparam int EXTRA_FRAME = 13;
+  localparam int SET_FRAMES = 3;
+  localparam int CLEAR_FRAMES = 4;
+  localparam int HELD_SPACING = 150;
+  localparam int QUEUED_SPACING = 80;
+  localparam int HELD_CYCLES = 32;
+
+  typedef struct {
+    longint at;
+    int lane;
+    int slot;
+    int kind;
+    bit set;
+    bit queued;
+    int variant;
+    logic [31:0] value;
+    int write;
+    real t_queued;
+    int ahead;
+    string burst;
+  } extra_write_t;
+
+  extra_write_t extra_writes[$];
+  int extra_key[int];
+
+  // Bytes held 32 cycles or more, by lane, set or clear, and V5 or K4
+  int held_old[4][2][2];
+  int held_new[4][2][2];
+
+  function automatic string kind_name(int kind);
+    return (kind == KIND_K4) ? "K4" : "V5";
+  endfunction
+
+  function automatic string direction_name(bit set);
+    if (set) return "set";
+    return "clear";
+  endfunction
+
+  function automatic string write_kind(bit queued);
+    if (queued) return "queued";
+    return "held";
+  endfunction
+
+  // A byte whose received value differs from the forced one, so that it shows the force
+  function automatic bit force_visible(int kind, int slot, int vt);
+    int code;
+    code = force_code[slot * NUM_VTS + vt];
+    return (kind == KIND_K4) ? code != 4 : code < 4;
+  endfunction
+
+  // Plan the writes of each direction in run order, each at least two bytes into a run of its slot
+  // and ten bytes before its end. The stalled writes come first, one for each lane and kind of
+  // run, HELD_SPACING words apart. A stalled write blocks the steps while it runs, so the queued
+  // writes keep clear of them and are QUEUED_SPACING words apart. A queued write takes a run of a
+  // kind that its lane still lacks, or any run once the lane has both. A slot gets one write in
+  // each direction, and only slots that were set are cleared.
+  function automatic void plan_extra_writes(int first, logic [31:0] settings[NUM_SLOTS]);
+    int words[int];
+    int run_start[int];
+    int run_end[int];
+    longint candidate_start[$];
+    longint candidate_end[$];
+    int candidate_slot[$];
+    int candidate_kind[$];
+    int order[$];
+    longint held_at[$];
+    bit wanted[4][2];
+    bit was_set[NUM_SLOTS];
+    bit chosen[NUM_SLOTS];
+    bit lane_done;
+    bit clash;
+    extra_write_t entry;
+    longint busy;
+    longint at;
+    int frame;
+    int kind;
+    int slot;
+    int lane;
+    int queued_count;
+    int frame_count;
+    int first_frame;
+
+    queued_count = 0;
+    foreach (was_set[s]) was_set[s] = 0;
+    for (int phase = 0; phase < 2; phase++) begin
+      // Runs of every VT slot in the phase's frames
+      candidate_start.delete();
+      candidate_end.delete();
+      candidate_slot.delete();
+      candidate_kind.delete();
+      order.delete();
+      first_frame = first + EXTRA_FRAME + ((phase == 0) ? 0 : SET_FRAMES);
+      frame_count = (phase == 0) ? SET_FRAMES : CLEAR_FRAMES;
+      for (int frame_offset = 0; frame_offset < frame_count; frame_offset++) begin
+        frame = first_frame + frame_offset;
+        for (int kind_index = 0; kind_index < 2; kind_index++) begin
+          kind = kind_index ? KIND_K4 : KIND_V5;
+          gen.find(frame, kind, words);
+          run_start.delete();
+          run_end.delete();
+          foreach (words[key]) begin
+            slot = key / 32;
+            if (!run_start.exists(slot) || words[key] < run_start[slot]) run_start[slot] = words[key];
+            if (!run_end.exists(slot) || words[key] > run_end[slot]) run_end[slot] = words[key];
+          end
+          foreach (run_start[s]) begin
+            if (force_map[s] < 0) continue;
+            candidate_start.push_back(longint'(frame) * WORDS_PER_FRAME + run_start[s]);
+            candidate_end.push_back(longint'(frame) * WORDS_PER_FRAME + run_end[s]);
+            candidate_slot.push_back(s);
+            candidate_kind.push_back(kind);
+          end
+        end
+      end
+      foreach (candidate_start[i]) order.push_back(i);
+      order.sort() with (candidate_start[item] * 128 + candidate_slot[item] * 2 + (candidate_kind[item] == KIND_K4));
+      foreach (chosen[s]) chosen[s] = 0;
+
+      for (int test = 0; test < 2; test++) begin
+        foreach (wanted[l, k]) wanted[l][k] = 1;
+        busy = 0;
+        foreach (order[i]) begin
+          slot = candidate_slot[order[i]];
+          lane = slot % 4;
+          kind = candidate_kind[order[i]];
+          if (chosen[slot] || (phase == 1 && !was_set[slot])) continue;
+          lane_done = !wanted[lane][0] && !wanted[lane][1];
+          if (!wanted[lane][kind == KIND_K4] && (test == 0 || !lane_done)) continue;
+
+          // Place the write, behind the one before and clear of the stalled writes
+          at = candidate_start[order[i]] + 24;
+          if (at < busy) at = busy;
+          do begin
+            clash = 0;
+            if (test == 1)
+              foreach (held_at[h])
+                if (at > held_at[h] - QUEUED_SPACING && at < held_at[h] + HELD_SPACING) begin
+                  at = held_at[h] + HELD_SPACING;
+                  clash = 1;
+                end
+          end while (clash);
+          if (at + 120 > candidate_end[order[i]]) continue;
+
+          entry.at = at;
+          entry.lane = lane;
+          entry.slot = slot;
+          entry.kind = kind;
+          entry.set = (phase == 0);
+          entry.queued = (test == 1);
+          entry.variant = queued_count;
+          entry.value = settings[slot] | ((phase == 0) ? (1 << CFG_FORCE_VT_RDI) : 0);
+          entry.write = -1;
+          entry.t_queued = 0.0;
+          entry.ahead = 0;
+          entry.burst = "";
+          extra_writes.push_back(entry);
+          if (test == 0) held_at.push_back(at);
+          else queued_count++;
+          wanted[lane][kind == KIND_K4] = 0;
+          chosen[slot] = 1;
+          if (phase == 0) was_set[slot] = 1;
+          busy = at + (test ? QUEUED_SPACING : HELD_SPACING);
+        end
+        foreach (wanted[l, k])
+          if (wanted[l][k])
+            fail($sformatf("lane %0d: no room in frames %0d to %0d for a %s write of force_vt_rdi in a %s run", l,
+                           first_frame - first, first_frame - first + frame_count - 1,
+                           write_kind(test == 1), k ? "K4" : "V5"));
+      end
+    end
+  endfunction
+
+  // Wait for the next byte of a slot's run that shows the force, taken after word `after` and no
+  // earlier than not_before, and return its place among the words in flight (-1 when none came)
+  task automatic wait_run_byte(int lane, int kind, int slot, longint after, real not_before, output int place);
+    logic [15:0] tag;
+    real start;
+    start = $realtime;
+    place = -1;
+    while (place < 0 && $realtime - start < 400 * core_period) begin
+      @(negedge clk_core);
+      for (int i = expected.size() - 1; i >= 0 && expected[i].serial > after; i--) begin
+        tag = expected[i].tag[16 * lane +: 16];
+        if (int'(tag[15:12]) == kind && int'(tag[10:5]) == slot && force_visible(kind, slot, int'(tag[4:0])) &&
+            expected[i].t_in >= not_before)
+          place = i;
+      end
+    end
+  endtask
+
+  // Check that a write starts within its run, since a step can only be late behind a stalled write
+  function automatic void check_extra_start(int number);
+    longint late;
+    late = longint'(gen.frame) * WORDS_PER_FRAME + gen.word - extra_writes[number].at;
+    if (late > 24)
+      fail($sformatf("write of slot %0d started %0d words after its planned word", extra_writes[number].slot, late));
+  endfunction
+
+  // Wait until the HO_CFG write of a slot is taken, and note its place in the slot's log
+  task automatic wait_extra_write(int number, int logged);
+    real start;
+    int slot;
+    slot = extra_writes[number].slot;
+    start = $realtime;
+    while (model.config_log[slot].writes.size() == logged && $realtime - start < 20000.0) @(posedge clk_core);
+    if (model.config_log[slot].writes.size() == logged) begin
+      fail($sformatf("HO_CFG write of slot %0d not taken within 20 us", slot));
+      return;
+    end
+    extra_writes[number].write = logged;
+    extra_key[slot * 1000 + logged] = number;
+  endtask
+
+  // Stall the output so that a byte of the run taken before the write is held while the write is
+  // taken and for 240 ns after, then hold a byte taken after that
+  task automatic held_write(int number);
+    extra_write_t entry;
+    int place;
+    int logged;
+    longint held_serial;
+    real held_t_in;
+    real released;
+    real start;
+    real accepted;
+    entry = extra_writes[number];
+    check_extra_start(number);
+
+    // Hold the next byte of the run before it leaves
+    wait_run_byte(entry.lane, entry.kind, entry.slot, serial_in - 1, 0.0, place);
+    if (place < 0) begin
+      fail($sformatf("no %s of slot %0d came to hold", kind_name(entry.kind), entry.slot));
+      return;
+    end
+    held_serial = expected[place].serial;
+    held_t_in = expected[place].t_in;
+    @(posedge clk_core);
+    stall_left = 1000000;
+
+    // Write once the byte is in the output FIFO and pay_in_ready has fallen
+    start = $realtime;
+    repeat (8) @(posedge clk_core);
+    while (pay_in_ready === 1'b1 && $realtime - start < 64 * core_period) @(posedge clk_core);
+    logged = model.config_log[entry.slot].writes.size();
+    extra_writes[number].t_queued = $realtime;
+    extra_writes[number].ahead = rx_queue.size();
+    write_config(TARGET_HO_CFG, entry.slot, 0, 0, entry.value);
+    wait_extra_write(number, logged);
+    if (extra_writes[number].write < 0) begin
+      stall_left = 0;
+      return;
+    end
+
+    // Release the output once the write must have reached the line
+    accepted = model.config_log[entry.slot].writes[logged].t;
+    while ($realtime < accepted + UPDATE_NS) @(posedge clk_core);
+    stall_left = 0;
+    released = $realtime;
+
+    // Hold a byte taken after that, and stop the input so that the FIFO drains behind it
+    wait_run_byte(entry.lane, entry.kind, entry.slot, held_serial, accepted + UPDATE_NS, place);
+    if (place < 0)
+      fail($sformatf("no %s of slot %0d taken after its write to hold", kind_name(entry.kind), entry.slot));
+    @(posedge clk_core);
+    stall_left = HELD_CYCLES + 8;
+    gen_on = 0;
+    start = $realtime;
+    while ((stall_left > 0 || expected.size() > 0) && $realtime - start < 400 * core_period) @(posedge clk_core);
+    gen_on = 1;
+    $display("vt_force: held %s of slot %0d (%s run): byte taken %0.1f ns before it, released %0.1f ns after",
+             direction_name(entry.set), entry.slot, kind_name(entry.kind), accepted - held_t_in, released - accepted);
+  endtask
+
+  // Send trace writes and reads, then the HO_CFG write right behind them. The mix changes with
+  // each write: a J1 and one or two J2 trace writes, and 0 to 7 trace reads, mostly after them.
+  // The write's place in the slot's log is known when it is sent, so the steps go on at once.
+  task automatic queued_write(int number);
+    extra_write_t entry;
+    string writes;
+    string read_text;
+    int j1_slot;
+    int vt;
+    int reads;
+    int j2_writes;
+    bit reads_first;
+    int logged;
+    entry = extra_writes[number];
+    check_extra_start(number);
+    j1_slot = 32 + entry.lane;
+    vt = (5 * entry.variant + 3) % gen.vt_count(entry.slot);
+    reads = entry.variant % 8;
+    j2_writes = (entry.variant % 3 == 2) ? 2 : 1;
+    reads_first = (entry.variant % 4 == 3);
+    writes = "J1 and J2 trace writes";
+    if (j2_writes > 1) writes = "J1 and 2 J2 trace writes";
+    read_text = $sformatf("%0d trace reads", reads);
+    if (reads == 1) read_text = "1 trace read";
+    logged = model.config_log[entry.slot].writes.size();
+    extra_writes[number].t_queued = $realtime;
+    extra_writes[number].ahead = rx_queue.size();
+    extra_writes[number].burst = reads_first ? {read_text, ", ", writes} : {writes, ", ", read_text};
+
+    // Trace accesses, then the write
+    for (int pass = 0; pass < 2; pass++) begin
+      if (pass == (reads_first ? 0 : 1)) begin
+        for (int read = 0; read < reads; read++)
+          if (read % 2 == 0)
+            read_config(TARGET_J2, entry.slot, (vt + read) % gen.vt_count(entry.slot), read / 2 % 2, read % 3 == 0);
+          else read_config(TARGET_J1, j1_slot, 0, read, read % 3 == 1);
+      end else begin
+        write_trace(0, j1_slot, 0, entry.variant % 2, random_text());
+        for (int write = 0; write < j2_writes; write++)
+          write_trace(1, entry.slot, (vt + 7 * write) % gen.vt_count(entry.slot), write, random_text());
+      end
+    end
+    write_config(TARGET_HO_CFG, entry.slot, 0, 0, entry.value);
+    extra_writes[number].write = logged;
+    extra_key[entry.slot * 1000 + logged] = number;
+  endtask
+
+  // Count V5 and K4 bytes held at the output across a stalled write, or taken 240 ns after it
+  function automatic void note_held_byte(int lane, int slot, int vt, int kind, real t_in, real t_out);
+    extra_write_t entry;
+    real accepted;
+    int waited;
+    waited = int'((t_out - t_in) / core_period) - 7;
+    if (waited < HELD_CYCLES || !force_visible(kind, slot, vt)) return;
+    foreach (extra_writes[e]) begin
+      entry = extra_writes[e];
+      if (entry.queued || entry.slot != slot || entry.write < 0) continue;
+      accepted = model.config_log[slot].writes[entry.write].t;
+      if (t_in + 7 * core_period <= accepted && t_out > accepted) held_old[lane][!entry.set][kind == KIND_K4]++;
+      else if (t_in >= accepted + UPDATE_NS && force_write_at(slot, t_in) == entry.write)
+        held_new[lane][!entry.set][kind == KIND_K4]++;
+    end
+  endfunction
+
+  // Summaries of the stalled and queued writes, and the checks that each lane saw them
+  function automatic void report_extra_writes();
+    extra_write_t entry;
+    int key;
+    real accepted;
+    real first_new;
+    real last_old;
+    string figures;
+    real new_low;
+    real old_high;
+    int measured;
+    bit queued_seen[4][2];
+
+    // Held bytes, each way
+    for (int lane = 0; lane < 4; lane++)
+      $display("vt_force: lane %0d V5 and K4 held: set %0d %0d old, %0d %0d new, clear %0d %0d old, %0d %0d new",
+               lane, held_old[lane][0][0], held_old[lane][0][1], held_new[lane][0][0], held_new[lane][0][1],
+               held_old[lane][1][0], held_old[lane][1][1], held_new[lane][1][0], held_new[lane][1][1]);
+    foreach (held_old[lane, direction, kind_index]) begin
+      if (held_old[lane][direction][kind_index] == 0)
+        fail($sformatf("lane %0d: no %s held at the output across a %s of force_vt_rdi", lane,
+                       kind_index ? "K4" : "V5", direction_name(!direction)));
+      if (held_new[lane][direction][kind_index] == 0)
+        fail($sformatf("lane %0d: no %s taken after a %s of force_vt_rdi was held at the output", lane,
+                       kind_index ? "K4" : "V5", direction_name(!direction)));
+    end
+
+    // Queued writes, one by one
+    foreach (queued_seen[l, d]) queued_seen[l][d] = 0;
+    new_low = 1.0e9;
+    old_high = 0.0;
+    measured = 0;
+    foreach (extra_writes[e]) begin
+      entry = extra_writes[e];
+      if (!entry.queued || entry.write < 0) continue;
+      key = entry.slot * 1000 + entry.write;
+      if (model.config_log[entry.slot].writes.size() <= entry.write) begin
+        fail($sformatf("queued write of slot %0d was never taken", entry.slot));
+        continue;
+      end
+      accepted = model.config_log[entry.slot].writes[entry.write].t;
+      if (!write_first_new.exists(key)) begin
+        fail($sformatf("queued write of slot %0d never seen in a V5 or K4", entry.slot));
+        continue;
+      end
+      first_new = write_first_new[key] - accepted;
+      last_old = write_last_old.exists(key) ? write_last_old[key] - accepted : 0.0;
+      figures = $sformatf("earliest new word %0.1f ns after it, latest old %0.1f ns", first_new, last_old);
+      $display("vt_force: queued %s of slot %0d (%s run) behind %s%s, taken %0.1f ns after it was sent: %s",
+               direction_name(entry.set), entry.slot, kind_name(entry.kind), entry.burst,
+               (entry.ahead > 0) ? $sformatf(" and %0d more link words", entry.ahead) : "", accepted - entry.t_queued,
+               figures);
+      if (last_old >= UPDATE_NS)
+        fail($sformatf("queued %s of slot %0d: a word taken %0.1f ns after the write still had the old value",
+                       direction_name(entry.set), entry.slot, last_old));
+      if (first_new < new_low) new_low = first_new;
+      if (last_old > old_high) old_high = last_old;
+      measured++;
+      queued_seen[entry.lane][!entry.set] = 1;
+    end
+    $display("vt_force: %0d queued writes seen: earliest new word %0.1f ns after its write, latest old %0.1f ns",
+             measured, new_low, old_high);
+    foreach (queued_seen[l, d])
+      if (!queued_seen[l][d]) fail($sformatf("lane %0d: no queued %s of force_vt_rdi was seen", l, direction_name(!d)));
+  endfunction
+
+  // Standalone run of the force checks
+  task automatic run_vt_force();
+    watchdog_ns = force_phase_ns();
+    map_vt_force();
+    power_up();
+    read_identity();
+    vt_force_phase();
+  endtask
+
   // Configuration: registers, labels, traces, identity and forced inserts
   task automatic run_config();
     logic [31:0] extra[NUM_SLOTS];
@@ -1734,7 +2700,7 @@ module tpoh_tb;
     int j1_words[int];
     int slot;
     int vt;
-    watchdog_ns = 14 * WORDS_PER_FRAME * core_period * 1.5;
+    watchdog_ns = 14 * WORDS_PER_FRAME * core_period * 1.5 + force_phase_ns();
     for (int in_lane = 0; in_lane < 12; in_lane++) begin
       gen.map_sts1(4 * in_lane, $urandom_range(80));
       gen.map_sts1(4 * in_lane + 1, $urandom_range(80));
@@ -1856,6 +2822,14 @@ module tpoh_tb;
       end
     end
     wait_words();
+
+    // Keep the J2s of the new mapping the fetch time after those of the old one
+    pause_payload(FETCH_CYCLES + FETCH_MARGIN);
+
+    // VT force checks on a new mapping
+    $display("config: J1 wraps checked, starting the VT force checks");
+    map_vt_force();
+    vt_force_phase();
   endtask
 
   // VC-12s in 16 VC-4s, rows without idle cycles, two superframes of J2
@@ -2146,6 +3120,7 @@ module tpoh_tb;
       "vc12_rows": run_vc12_rows();
       "resets_core": run_resets_core();
       "resets_rx": run_resets_rx();
+      "vt_force": run_vt_force();
       default: begin
         $display("BENCH FAIL: unknown test %s", test_name);
         $finish;
