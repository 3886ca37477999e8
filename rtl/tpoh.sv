// Transmit path overhead generator

module tpoh #(
  parameter int MERGE_DEPTH = 8
) (
  input  logic        clk_core,
  input  logic        clk_rx,
  input  logic        rst_core_n,
  input  logic        rst_rx_n,

  input  logic [31:0] pay_in_data,
  input  logic [63:0] pay_in_tag,
  input  logic        pay_in_valid,
  output logic        pay_in_ready,

  output logic [31:0] pay_out_data,
  output logic        pay_out_sof,
  output logic        pay_out_valid,
  input  logic        pay_out_ready,

  input  logic [31:0] rx_data,
  input  logic        rx_valid,
  output logic        rx_ready,

  output logic [31:0] ret_data,
  output logic        ret_valid,
  input  logic        ret_ready,

  input  logic        scan_en,
  input  logic        scan_mode,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [7:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [7:0]  scan_out
);

  // Chains are stitched after placement
  assign scan_out = '0;

  // Synchronize resets
  // Each reset clears its own domain at once. The other domain's link logic
  // takes it through a synchronizer and enters reset at one of its clock edges.
  logic core_rst_n;
  logic core_link_rst_n;
  logic core_pointer_rst_n;
  logic rx_rst_n;
  logic rx_link_rst_n;
  logic rx_pointer_rst_n;

  tpoh_reset_sync u_core_reset (
    .clk(clk_core),
    .rst_in_n(rst_core_n),
    .scan_mode(scan_mode),
    .rst_out_n(core_rst_n)
  );

  tpoh_link_reset #(
    .POINTER_WAIT(6)
  ) u_core_link_reset (
    .clk(clk_core),
    .rst_in_n(rst_core_n),
    .far_rst_n(rst_rx_n),
    .scan_mode(scan_mode),
    .rst_out_n(core_link_rst_n),
    .pointer_rst_n(core_pointer_rst_n)
  );

  tpoh_reset_sync u_rx_reset (
    .clk(clk_rx),
    .rst_in_n(rst_rx_n),
    .scan_mode(scan_mode),
    .rst_out_n(rx_rst_n)
  );

  tpoh_link_reset #(
    .POINTER_WAIT(4)
  ) u_rx_link_reset (
    .clk(clk_rx),
    .rst_in_n(rst_rx_n),
    .far_rst_n(rst_core_n),
    .scan_mode(scan_mode),
    .rst_out_n(rx_link_rst_n),
    .pointer_rst_n(rx_pointer_rst_n)
  );

  // Sweep the memories after a core reset
  logic       init_run;
  logic [9:0] init_addr;
  logic       init_done;

  tpoh_init u_init (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .init_run(init_run),
    .init_addr(init_addr),
    .init_done(init_done)
  );

  // Lane signals
  logic [3:0]       in_sof_lane;
  logic             in_sof;
  logic             in_take;
  // verilator lint_off UNUSEDSIGNAL
  logic [3:0]       out_valid;
  logic [3:0][7:0]  out_data;
  logic [3:0]       out_sof;
  // verilator lint_on UNUSEDSIGNAL
  logic [3:0]       room_ok;

  logic [3:0]       lane_init_run;
  logic [3:0][9:0]  lane_init_addr;

  logic [3:0]       lane_upd_valid;
  logic [3:0][1:0]  lane_upd_op;
  logic [3:0][8:0]  lane_upd_addr;
  logic [3:0][11:0] lane_upd_mask;
  logic [3:0][31:0] lane_upd_data;
  logic [3:0][1:0]  credit_ret;
  logic [3:0]       rd_valid;
  logic [3:0][31:0] rd_data;

  logic [3:0]       treq_valid;
  logic [3:0]       treq_j1;
  logic [3:0][8:0]  treq_addr;
  logic [3:0][5:0]  treq_index;
  logic [3:0]       treq_ready;

  logic [3:0]       trep_valid;
  logic [3:0]       trep_j1;
  logic [3:0][8:0]  trep_addr;
  logic [3:0][1:0]  trep_index;
  logic [3:0][7:0]  trep_byte;

  logic [3:0][7:0]  fold_partial;
  logic [3:0][7:0]  fold_rest;

  // Mark the words that carry a frame start
  for (genvar l = 0; l < 4; l++) begin : g_sof
    assign in_sof_lane[l] = pay_in_tag[16*l+12 +: 4] == 4'd1;
  end

  assign in_sof = |in_sof_lane;
  assign in_take = pay_in_valid && pay_in_ready;

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      pay_in_ready <= 1'b0;
    end else begin
      pay_in_ready <= init_done && &room_ok;
    end
  end

  // Lane tiles, lane 0 at the west end
  for (genvar l = 0; l < 4; l++) begin : g_lane
    tpoh_lane #(
      .LANE(l),
      .MERGE_DEPTH(MERGE_DEPTH)
    ) u_lane (
      .clk(clk_core),
      .rst_n(core_rst_n),
      .scan_en(scan_en),
      .init_run(lane_init_run[l]),
      .init_addr(lane_init_addr[l]),
      .in_take(in_take),
      .in_data(pay_in_data[8*l +: 8]),
      .in_tag(pay_in_tag[16*l +: 16]),
      .in_sof(in_sof),
      .out_valid(out_valid[l]),
      .out_data(out_data[l]),
      .out_sof(out_sof[l]),
      .out_ready(pay_out_ready),
      .room_ok(room_ok[l]),
      .upd_valid(lane_upd_valid[l]),
      .upd_op(lane_upd_op[l]),
      .upd_addr(lane_upd_addr[l]),
      .upd_mask(lane_upd_mask[l]),
      .upd_data(lane_upd_data[l]),
      .credit_ret(credit_ret[l]),
      .rd_valid(rd_valid[l]),
      .rd_data(rd_data[l]),
      .treq_valid(treq_valid[l]),
      .treq_j1(treq_j1[l]),
      .treq_addr(treq_addr[l]),
      .treq_index(treq_index[l]),
      .treq_ready(treq_ready[l]),
      .trep_valid(trep_valid[l]),
      .trep_j1(trep_j1[l]),
      .trep_addr(trep_addr[l]),
      .trep_index(trep_index[l]),
      .trep_byte(trep_byte[l]),
      .fold_partial(fold_partial[l]),
      .fold_rest(fold_rest[l])
    );
  end

  // The lanes run in lockstep, so lane 0 speaks for the word
  assign pay_out_valid = out_valid[0];
  // Qualify sof with valid
  // The lanes carry sof beside each word without a reset, so it is unknown while no word is shown.
  assign pay_out_sof = out_valid[0] && out_sof[0];
  assign pay_out_data = out_data;

  // Carry the sweep west, one hop a tile
  logic [3:0]      init_hop_run;
  logic [3:0][9:0] init_hop_addr;

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      init_hop_run <= '1;
      init_hop_addr <= '0;
    end else begin
      init_hop_run <= {init_run, init_hop_run[3:1]};
      init_hop_addr <= {init_addr, init_hop_addr[3:1]};
    end
  end

  assign lane_init_run = init_hop_run;
  assign lane_init_addr = init_hop_addr;

  // Fold the STS-48c partials of the other lanes into each lane
  tpoh_fold u_fold (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .partial(fold_partial),
    .rest(fold_rest)
  );

  // Link FIFOs between the clocks
  logic        rx_fifo_write;
  logic [31:0] rx_fifo_data;
  logic [3:0]  rx_fifo_used;
  logic        rx_fifo_empty;
  logic [31:0] rx_fifo_word;
  logic        rx_fifo_pop;

  logic        ret_fifo_write;
  logic [31:0] ret_fifo_data;
  logic [3:0]  ret_fifo_used;
  logic        ret_fifo_empty;
  logic [31:0] ret_fifo_word;
  logic        ret_fifo_pop;

  tpoh_async_fifo #(
    .WIDTH(32),
    .DEPTH_LOG2(3)
  ) u_rx_fifo (
    .scan_en(scan_en),
    .wr_clk(clk_rx),
    .wr_rst_n(rx_pointer_rst_n),
    .wr_en(rx_fifo_write),
    .wr_data(rx_fifo_data),
    .wr_used(rx_fifo_used),
    .rd_clk(clk_core),
    .rd_rst_n(core_pointer_rst_n),
    .rd_empty(rx_fifo_empty),
    .rd_data(rx_fifo_word),
    .rd_pop(rx_fifo_pop)
  );

  tpoh_async_fifo #(
    .WIDTH(32),
    .DEPTH_LOG2(3)
  ) u_ret_fifo (
    .scan_en(scan_en),
    .wr_clk(clk_core),
    .wr_rst_n(core_pointer_rst_n),
    .wr_en(ret_fifo_write),
    .wr_data(ret_fifo_data),
    .wr_used(ret_fifo_used),
    .rd_clk(clk_rx),
    .rd_rst_n(rx_pointer_rst_n),
    .rd_empty(ret_fifo_empty),
    .rd_data(ret_fifo_word),
    .rd_pop(ret_fifo_pop)
  );

  // Receive and return links
  logic            answered;
  logic [3:0][5:0] dispatched_gray;
  logic [3:0][5:0] returned_gray;

  tpoh_rx_link #(
    .MERGE_DEPTH(MERGE_DEPTH)
  ) u_rx_link (
    .clk(clk_rx),
    .rst_n(rx_rst_n),
    .link_rst_n(rx_link_rst_n),
    .scan_en(scan_en),
    .rx_data(rx_data),
    .rx_valid(rx_valid),
    .rx_ready(rx_ready),
    .fifo_write(rx_fifo_write),
    .fifo_word(rx_fifo_data),
    .fifo_used(rx_fifo_used),
    .core_ready(init_done),
    .dispatched_gray(dispatched_gray),
    .returned_gray(returned_gray),
    .answered(answered)
  );

  tpoh_ret_link u_ret_link (
    .clk(clk_rx),
    .rst_n(rx_link_rst_n),
    .scan_en(scan_en),
    .fifo_empty(ret_fifo_empty),
    .fifo_data(ret_fifo_word),
    .fifo_pop(ret_fifo_pop),
    .ret_data(ret_data),
    .ret_valid(ret_valid),
    .ret_ready(ret_ready),
    .answered(answered)
  );

  // Configuration decoder
  logic        cmd_valid;
  logic [2:0]  cmd_kind;
  logic [31:0] cmd_header;
  logic [31:0] cmd_data;

  logic [31:0] ho_answer_data;

  logic        cfg_trace_valid;
  logic        cfg_trace_write;
  logic        cfg_trace_j1;
  logic [11:0] cfg_trace_addr;
  logic        cfg_trace_half;
  logic [2:0]  cfg_trace_tag;
  logic [63:0] cfg_trace_data;
  logic        cfg_trace_taken;
  logic        trace_answer_valid;
  logic [2:0]  trace_answer_tag;
  logic [31:0] trace_answer_data;

  tpoh_cfg #(
    .MERGE_DEPTH(MERGE_DEPTH)
  ) u_cfg (
    .clk(clk_core),
    .rst_n(core_link_rst_n),
    .scan_en(scan_en),
    .rx_empty(rx_fifo_empty),
    .rx_word(rx_fifo_word),
    .rx_pop(rx_fifo_pop),
    .cmd_valid(cmd_valid),
    .cmd_kind(cmd_kind),
    .cmd_header(cmd_header),
    .cmd_data(cmd_data),
    .ho_answer_data(ho_answer_data),
    .trace_valid(cfg_trace_valid),
    .trace_write(cfg_trace_write),
    .trace_j1(cfg_trace_j1),
    .trace_addr(cfg_trace_addr),
    .trace_half(cfg_trace_half),
    .trace_tag(cfg_trace_tag),
    .trace_data(cfg_trace_data),
    .trace_taken(cfg_trace_taken),
    .trace_answer_valid(trace_answer_valid),
    .trace_answer_tag(trace_answer_tag),
    .trace_answer_data(trace_answer_data),
    .ret_write(ret_fifo_write),
    .ret_data(ret_fifo_data),
    .ret_used(ret_fifo_used)
  );

  // Remote update dispatch at the east end
  logic        upd_valid;
  logic [1:0]  upd_lane;
  logic [1:0]  upd_op;
  logic [8:0]  upd_addr;
  logic [11:0] upd_mask;
  logic [31:0] upd_data;
  logic [3:0][1:0] credit_east;

  tpoh_merge u_merge (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .cmd_valid(cmd_valid),
    .cmd_kind(cmd_kind),
    .cmd_header(cmd_header),
    .cmd_data(cmd_data),
    .upd_valid(upd_valid),
    .upd_lane(upd_lane),
    .upd_op(upd_op),
    .upd_addr(upd_addr),
    .upd_mask(upd_mask),
    .upd_data(upd_data),
    .credit_ret(credit_east),
    .dispatched_gray(dispatched_gray),
    .returned_gray(returned_gray)
  );

  // Carry updates west and stop them past their lane
  logic [3:0]       hop_upd_valid;
  logic [3:0][1:0]  hop_upd_lane;
  logic [3:0][1:0]  hop_upd_op;
  logic [3:0][8:0]  hop_upd_addr;
  logic [3:0][11:0] hop_upd_mask;
  logic [3:0][31:0] hop_upd_data;

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      hop_upd_valid <= '0;
    end else begin
      hop_upd_valid[3] <= upd_valid;
      for (int t = 2; t >= 0; t--) begin
        hop_upd_valid[t] <= hop_upd_valid[t + 1] && hop_upd_lane[t + 1] <= 2'(t);
      end
    end
  end

  always_ff @(posedge clk_core) begin
    hop_upd_lane <= {upd_lane, hop_upd_lane[3:1]};
    hop_upd_op <= {upd_op, hop_upd_op[3:1]};
    hop_upd_addr <= {upd_addr, hop_upd_addr[3:1]};
    hop_upd_mask <= {upd_mask, hop_upd_mask[3:1]};
    hop_upd_data <= {upd_data, hop_upd_data[3:1]};
  end

  for (genvar l = 0; l < 4; l++) begin : g_upd
    assign lane_upd_valid[l] = hop_upd_valid[l] && hop_upd_lane[l] == 2'(l);
    assign lane_upd_op[l] = hop_upd_op[l];
    assign lane_upd_addr[l] = hop_upd_addr[l];
    assign lane_upd_mask[l] = hop_upd_mask[l];
    assign lane_upd_data[l] = hop_upd_data[l];
  end

  // Carry HO_CFG answers east. The decoder knows the cycle each one arrives in.
  logic [3:0][31:0] answer_hop_data;

  always_ff @(posedge clk_core) begin
    answer_hop_data[0] <= rd_data[0];
    for (int t = 1; t < 4; t++) begin
      answer_hop_data[t] <= rd_valid[t] ? rd_data[t] : answer_hop_data[t - 1];
    end
  end

  assign ho_answer_data = answer_hop_data[3];

  // Carry credit returns east
  for (genvar l = 0; l < 4; l++) begin : g_credit
    logic [3-l:0][1:0] credit_hop;

    always_ff @(posedge clk_core or negedge core_rst_n) begin
      if (!core_rst_n) begin
        credit_hop <= '0;
      end else begin
        credit_hop[0] <= credit_ret[l];
        for (int t = 1; t <= 3 - l; t++) begin
          credit_hop[t] <= credit_hop[t - 1];
        end
      end
    end

    assign credit_east[l] = credit_hop[3-l];
  end

  // Trace requests, one held at each tile until the engine grants it
  logic [3:0]      east_req_valid;
  logic [3:0]      east_req_j1;
  logic [3:0][8:0] east_req_addr;
  logic [3:0][5:0] east_req_index;
  logic [3:0]      engine_grant;

  for (genvar l = 0; l < 4; l++) begin : g_treq
    logic              busy;
    logic [3-l:0]      req_valid;
    logic [3-l:0]      req_j1;
    logic [3-l:0][8:0] req_addr;
    logic [3-l:0][5:0] req_index;
    logic [3-l:0]      grant_hop;
    logic              capture;

    assign treq_ready[l] = !busy;
    assign capture = treq_valid[l] && !busy;

    always_ff @(posedge clk_core or negedge core_rst_n) begin
      if (!core_rst_n) begin
        busy <= 1'b0;
        req_valid <= '0;
        grant_hop <= '0;
      end else begin
        if (capture) begin
          busy <= 1'b1;
        end else if (grant_hop[0]) begin
          busy <= 1'b0;
        end
        req_valid[0] <= capture;
        for (int t = 1; t <= 3 - l; t++) begin
          req_valid[t] <= req_valid[t - 1];
        end
        grant_hop[3-l] <= engine_grant[l];
        for (int t = 0; t < 3 - l; t++) begin
          grant_hop[t] <= grant_hop[t + 1];
        end
      end
    end

    always_ff @(posedge clk_core) begin
      req_j1[0] <= treq_j1[l];
      req_addr[0] <= treq_addr[l];
      req_index[0] <= treq_index[l];
      for (int t = 1; t <= 3 - l; t++) begin
        req_j1[t] <= req_j1[t - 1];
        req_addr[t] <= req_addr[t - 1];
        req_index[t] <= req_index[t - 1];
      end
    end

    assign east_req_valid[l] = req_valid[3-l];
    assign east_req_j1[l] = req_j1[3-l];
    assign east_req_addr[l] = req_addr[3-l];
    assign east_req_index[l] = req_index[3-l];
  end

  // Trace engine along the north row
  logic       reply_valid;
  logic [1:0] reply_lane;
  logic       reply_j1;
  logic [8:0] reply_addr;
  logic [1:0] reply_index;
  logic [7:0] reply_byte;

  tpoh_trace u_trace (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .cfg_rst_n(core_link_rst_n),
    .init_run(init_run),
    .init_addr(init_addr),
    .lane_req_valid(east_req_valid),
    .lane_req_j1(east_req_j1),
    .lane_req_addr(east_req_addr),
    .lane_req_index(east_req_index),
    .lane_req_grant(engine_grant),
    .reply_valid(reply_valid),
    .reply_lane(reply_lane),
    .reply_j1(reply_j1),
    .reply_addr(reply_addr),
    .reply_index(reply_index),
    .reply_byte(reply_byte),
    .cfg_valid(cfg_trace_valid),
    .cfg_write(cfg_trace_write),
    .cfg_j1(cfg_trace_j1),
    .cfg_addr(cfg_trace_addr),
    .cfg_half(cfg_trace_half),
    .cfg_tag(cfg_trace_tag),
    .cfg_data(cfg_trace_data),
    .cfg_taken(cfg_trace_taken),
    .answer_valid(trace_answer_valid),
    .answer_tag(trace_answer_tag),
    .answer_data(trace_answer_data)
  );

  // Carry trace replies west and stop them past their lane
  logic [3:0]      reply_hop_valid;
  logic [3:0][1:0] reply_hop_lane;
  logic [3:0]      reply_hop_j1;
  logic [3:0][8:0] reply_hop_addr;
  logic [3:0][1:0] reply_hop_index;
  logic [3:0][7:0] reply_hop_byte;

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      reply_hop_valid <= '0;
    end else begin
      reply_hop_valid[3] <= reply_valid;
      for (int t = 2; t >= 0; t--) begin
        reply_hop_valid[t] <= reply_hop_valid[t + 1] && reply_hop_lane[t + 1] <= 2'(t);
      end
    end
  end

  always_ff @(posedge clk_core) begin
    reply_hop_lane <= {reply_lane, reply_hop_lane[3:1]};
    reply_hop_j1 <= {reply_j1, reply_hop_j1[3:1]};
    reply_hop_addr <= {reply_addr, reply_hop_addr[3:1]};
    reply_hop_index <= {reply_index, reply_hop_index[3:1]};
    reply_hop_byte <= {reply_byte, reply_hop_byte[3:1]};
  end

  for (genvar l = 0; l < 4; l++) begin : g_trep
    assign trep_valid[l] = reply_hop_valid[l] && reply_hop_lane[l] == 2'(l);
    assign trep_j1[l] = reply_hop_j1[l];
    assign trep_addr[l] = reply_hop_addr[l];
    assign trep_index[l] = reply_hop_index[l];
    assign trep_byte[l] = reply_hop_byte[l];
  end

endmodule
