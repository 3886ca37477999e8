diff --git a/tb/tpoh_model_pkg.sv b/tb/tpoh_model_pkg.sv
index 5adbad4..8ad1c8b 100644
--- a/tb/tpoh_model_pkg.sv
+++ b/tb/tpoh_model_pkg.sv
@@ -835,7 +835,7 @@ package tpoh_model_pkg;
         end
         KIND_G1: check_g1(slot, in, out, word, t_out, configs);
         KIND_V5: check_v5(slot, index, in, out, word, t_out, configs);
-        KIND_K4: check_k4(index, in, out, word, t_out);
+        KIND_K4: check_k4(index, in, out, word, t_out, configs);
         KIND_J2: begin
           check_trace_byte("J2", j2_key(slot, vt, j2_index[index] / 8), j2_index[index], j2_fetched[index],
                            j2_since[index], j2_before[index], j2_idle[index], word, out);
@@ -963,7 +963,9 @@ package tpoh_model_pkg;
       follow(path, kept, seen, out, "V5");
     endfunction
 
-    function void check_k4(int index, logic [7:0] in, logic [7:0] out, word_t word, real t_out);
+    // K4 sends the remote defect code while V5 RDI is forced, so that K4 bit 3 equals V5 RDI
+    function void check_k4(int index, logic [7:0] in, logic [7:0] out, word_t word, real t_out,
+                           logic [31:0] configs[$]);
       remote_path path;
       remote_t kept[$];
       logic [7:0] expected;
@@ -971,9 +973,11 @@ package tpoh_model_pkg;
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
index fc6d7c8..b424492 100644
--- a/tb/tpoh_tb.sv
+++ b/tb/tpoh_tb.sv
@@ -122,6 +122,9 @@ module tpoh_tb;
   real last_in_time;
   real last_out_time;
 
+  // Exact checks of the VT force run
+  bit force_watch;
+
   // ---------------------------------------------------------------
   // Payload driver
 
@@ -249,6 +252,7 @@ module tpoh_tb;
           if (pay_out_ready) begin
             word = expected.pop_front();
             model.check_word(word, pay_out_data, pay_out_sof, $realtime);
+            if (force_watch) check_force_word(word, pay_out_data, $realtime);
             words_out++;
             last_out_time = $realtime;
             last_out_edge = core_edge;
@@ -327,6 +331,7 @@ module tpoh_tb;
         if (reads_open >= RETURN_DEPTH) fail("word taken while 8 reads were unanswered");
         if (rx_data[31:28] == 4'(TYPE_READ) && !rx_queue[0].continues) reads_open++;
         model.rx_word(rx_data, $realtime);
+        if (force_watch) note_force_record(rx_data, rx_queue[0].continues, $realtime);
         rx_accept_edge.push_back(rx_edge);
         last_rx_accept_time = $realtime;
         void'(rx_queue.pop_front());
@@ -1433,6 +1438,544 @@ module tpoh_tb;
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
+  localparam int FORCE_FRAMES = 16;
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
+        default:
+          $display("vt_force: superframe %0d sent, %0d V5 and %0d K4 checked, %0d errors", slot - 1, force_v5_checked,
+                   force_k4_checked, error_total());
+      endcase
+    end
+    wait_words();
+    $display("vt_force: superframe %0d sent, %0d V5 and %0d K4 checked, %0d errors", FORCE_FRAMES / 4 - 1,
+             force_v5_checked, force_k4_checked, error_total());
+    report_vt_force();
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
@@ -1440,7 +1983,7 @@ module tpoh_tb;
     int j1_words[int];
     int slot;
     int vt;
-    watchdog_ns = 14 * WORDS_PER_FRAME * core_period * 1.5;
+    watchdog_ns = 14 * WORDS_PER_FRAME * core_period * 1.5 + force_phase_ns();
     for (int in_lane = 0; in_lane < 12; in_lane++) begin
       gen.map_sts1(4 * in_lane, $urandom_range(80));
       gen.map_sts1(4 * in_lane + 1, $urandom_range(80));
@@ -1561,6 +2104,11 @@ module tpoh_tb;
       end
     end
     wait_words();
+
+    // VT force checks on a new mapping
+    $display("config: J1 wraps checked, starting the VT force checks");
+    map_vt_force();
+    vt_force_phase();
   endtask
 
   // VC-12s in 16 VC-4s, rows without idle cycles, two superframes of J2
@@ -1850,6 +2398,7 @@ module tpoh_tb;
       "vc12_rows": run_vc12_rows();
       "resets_core": run_resets_core();
       "resets_rx": run_resets_rx();
+      "vt_force": run_vt_force();
       default: begin
         $display("BENCH FAIL: unknown test %s", test_name);
         $finish;
