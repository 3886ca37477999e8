// STS-48 frame generator

package tpoh_frame_pkg;
  import tpoh_model_pkg::*;

  // Slot mappings
  localparam int MAP_STS1 = 0;
  localparam int MAP_CONCAT = 1;
  localparam int MAP_VT15 = 2;
  localparam int MAP_VT2 = 3;
  localparam int MAP_VC12 = 4;

  localparam int WORDS_PER_ROW = 1080;
  localparam int WORDS_PER_FRAME = 9720;
  localparam int SPE_BYTES = 783;

  // Kinds of malformed tag that the generator can put in
  localparam int BAD_RESERVED = 0;
  localparam int BAD_OTHER_LANE = 1;
  localparam int BAD_HIGH_SLOT = 2;
  localparam int BAD_HIGH_VT = 3;

  class frame_gen;
    int mapping[NUM_SLOTS];
    int path_size[NUM_SLOTS];
    int path_index[NUM_SLOTS];
    int master[NUM_SLOTS];
    int pointer[NUM_SLOTS];
    int vt_pointer[NUM_SLOTS][NUM_VTS];
    bit row_on[9];

    // Pointer justifications: frame of the H3 or SPE of the V3, and the pointer step
    localparam int MOVES = 4;
    int spe_moves[NUM_SLOTS];
    int spe_move_frame[NUM_SLOTS][MOVES];
    int spe_move_step[NUM_SLOTS][MOVES];
    int vt_moves[NUM_SLOTS];
    int vt_move_spe[NUM_SLOTS][MOVES];
    int vt_move_step[NUM_SLOTS][MOVES];

    // Justification bytes sent: H3 with data, stuff after H3, V3 with data, stuff after V3
    int justified;
    int justified_count[5];

    // Position of the next word
    int frame;
    int word;

    // Malformed bytes put in, in parts per thousand
    int malformed_rate;
    int malformed_count[4];

    // Hand-made words, sent ahead of the next frame word
    logic [31:0] extra_data[$];
    logic [63:0] extra_tags[$];

    function new();
      for (int slot = 0; slot < NUM_SLOTS; slot++) map_sts1(slot, 0);
      foreach (row_on[r]) row_on[r] = 1;
      frame = 0;
      word = 0;
    endfunction

    // ---------------------------------------------------------------
    // Mapping

    function void map_sts1(int slot, int spe_pointer);
      mapping[slot] = MAP_STS1;
      path_size[slot] = 1;
      path_index[slot] = 0;
      master[slot] = slot;
      pointer[slot] = spe_pointer;
    endfunction

    function void map_vt(int slot, bit vt2, int spe_pointer, int vt_offset, bit spread);
      map_sts1(slot, spe_pointer);
      mapping[slot] = vt2 ? MAP_VT2 : MAP_VT15;
      for (int vt = 0; vt < NUM_VTS; vt++)
        vt_pointer[slot][vt] = spread ? $urandom_range(vt2 ? 139 : 103) : vt_offset;
    endfunction

    // Map a concatenated path of 3 or 12 slots in one lane, from slot in lane first_in_lane
    function void map_concat(int lane, int first_in_lane, int size, int spe_pointer);
      int slot;
      for (int index = 0; index < size; index++) begin
        slot = 4 * (first_in_lane + index) + lane;
        mapping[slot] = MAP_CONCAT;
        path_size[slot] = size;
        path_index[slot] = index;
        master[slot] = 4 * first_in_lane + lane;
        pointer[slot] = spe_pointer;
      end
    endfunction

    function void map_sts48c(int spe_pointer);
      for (int slot = 0; slot < NUM_SLOTS; slot++) begin
        mapping[slot] = MAP_CONCAT;
        path_size[slot] = 48;
        path_index[slot] = slot;
        master[slot] = 0;
        pointer[slot] = spe_pointer;
      end
    endfunction

    // Map a VC-4 of 63 VC-12s on three slots of one lane
    function void map_vc4(int lane, int first_in_lane, int spe_pointer, int vt_low, int vt_high);
      int slot;
      map_concat(lane, first_in_lane, 3, spe_pointer);
      for (int index = 0; index < 3; index++) begin
        slot = 4 * (first_in_lane + index) + lane;
        mapping[slot] = MAP_VC12;
        for (int vt = 0; vt < NUM_VTS; vt++) vt_pointer[slot][vt] = $urandom_range(vt_high, vt_low);
      end
    endfunction

    // Justify the SPE pointer of a slot at the H3 of a frame. Step -1 is a negative justification,
    // where H3 carries the last byte of the old SPE, and +1 a positive one, where the byte after H3
    // is stuffed.
    function void justify_spe(int slot, int at_frame, int step);
      spe_move_frame[slot][spe_moves[slot]] = at_frame;
      spe_move_step[slot][spe_moves[slot]] = step;
      spe_moves[slot]++;
    endfunction

    // Justify the VT pointers of a slot at the V3 of an SPE whose number is 2 modulo 4. On a
    // negative step V3 carries a VT byte, on a positive one the byte after V3 is stuffed.
    function void justify_vt(int slot, int spe, int step);
      vt_move_spe[slot][vt_moves[slot]] = spe;
      vt_move_step[slot][vt_moves[slot]] = step;
      vt_moves[slot]++;
    endfunction

    function int spe_pointer(int slot, int pointer_frame);
      int value;
      value = pointer[slot];
      for (int i = 0; i < spe_moves[slot]; i++) if (spe_move_frame[slot][i] <= pointer_frame) value += spe_move_step[slot][i];
      return value;
    endfunction

    function int spe_step(int slot, int at_frame);
      for (int i = 0; i < spe_moves[slot]; i++) if (spe_move_frame[slot][i] == at_frame) return spe_move_step[slot][i];
      return 0;
    endfunction

    function int vt_step(int slot, int spe);
      for (int i = 0; i < vt_moves[slot]; i++) if (vt_move_spe[slot][i] == spe) return vt_move_step[slot][i];
      return 0;
    endfunction

    // HO_CFG bits that the mapping needs (master and sts48c)
    function logic [31:0] path_config(int slot);
      if (path_size[slot] == 48) return 32'h10;
      return 32'(master[slot] / 4);
    endfunction

    function int vt_count(int slot);
      case (mapping[slot])
        MAP_VT15: return 28;
        MAP_VT2, MAP_VC12: return 21;
        default: return 0;
      endcase
    endfunction

    // Count the words sent from the next one up to a word of a frame
    function longint words_until(int to_frame, int to_word);
      return longint'(to_frame - frame) * words_on_before(WORDS_PER_FRAME) + words_on_before(to_word)
             - words_on_before(word);
    endfunction

    function int words_on_before(int at_word);
      int count;
      count = 0;
      for (int row = 0; row < 9; row++)
        if (row_on[row]) count += (at_word >= (row + 1) * WORDS_PER_ROW) ? WORDS_PER_ROW
                                  : (at_word > row * WORDS_PER_ROW) ? at_word - row * WORDS_PER_ROW : 0;
      return count;
    endfunction

    function void start(int first_frame, int first_word);
      frame = first_frame;
      word = first_word;
    endfunction

    // ---------------------------------------------------------------
    // Structure

    // Return the tag of one byte, with its SPE number, for a well-formed frame
    function logic [15:0] tag_at(int at_frame, int at_word, int lane, output int spe, output int detail);
      int row;
      int column;
      int slot;
      int slot_column;
      int pointer_frame;
      int position;
      int offset;
      int spe_row;
      int spe_column;
      int path_column;
      int vt;
      int vt_column;
      int vt_byte;
      int spe_start;
      bit h3_data;
      row = at_word / WORDS_PER_ROW;
      column = (at_word % WORDS_PER_ROW) * 4 + lane;
      slot = column % NUM_SLOTS;
      slot_column = column / NUM_SLOTS;
      spe = 0;
      detail = 0;
      h3_data = row == 3 && slot_column == 2 && spe_step(slot, at_frame) < 0;
      justified = h3_data ? 1 : 0;

      // Transport overhead, with junk in the fields that are not read. The byte after H3 of a
      // positive justification is stuffed and belongs to no SPE.
      if ((slot_column < 3 && !h3_data) || (row == 3 && slot_column == 3 && spe_step(slot, at_frame) > 0)) begin
        if (slot_column == 3) justified = 2;
        detail = row * 3 + slot_column;
        if (row == 0 && column == 0) return {4'(KIND_FRAME_START), 12'($urandom)};
        return {4'(KIND_TOH), 12'($urandom)};
      end

      // Position in the floating SPE. H3 of a negative justification comes just before position 0.
      pointer_frame = (row >= 3) ? at_frame : at_frame - 1;
      position = ((row >= 3) ? row - 3 : row + 6) * 87 + slot_column - 3;
      spe_start = spe_pointer(slot, pointer_frame);
      if (position >= spe_start) begin
        spe = pointer_frame;
        offset = position - spe_start;
      end else begin
        spe = pointer_frame - 1;
        offset = position - spe_start + SPE_BYTES;
      end
      spe_row = offset / 87;
      spe_column = offset % 87;
      path_column = spe_column * path_size[slot] + path_index[slot];
      detail = spe_row;

      // Path overhead column
      if (path_column == 0) begin
        case (spe_row)
          0: return make_tag(KIND_J1, 1, slot, 0);
          1: return make_tag(KIND_B3, 0, slot, 0);
          2: return make_tag(KIND_C2, 0, slot, 0);
          3: return make_tag(KIND_G1, 0, slot, 0);
          default: return make_tag(KIND_POH, 0, slot, 0);
        endcase
      end

      // Fixed stuff of concatenation
      if (path_column < path_size[slot] / 3) return make_tag(KIND_FIXED_STUFF, offset == 0, slot, 0);

      case (mapping[slot])
        MAP_STS1, MAP_CONCAT: return make_tag(KIND_SPE, offset == 0, slot, 0);
        MAP_VT15, MAP_VT2: begin
          if (spe_column == 29 || spe_column == 58) return make_tag(KIND_FIXED_STUFF, 0, slot, 0);
          vt_column = spe_column - 1 - ((spe_column > 29) ? 1 : 0) - ((spe_column > 58) ? 1 : 0);
        end
        default: begin
          if (spe_column < 3) return make_tag(KIND_FIXED_STUFF, offset == 0, slot, 0);
          vt_column = spe_column - 3;
        end
      endcase

      // VT or VC-12 byte
      vt = vt_column % vt_count(slot);
      vt_byte = spe_row * (84 / vt_count(slot)) + vt_column / vt_count(slot);
      detail = vt_byte;
      return make_tag(vt_kind(slot, vt, spe, vt_byte), 0, slot, vt);
    endfunction

    // Kind of byte number vt_byte (0 to 26 or 35) of a VT in SPE spe
    function int vt_kind(int slot, int vt, int spe, int vt_byte);
      int phase_bytes;
      int superframe;
      int phase;
      int offset;
      int distance;
      int start;
      phase_bytes = (vt_count(slot) == 28) ? 26 : 35;
      superframe = 4 * phase_bytes;
      phase = ((spe % 4) + 4) % 4;

      // V3 carries the byte before offset phase_bytes on a negative justification, and the byte at
      // that offset is stuffed on a positive one. The new pointer holds from V3 on.
      start = vt_pointer[slot][vt];
      for (int i = 0; i < vt_moves[slot]; i++) if (vt_move_spe[slot][i] <= spe) start += vt_move_step[slot][i];
      if (phase == 2 && vt_byte == 0 && vt_step(slot, spe) < 0) begin
        justified = 3;
        offset = phase_bytes - 1;
      end else if (vt_byte == 0) begin
        return KIND_V1V4;
      end else if (phase == 2 && vt_byte == 1 && vt_step(slot, spe) > 0) begin
        justified = 4;
        return KIND_SPE;
      end else begin
        offset = (phase * phase_bytes + vt_byte - 1 - phase_bytes + superframe) % superframe;
      end
      distance = ((offset - start) % superframe + superframe) % superframe;
      if (distance == 0) return KIND_V5;
      if (distance == phase_bytes) return KIND_J2;
      if (distance == 2 * phase_bytes) return KIND_N2;
      if (distance == 3 * phase_bytes) return KIND_K4;
      return KIND_VT_BYTE;
    endfunction

    // Input value of one byte
    function logic [7:0] value_of(logic [15:0] tag, int spe, int detail);
      int kind;
      int slot;
      kind = int'(tag[15:12]);
      slot = int'(tag[10:5]);
      case (kind)
        KIND_FRAME_START: return 8'hF6;
        KIND_TOH: begin
          if (detail == 0) return 8'hF6;
          if (detail == 1) return 8'h28;
          return 8'($urandom);
        end
        KIND_POH: return (detail == 5) ? {6'b111111, 2'(spe)} : 8'($urandom);
        KIND_FIXED_STUFF: return 8'($urandom);
        KIND_V1V4: return {4'b0110, 2'(spe), 2'(vt_pointer[slot][int'(tag[4:0])] >> 8)};
        default: return 8'($urandom);
      endcase
    endfunction

    // ---------------------------------------------------------------
    // Word stream

    function void next(output logic [31:0] data, output logic [63:0] tags);
      logic [15:0] tag;
      int spe;
      int detail;

      if (extra_data.size() > 0) begin
        data = extra_data.pop_front();
        tags = extra_tags.pop_front();
        return;
      end

      // Skip rows that the run leaves out
      while (!row_on[word / WORDS_PER_ROW]) step();

      for (int lane = 0; lane < 4; lane++) begin
        tag = tag_at(frame, word, lane, spe, detail);
        justified_count[justified]++;
        data[8 * lane +: 8] = value_of(tag, spe, detail);
        if (malformed_rate > 0 && $urandom_range(999) < malformed_rate) tag = spoil(tag, lane);
        tags[16 * lane +: 16] = tag;
      end
      step();
    endfunction

    function void step();
      word++;
      if (word == WORDS_PER_FRAME) begin
        word = 0;
        frame++;
      end
    endfunction

    // Turn a tag into a malformed one, keeping the byte
    function logic [15:0] spoil(logic [15:0] tag, int lane);
      int choice;
      int kind;
      int slot;
      choice = $urandom_range(3);
      kind = int'(tag[15:12]);
      if (kind < KIND_SPE) kind = $urandom_range(KIND_VT_BYTE, KIND_J1);
      malformed_count[choice]++;
      case (choice)
        BAD_RESERVED: return {4'hF, tag[11:0]};
        BAD_OTHER_LANE: begin
          slot = 4 * $urandom_range(11) + (lane + 1 + $urandom_range(2)) % 4;
          return make_tag(kind, tag[11], slot, $urandom_range(27));
        end
        BAD_HIGH_SLOT: return make_tag(kind, tag[11], $urandom_range(63, 48), int'(tag[4:0]));
        default: begin
          if (kind < KIND_V1V4) kind = $urandom_range(KIND_VT_BYTE, KIND_V1V4);
          return make_tag(kind, tag[11], 4 * $urandom_range(11) + lane, $urandom_range(31, 28));
        end
      endcase
    endfunction

    // Find the word of each byte of one kind in a frame, keyed by slot * 32 + vt
    function void find(int at_frame, int kind, ref int words[int]);
      logic [15:0] tag;
      int spe;
      int detail;
      words.delete();
      for (int at_word = 0; at_word < WORDS_PER_FRAME; at_word++) begin
        if (!row_on[at_word / WORDS_PER_ROW]) continue;
        for (int lane = 0; lane < 4; lane++) begin
          tag = tag_at(at_frame, at_word, lane, spe, detail);
          if (int'(tag[15:12]) == kind) words[int'(tag[10:5]) * 32 + int'(tag[4:0])] = at_word;
        end
      end
    endfunction
  endclass

endpackage
