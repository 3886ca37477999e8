// Lane tile

module tpoh_lane #(
  parameter int LANE = 0,
  parameter int MERGE_DEPTH = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        init_run,
  input  logic [9:0]  init_addr,
  input  logic        in_take,
  input  logic [7:0]  in_data,
  input  logic [15:0] in_tag,
  input  logic        in_sof,
  output logic        out_valid,
  output logic [7:0]  out_data,
  output logic        out_sof,
  input  logic        out_ready,
  output logic        room_ok,
  input  logic        upd_valid,
  input  logic [1:0]  upd_op,
  input  logic [8:0]  upd_addr,
  input  logic [11:0] upd_mask,
  input  logic [31:0] upd_data,
  output logic [1:0]  credit_ret,
  output logic        rd_valid,
  output logic [31:0] rd_data,
  output logic        treq_valid,
  output logic        treq_j1,
  output logic [8:0]  treq_addr,
  output logic [5:0]  treq_index,
  input  logic        treq_ready,
  input  logic        trep_valid,
  input  logic        trep_j1,
  input  logic [8:0]  trep_addr,
  input  logic [1:0]  trep_index,
  input  logic [7:0]  trep_byte,
  output logic [7:0]  fold_partial,
  input  logic [7:0]  fold_rest
);

  localparam logic [1:0] OP_VT = 2'd0;

  // Register updates arriving on the band
  logic        band_valid;
  logic [1:0]  band_op;
  logic [8:0]  band_addr;
  logic [11:0] band_mask;
  logic [17:0] band_data;
  logic        unused_upd_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      band_valid <= 1'b0;
    end else begin
      band_valid <= upd_valid;
    end
  end

  always_ff @(posedge clk) begin
    band_op <= upd_op;
    band_addr <= upd_addr;
    band_mask <= upd_mask;
    band_data <= upd_data[17:0];
  end

  assign unused_upd_data = ^upd_data[31:18];

  // Pipeline
  logic        ctx_rd_en;
  logic [8:0]  ctx_rd_addr;
  logic [8:0]  ctx_look_addr;
  logic [31:0] ctx_rd_data;
  logic [11:0] ctx_fwd_mask;
  logic [11:0] ctx_fwd_data;
  logic        ctx_wr_en;
  logic [8:0]  ctx_wr_addr;
  logic [11:0] ctx_wr_data;
  logic [3:0]  ho_look_slot;
  logic [3:0]  ho_slot;
  logic        ho_g1;
  logic        ho_j1;
  logic        ho_j1_request;
  logic        ho_j1_pending;
  logic [5:0]  ho_j1_index;
  logic        ho_count;
  logic [3:0]  ho_count_slot;
  logic        ho_count_first;
  logic [11:0] ho_look_cfg;
  logic [3:0]  ho_g1_rei;
  logic [2:0]  ho_g1_rdi;
  logic [7:0]  ho_j1_byte;
  logic [7:0]  ho_b3;
  logic [7:0]  ins_data;
  logic        ins_j1;
  logic        ins_b3;
  logic        ins_c2;
  logic        ins_g1;
  logic        ins_v5;
  logic        ins_j2;
  logic        ins_k4;
  logic [1:0]  ins_bip2;
  logic        ins_v5_rei;
  logic [2:0]  ins_label;
  logic        ins_rdi;
  logic [7:0]  ins_trace_byte;
  logic [2:0]  ins_erdi;
  logic [7:0]  ins_byte;
  logic        reply_credit;
  logic        reply_take;
  logic        word_valid;
  logic [7:0]  word_data;
  logic        word_sof;

  tpoh_lane_pipe #(
    .LANE (LANE)
  ) u_pipe (
    .clk            (clk),
    .rst_n          (rst_n),
    .in_take        (in_take),
    .in_data        (in_data),
    .in_tag         (in_tag),
    .in_sof         (in_sof),
    .ctx_rd_en      (ctx_rd_en),
    .ctx_rd_addr    (ctx_rd_addr),
    .ctx_look_addr  (ctx_look_addr),
    .ctx_rd_data    (ctx_rd_data),
    .ctx_fwd_mask   (ctx_fwd_mask),
    .ctx_fwd_data   (ctx_fwd_data),
    .ctx_wr_en      (ctx_wr_en),
    .ctx_wr_addr    (ctx_wr_addr),
    .ctx_wr_data    (ctx_wr_data),
    .ho_look_slot   (ho_look_slot),
    .ho_slot        (ho_slot),
    .ho_g1          (ho_g1),
    .ho_j1          (ho_j1),
    .ho_j1_request  (ho_j1_request),
    .ho_j1_pending  (ho_j1_pending),
    .ho_j1_index    (ho_j1_index),
    .ho_count       (ho_count),
    .ho_count_slot  (ho_count_slot),
    .ho_count_first (ho_count_first),
    .ins_data       (ins_data),
    .ins_j1         (ins_j1),
    .ins_b3         (ins_b3),
    .ins_c2         (ins_c2),
    .ins_g1         (ins_g1),
    .ins_v5         (ins_v5),
    .ins_j2         (ins_j2),
    .ins_k4         (ins_k4),
    .ins_bip2       (ins_bip2),
    .ins_v5_rei     (ins_v5_rei),
    .ins_label      (ins_label),
    .ins_rdi        (ins_rdi),
    .ins_trace_byte (ins_trace_byte),
    .ins_erdi       (ins_erdi),
    .ins_byte       (ins_byte),
    .treq_valid     (treq_valid),
    .treq_j1        (treq_j1),
    .treq_addr      (treq_addr),
    .treq_index     (treq_index),
    .treq_ready     (treq_ready),
    .reply_credit   (reply_credit),
    .reply_take     (reply_take),
    .out_word_valid (word_valid),
    .out_word_data  (word_data),
    .out_word_sof   (word_sof)
  );

  // High-order context
  tpoh_ho_ctx u_ho (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .upd_valid     (band_valid),
    .upd_op        (band_op),
    .upd_slot      (band_addr[8:5]),
    .upd_data      (band_data),
    .rd_valid      (rd_valid),
    .rd_data       (rd_data),
    .j1_reply      (trep_valid && trep_j1),
    .j1_reply_slot (trep_addr[8:5]),
    .j1_reply_byte (trep_byte),
    .look_slot     (ho_look_slot),
    .look_cfg      (ho_look_cfg),
    .slot          (ho_slot),
    .g1            (ho_g1),
    .j1            (ho_j1),
    .j1_request    (ho_j1_request),
    .g1_rei        (ho_g1_rei),
    .g1_rdi        (ho_g1_rdi),
    .j1_byte       (ho_j1_byte),
    .j1_index      (ho_j1_index),
    .j1_pending    (ho_j1_pending),
    .b3            (ho_b3),
    .count         (ho_count),
    .count_slot    (ho_count_slot),
    .count_first   (ho_count_first),
    .count_byte    (ins_byte),
    .fold_partial  (fold_partial),
    .fold_rest     (fold_rest)
  );

  // Byte inserter
  tpoh_inserter u_inserter (
    .clk        (clk),
    .slot_cfg   (ho_look_cfg),
    .data       (ins_data),
    .j1         (ins_j1),
    .b3         (ins_b3),
    .c2         (ins_c2),
    .g1         (ins_g1),
    .v5         (ins_v5),
    .j2         (ins_j2),
    .k4         (ins_k4),
    .j1_byte    (ho_j1_byte),
    .b3_byte    (ho_b3),
    .g1_rei     (ho_g1_rei),
    .g1_rdi     (ho_g1_rdi),
    .bip2       (ins_bip2),
    .v5_rei     (ins_v5_rei),
    .label      (ins_label),
    .rdi        (ins_rdi),
    .trace_byte (ins_trace_byte),
    .erdi       (ins_erdi),
    .byte_out   (ins_byte)
  );

  // Merge queue and trace-reply buffer
  logic        held_en;
  logic [8:0]  held_addr;
  logic [11:0] held_remote_mask;
  logic [11:0] held_remote_data;
  logic        port_idle;
  logic        queue_drain;
  logic [8:0]  queue_addr;
  logic [11:0] queue_mask;
  logic [11:0] queue_data;
  logic        reply_drain;
  logic [7:0]  reply_byte;

  // Give a word without write-back to the queue
  assign port_idle = !init_run && !ctx_wr_en;

  tpoh_merge_queue #(
    .DEPTH (MERGE_DEPTH)
  ) u_queue (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .upd_valid  (band_valid && band_op == OP_VT),
    .upd_addr   (band_addr),
    .upd_mask   (band_mask),
    .upd_data   (band_data[11:0]),
    .look_addr  (ctx_look_addr),
    .held_en    (held_en),
    .held_addr  (held_addr),
    .held_mask  (held_remote_mask),
    .held_data  (held_remote_data),
    .fwd_mask   (ctx_fwd_mask),
    .fwd_data   (ctx_fwd_data),
    .port_free  (port_idle),
    .share_en   (ctx_wr_en),
    .share_addr (ctx_wr_addr),
    .read_en    (ctx_rd_en),
    .read_addr  (ctx_rd_addr),
    .drain      (queue_drain),
    .drain_addr (queue_addr),
    .drain_mask (queue_mask),
    .drain_data (queue_data),
    .credit_ret (credit_ret)
  );

  tpoh_trace_reply u_reply (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .reply_valid (trep_valid && !trep_j1),
    .reply_addr  (trep_addr),
    .reply_index (trep_index),
    .reply_byte  (trep_byte),
    .share_en    (ctx_wr_en),
    .share_addr  (ctx_wr_addr),
    .share_index (ctx_wr_data[8:7]),
    .drain       (reply_drain),
    .drain_byte  (reply_byte),
    .credit_take (reply_take),
    .credit_ok   (reply_credit)
  );

  // Arbitrate port B: sweep, then write-back and queue
  // A reply and a queue entry of the VT being written back go in the same access, since
  // the three writers own disjoint fields.
  logic        wr_en;
  logic [8:0]  wr_addr;
  logic [31:0] wr_data;
  logic [31:0] wr_mask;

  always_comb begin
    wr_en = ctx_wr_en | queue_drain;
    wr_addr = ctx_wr_en ? ctx_wr_addr : queue_addr;
    wr_data = {queue_data, reply_byte, ctx_wr_data};
    wr_mask = {{12{queue_drain}} & queue_mask, {8{reply_drain}}, {12{ctx_wr_en}}};
    if (init_run) begin
      wr_en = !init_addr[9];
      wr_addr = init_addr[8:0];
      wr_data = 32'h0000_0800;
      wr_mask = 32'hffff_ffff;
    end
  end

  tpoh_vtctx_ram u_ram (
    .clk              (clk),
    .rst_n            (rst_n),
    .rd_en            (ctx_rd_en),
    .rd_addr          (ctx_rd_addr),
    .rd_data          (ctx_rd_data),
    .wr_en            (wr_en),
    .wr_addr          (wr_addr),
    .wr_data          (wr_data),
    .wr_mask          (wr_mask),
    .held_en          (held_en),
    .held_addr        (held_addr),
    .held_remote_mask (held_remote_mask),
    .held_remote_data (held_remote_data)
  );

  // Output FIFO
  tpoh_out_fifo u_fifo (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .in_take    (in_take),
    .word_valid (word_valid),
    .word_data  (word_data),
    .word_sof   (word_sof),
    .out_ready  (out_ready),
    .out_valid  (out_valid),
    .out_data   (out_data),
    .out_sof    (out_sof),
    .room_ok    (room_ok)
  );

endmodule
