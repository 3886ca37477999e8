// Configuration decoder

module tpoh_cfg
  import tpoh_pkg::*;
#(
  parameter int MERGE_DEPTH = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        rx_empty,
  input  logic [31:0] rx_word,
  output logic        rx_pop,

  output logic        cmd_valid,
  output logic [2:0]  cmd_kind,
  output logic [31:0] cmd_header,
  output logic [31:0] cmd_data,

  input  logic [31:0] ho_answer_data,

  output logic        trace_valid,
  output logic        trace_write,
  output logic        trace_j1,
  output logic [11:0] trace_addr,
  output logic        trace_half,
  output logic [2:0]  trace_tag,
  output logic [63:0] trace_data,
  input  logic        trace_taken,
  input  logic        trace_answer_valid,
  input  logic [2:0]  trace_answer_tag,
  input  logic [31:0] trace_answer_data,

  output logic        ret_write,
  output logic [31:0] ret_data,
  input  logic [3:0]  ret_used
);

  localparam logic [31:0] IDENTITY = {16'h5450, 8'h01, 8'(MERGE_DEPTH)};
  localparam int ANSWERS = 8;

  // HO_CFG answers come back from lane 0 after 11 cycles and 2 cycles sooner
  // from each tile further east, counted from the command register.
  localparam int LANE0_ANSWER_WAIT = 11;

  // Take words from the receive FIFO
  logic        word_valid;
  logic [31:0] word;
  logic        consume;
  logic        word_clk;

  assign rx_pop = !rx_empty && (!word_valid || consume);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
    end else if (rx_pop) begin
      word_valid <= 1'b1;
    end else if (consume) begin
      word_valid <= 1'b0;
    end
  end

  tpoh_clock_gate u_word_gate (
    .clk(clk),
    .enable(rx_pop),
    .scan_en(scan_en),
    .gclk(word_clk)
  );

  always_ff @(posedge word_clk) begin
    word <= rx_word;
  end

  // Decode the word
  logic        in_packet;
  logic        second_word;
  logic        two_words;
  logic [31:0] header_q;
  logic [31:0] data0_q;

  logic [3:0]  word_type;
  logic [3:0]  target;
  logic [5:0]  slot;
  logic [4:0]  vt;
  logic [2:0]  group;
  logic [1:0]  data_words;
  logic        at_header;

  assign word_type = word[31:28];
  assign target = word[27:24];
  assign slot = word[23:18];
  assign vt = word[17:13];
  assign group = word[12:10];
  assign data_words = write_data_words(target);
  assign at_header = !in_packet;

  logic [3:0] packet_target;
  logic [5:0] packet_slot;
  logic [4:0] packet_vt;
  logic [2:0] packet_group;

  assign packet_target = header_q[27:24];
  assign packet_slot = header_q[23:18];
  assign packet_vt = header_q[17:13];
  assign packet_group = header_q[12:10];

  logic ho_record;
  logic vt_record;
  logic is_read;
  logic read_ho_cfg;
  logic read_trace;
  logic last_word;
  logic ho_cfg_write;
  logic label_write;
  logic trace_write_done;
  logic j2_word_ok;
  logic packet_j2_word_ok;

  assign ho_record = at_header && word_type == TYPE_HO_RECORD && slot_ok(word[27:22]);
  assign vt_record = at_header && word_type == TYPE_VT_RECORD && slot_ok(word[27:22]) && vt_ok(word[21:17]);

  assign j2_word_ok = slot_ok(slot) && vt_ok(vt) && group < 3'd2;
  assign is_read = at_header && word_type == TYPE_READ;
  assign read_ho_cfg = is_read && target == TARGET_HO_CFG && slot_ok(slot);
  assign read_trace = is_read && ((target == TARGET_J1 && slot_ok(slot)) || (target == TARGET_J2 && j2_word_ok));

  assign last_word = in_packet && (second_word || !two_words);
  assign packet_j2_word_ok = slot_ok(packet_slot) && vt_ok(packet_vt) && packet_group < 3'd2;
  assign ho_cfg_write = last_word && packet_target == TARGET_HO_CFG && slot_ok(packet_slot);
  assign label_write = last_word && packet_target == TARGET_LABEL && slot_ok(packet_slot) && vt_ok(packet_vt);
  assign trace_write_done = last_word
                         && ((packet_target == TARGET_J1 && slot_ok(packet_slot))
                          || (packet_target == TARGET_J2 && packet_j2_word_ok));

  // Hold a word that must wait for the trace port, an answer entry or an answer slot
  logic       needs_trace;
  logic       answers_full;
  logic       answer_slot_busy;
  logic [3:0] due_taken;
  logic [LANE0_ANSWER_WAIT:0] answer_due;
  logic [LANE0_ANSWER_WAIT:0][2:0] answer_due_tag;

  assign needs_trace = read_trace || trace_write_done;
  assign answer_slot_busy = due_taken[slot[1:0]];
  assign consume = word_valid
                && !(needs_trace && trace_valid && !trace_taken)
                && !(is_read && answers_full)
                && !(read_ho_cfg && answer_slot_busy);

  // Track the data words of a write
  logic header_enable;
  logic data0_enable;
  logic header_clk;
  logic data0_clk;

  assign header_enable = consume && at_header && word_type == TYPE_WRITE && data_words != 2'd0;
  assign data0_enable = consume && in_packet && two_words && !second_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_packet <= 1'b0;
      second_word <= 1'b0;
      two_words <= 1'b0;
    end else if (consume) begin
      if (header_enable) begin
        in_packet <= 1'b1;
        second_word <= 1'b0;
        two_words <= data_words == 2'd2;
      end else if (last_word) begin
        in_packet <= 1'b0;
      end else if (in_packet) begin
        second_word <= 1'b1;
      end
    end
  end

  tpoh_clock_gate u_header_gate (
    .clk(clk),
    .enable(header_enable),
    .scan_en(scan_en),
    .gclk(header_clk)
  );

  always_ff @(posedge header_clk) begin
    header_q <= word;
  end

  tpoh_clock_gate u_data0_gate (
    .clk(clk),
    .enable(data0_enable),
    .scan_en(scan_en),
    .gclk(data0_clk)
  );

  always_ff @(posedge data0_clk) begin
    data0_q <= word;
  end

  // Pass records and register accesses to the merge dispatch
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cmd_valid <= 1'b0;
    end else begin
      cmd_valid <= consume && (ho_record || vt_record || ho_cfg_write || label_write || read_ho_cfg);
    end
  end

  always_ff @(posedge clk) begin
    if (ho_record) begin
      cmd_kind <= CMD_HO_RECORD;
    end else if (vt_record) begin
      cmd_kind <= CMD_VT_RECORD;
    end else if (read_ho_cfg) begin
      cmd_kind <= CMD_HO_CFG_READ;
    end else if (packet_target == TARGET_LABEL) begin
      cmd_kind <= CMD_LABEL_WRITE;
    end else begin
      cmd_kind <= CMD_HO_CFG_WRITE;
    end
    cmd_header <= in_packet ? header_q : word;
    cmd_data <= word;
  end

  // Queue trace memory accesses
  logic [2:0] alloc_ptr;
  logic       trace_load;
  logic       trace_data_clk;

  assign trace_load = consume && needs_trace;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      trace_valid <= 1'b0;
    end else if (trace_load) begin
      trace_valid <= 1'b1;
    end else if (trace_taken) begin
      trace_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (trace_load) begin
      if (trace_write_done) begin
        trace_write <= 1'b1;
        trace_j1 <= packet_target == TARGET_J1;
        trace_addr <= packet_target == TARGET_J1
                    ? {3'd0, packet_slot, packet_group}
                    : {packet_slot, packet_vt, packet_group[0]};
      end else begin
        trace_write <= 1'b0;
        trace_j1 <= target == TARGET_J1;
        trace_addr <= target == TARGET_J1 ? {3'd0, slot, group} : {slot, vt, group[0]};
      end
      trace_half <= word[9];
      trace_tag <= alloc_ptr;
    end
  end

  tpoh_clock_gate u_trace_data_gate (
    .clk(clk),
    .enable(trace_load && trace_write_done),
    .scan_en(scan_en),
    .gclk(trace_data_clk)
  );

  always_ff @(posedge trace_data_clk) begin
    trace_data <= {data0_q, word};
  end

  // Book the cycle in which an HO_CFG answer reaches the east end
  // The answer of lane 0 comes last, so its cycle is always free.
  assign due_taken[0] = 1'b0;
  for (genvar l = 1; l < 4; l++) begin : g_due_taken
    assign due_taken[l] = answer_due[LANE0_ANSWER_WAIT - 2 * l + 1];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      answer_due <= '0;
    end else begin
      answer_due <= {1'b0, answer_due[LANE0_ANSWER_WAIT:1]};
      for (int l = 0; l < 4; l++) begin
        if (consume && read_ho_cfg && slot[1:0] == 2'(l)) begin
          answer_due[LANE0_ANSWER_WAIT - 2 * l] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    answer_due_tag <= {3'd0, answer_due_tag[LANE0_ANSWER_WAIT:1]};
    for (int l = 0; l < 4; l++) begin
      if (consume && read_ho_cfg && slot[1:0] == 2'(l)) begin
        answer_due_tag[LANE0_ANSWER_WAIT - 2 * l] <= alloc_ptr;
      end
    end
  end

  // Hold answers in read order until the return FIFO takes them
  logic [ANSWERS-1:0]       entry_ready;
  logic [31:0]              entry_data [ANSWERS];
  logic [2:0]               head_ptr;
  logic [3:0]               answer_count;
  logic                     allocate;
  logic                     immediate;
  logic [31:0]              immediate_data;
  logic                     commit;

  assign allocate = consume && is_read;
  assign immediate = !read_ho_cfg && !read_trace;
  assign immediate_data = target == TARGET_IDENTITY ? IDENTITY : '0;
  assign answers_full = answer_count == 4'(ANSWERS);
  assign commit = entry_ready[head_ptr] && ret_used < 4'(ANSWERS);
  assign ret_write = commit;
  assign ret_data = entry_data[head_ptr];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      alloc_ptr <= '0;
      head_ptr <= '0;
      answer_count <= '0;
    end else begin
      if (allocate) begin
        alloc_ptr <= alloc_ptr + 1'b1;
      end
      if (commit) begin
        head_ptr <= head_ptr + 1'b1;
      end
      answer_count <= answer_count + {3'd0, allocate} - {3'd0, commit};
    end
  end

  for (genvar i = 0; i < ANSWERS; i++) begin : g_entry
    logic fill_now;
    logic fill_ho;
    logic fill_trace;
    logic entry_clk;
    logic [31:0] stored;

    assign fill_now = allocate && immediate && alloc_ptr == 3'(i);
    assign fill_ho = answer_due[0] && answer_due_tag[0] == 3'(i);
    assign fill_trace = trace_answer_valid && trace_answer_tag == 3'(i);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        entry_ready[i] <= 1'b0;
      end else if (fill_now || fill_ho || fill_trace) begin
        entry_ready[i] <= 1'b1;
      end else if (commit && head_ptr == 3'(i)) begin
        entry_ready[i] <= 1'b0;
      end
    end

    tpoh_clock_gate u_entry_gate (
      .clk(clk),
      .enable(fill_now || fill_ho || fill_trace),
      .scan_en(scan_en),
      .gclk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (fill_ho) begin
        stored <= ho_answer_data;
      end else if (fill_trace) begin
        stored <= trace_answer_data;
      end else begin
        stored <= immediate_data;
      end
    end

    assign entry_data[i] = stored;
  end

endmodule
