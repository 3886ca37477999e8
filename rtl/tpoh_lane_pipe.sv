// Lane context pipeline

module tpoh_lane_pipe #(
  parameter int LANE = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_take,
  input  logic [7:0]  in_data,
  input  logic [15:0] in_tag,
  input  logic        in_sof,
  output logic        ctx_rd_en,
  output logic [8:0]  ctx_rd_addr,
  output logic [8:0]  ctx_look_addr,
  input  logic [31:0] ctx_rd_data,
  input  logic [11:0] ctx_fwd_mask,
  input  logic [11:0] ctx_fwd_data,
  output logic        ctx_wr_en,
  output logic [8:0]  ctx_wr_addr,
  output logic [11:0] ctx_wr_data,
  output logic [3:0]  ho_look_slot,
  output logic [3:0]  ho_slot,
  output logic        ho_g1,
  output logic        ho_j1,
  output logic        ho_j1_request,
  input  logic        ho_j1_pending,
  input  logic [5:0]  ho_j1_index,
  output logic        ho_count,
  output logic [3:0]  ho_count_slot,
  output logic        ho_count_first,
  output logic [7:0]  ins_data,
  output logic        ins_j1,
  output logic        ins_b3,
  output logic        ins_c2,
  output logic        ins_g1,
  output logic        ins_v5,
  output logic        ins_j2,
  output logic        ins_k4,
  output logic [1:0]  ins_bip2,
  output logic        ins_v5_rei,
  output logic [2:0]  ins_label,
  output logic        ins_rdi,
  output logic [7:0]  ins_trace_byte,
  output logic [2:0]  ins_erdi,
  input  logic [7:0]  ins_byte,
  output logic        treq_valid,
  output logic        treq_j1,
  output logic [8:0]  treq_addr,
  output logic [5:0]  treq_index,
  input  logic        treq_ready,
  input  logic        reply_credit,
  output logic        reply_take,
  output logic        out_word_valid,
  output logic [7:0]  out_word_data,
  output logic        out_word_sof
);

  localparam logic [3:0] KIND_SPE = 4'd2;
  localparam logic [3:0] KIND_J1 = 4'd3;
  localparam logic [3:0] KIND_B3 = 4'd4;
  localparam logic [3:0] KIND_C2 = 4'd5;
  localparam logic [3:0] KIND_G1 = 4'd6;
  localparam logic [3:0] KIND_V1V4 = 4'd9;
  localparam logic [3:0] KIND_V5 = 4'd10;
  localparam logic [3:0] KIND_J2 = 4'd11;
  localparam logic [3:0] KIND_K4 = 4'd13;
  localparam logic [3:0] KIND_VT_BYTE = 4'd14;

  // R0 input register
  logic        r0_valid;
  logic [7:0]  r0_data;
  logic [15:0] r0_tag;
  logic        r0_sof;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      r0_valid <= 1'b0;
    end else begin
      r0_valid <= in_take;
    end
  end

  always_ff @(posedge clk) begin
    r0_data <= in_data;
    r0_tag <= in_tag;
    r0_sof <= in_sof;
  end

  // Decode the tag
  logic [3:0] kind;
  logic [5:0] slot;
  logic [4:0] vt;
  logic       counted;
  logic       slot_mine;
  logic       vt_bad;
  logic       owned;
  logic       vt_access;

  assign kind = r0_tag[15:12];
  assign slot = r0_tag[10:5];
  assign vt = r0_tag[4:0];

  assign counted = (kind >= KIND_SPE) && (kind <= KIND_VT_BYTE);
  assign slot_mine = (slot < 6'd48) && (slot[1:0] == 2'(LANE));
  assign vt_bad = (kind >= KIND_V1V4) && (vt >= 5'd28);
  assign owned = counted && slot_mine && !vt_bad;
  assign vt_access = owned && (kind >= KIND_V5);

  assign ctx_rd_en = r0_valid && vt_access;
  assign ctx_rd_addr = {slot[5:2], vt};

  // R1 to R3 carry the byte past the context read
  logic        r1_valid;
  logic        r2_valid;
  logic        r3_valid;
  logic [7:0]  r1_data;
  logic [7:0]  r2_data;
  logic [7:0]  r3_data;
  logic        r1_sof;
  logic        r2_sof;
  logic        r3_sof;
  logic [3:0]  r1_kind;
  logic [3:0]  r2_kind;
  logic [3:0]  r3_kind;
  logic        r1_first;
  logic        r2_first;
  logic        r3_first;
  logic [8:0]  r1_addr;
  logic [8:0]  r2_addr;
  logic [8:0]  r3_addr;
  logic        r1_owned;
  logic        r2_owned;
  logic        r3_owned;
  logic        r1_vt;
  logic        r2_vt;
  logic        r3_vt;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      r1_valid <= 1'b0;
      r2_valid <= 1'b0;
      r3_valid <= 1'b0;
    end else begin
      r1_valid <= r0_valid;
      r2_valid <= r1_valid;
      r3_valid <= r2_valid;
    end
  end

  always_ff @(posedge clk) begin
    r1_data <= r0_data;
    r1_sof <= r0_sof;
    r1_kind <= kind;
    r1_first <= r0_tag[11];
    r1_addr <= ctx_rd_addr;
    r1_owned <= owned;
    r1_vt <= vt_access;
    r2_data <= r1_data;
    r2_sof <= r1_sof;
    r2_kind <= r1_kind;
    r2_first <= r1_first;
    r2_addr <= r1_addr;
    r2_owned <= r1_owned;
    r2_vt <= r1_vt;
    r3_data <= r2_data;
    r3_sof <= r2_sof;
    r3_kind <= r2_kind;
    r3_first <= r2_first;
    r3_addr <= r2_addr;
    r3_owned <= r2_owned;
    r3_vt <= r2_vt;
  end

  assign ho_look_slot = r1_addr[8:5];
  assign ctx_look_addr = r2_addr;

  // Overlay forwarded merge fields on the R3 word
  logic [11:0] remote;
  logic [3:0]  rei_rcvd;
  logic        rei_known;
  logic [3:0]  rei_sent;
  logic        rei_sync;
  logic [3:0]  j2_index;
  logic        trace_pending;
  logic [3:0]  rei_diff;

  assign remote = (ctx_rd_data[31:20] & ~ctx_fwd_mask) | (ctx_fwd_data & ctx_fwd_mask);
  assign rei_rcvd = remote[3:0];
  assign rei_known = remote[4];
  assign rei_sent = ctx_rd_data[5:2];
  assign rei_sync = ctx_rd_data[6];
  assign j2_index = ctx_rd_data[10:7];
  assign trace_pending = ctx_rd_data[11];

  // Decode the R3 overhead kinds
  logic live;

  assign live = r3_valid && r3_owned;
  assign ins_data = r3_data;
  assign ins_j1 = live && r3_kind == KIND_J1;
  assign ins_b3 = live && r3_kind == KIND_B3;
  assign ins_c2 = live && r3_kind == KIND_C2;
  assign ins_g1 = live && r3_kind == KIND_G1;
  assign ins_v5 = live && r3_kind == KIND_V5;
  assign ins_j2 = live && r3_kind == KIND_J2;
  assign ins_k4 = live && r3_kind == KIND_K4;
  assign ins_bip2 = ctx_rd_data[1:0];
  assign ins_rdi = remote[5];
  assign ins_erdi = remote[8:6];
  assign ins_label = remote[11:9];
  assign ins_trace_byte = ctx_rd_data[19:12];

  assign ho_slot = r3_addr[8:5];
  assign ho_g1 = ins_g1;
  assign ho_j1 = ins_j1;

  // Apply the VT REI rule at V5
  logic [3:0] sent_next;
  logic       sync_next;

  assign rei_diff = rei_rcvd - rei_sent;
  assign ins_v5_rei = rei_known && rei_sync && (rei_diff != 4'd0);

  always_comb begin
    sent_next = rei_sent;
    sync_next = rei_sync;
    if (ins_v5 && rei_known) begin
      sync_next = 1'b1;
      sent_next = rei_sync ? rei_sent + {3'd0, ins_v5_rei} : rei_rcvd;
    end
  end

  // Pace trace requests, J1 ahead of J2
  logic [3:0] pace;
  logic       request_free;
  logic       j1_try;
  logic       j2_try;

  assign request_free = !treq_valid && pace == 4'd0;
  assign j1_try = live && r3_kind != KIND_J1 && ho_j1_pending;
  assign j2_try = r3_valid && r3_vt && r3_kind != KIND_J2 && trace_pending && reply_credit;
  assign ho_j1_request = request_free && j1_try;
  assign reply_take = request_free && !j1_try && j2_try;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      treq_valid <= 1'b0;
      pace <= 4'd0;
    end else if (ho_j1_request || reply_take) begin
      treq_valid <= 1'b1;
      pace <= 4'd15;
    end else begin
      treq_valid <= treq_valid && !treq_ready;
      pace <= (pace == 4'd0) ? 4'd0 : pace - 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (ho_j1_request || reply_take) begin
      treq_j1 <= ho_j1_request;
      treq_addr <= ho_j1_request ? {r3_addr[8:5], 5'd0} : r3_addr;
      treq_index <= ho_j1_request ? ho_j1_index : {2'd0, j2_index};
    end
  end

  // Update the lane's own VT fields
  logic [11:0] fields;
  logic [3:0]  j2_index_next;
  logic        pending_next;

  assign j2_index_next = ins_j2 ? j2_index + 4'd1 : j2_index;
  assign pending_next = ins_j2 || (trace_pending && !reply_take);
  assign fields = {pending_next, j2_index_next, sync_next, sent_next, ctx_rd_data[1:0]};

  // R4 and R5 carry the controls beside the inserter
  logic        r4_valid;
  logic        r5_valid;
  logic        r4_sof;
  logic        r5_sof;
  logic        r4_owned;
  logic        r5_owned;
  logic        r4_first;
  logic        r5_first;
  logic        r4_v5;
  logic        r5_v5;
  logic        r4_vt;
  logic        r5_vt;
  logic [8:0]  r4_addr;
  logic [8:0]  r5_addr;
  logic [11:0] r4_fields;
  logic [11:0] r5_fields;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      r4_valid <= 1'b0;
      r5_valid <= 1'b0;
    end else begin
      r4_valid <= r3_valid;
      r5_valid <= r4_valid;
    end
  end

  always_ff @(posedge clk) begin
    r4_sof <= r3_sof;
    r4_owned <= r3_owned;
    r4_first <= r3_first;
    r4_v5 <= ins_v5;
    r4_vt <= r3_vt;
    r4_addr <= r3_addr;
    r4_fields <= fields;
    r5_sof <= r4_sof;
    r5_owned <= r4_owned;
    r5_first <= r4_first;
    r5_v5 <= r4_v5;
    r5_vt <= r4_vt;
    r5_addr <= r4_addr;
    r5_fields <= r4_fields;
  end

  // Accumulate BIP-2 on the outgoing byte and write the fields back
  logic [1:0] bip2_byte;

  assign bip2_byte = {ins_byte[7] ^ ins_byte[5] ^ ins_byte[3] ^ ins_byte[1],
                      ins_byte[6] ^ ins_byte[4] ^ ins_byte[2] ^ ins_byte[0]};

  assign ctx_wr_en = r5_valid && r5_vt;
  assign ctx_wr_addr = r5_addr;
  assign ctx_wr_data = {r5_fields[11:2], r5_v5 ? bip2_byte : (r5_fields[1:0] ^ bip2_byte)};

  assign ho_count = r5_valid && r5_owned;
  assign ho_count_slot = r5_addr[8:5];
  assign ho_count_first = r5_first;

  // R6 and R7 carry the finished byte to the south pins
  logic       r6_valid;
  logic [7:0] r6_data;
  logic       r6_sof;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      r6_valid <= 1'b0;
      out_word_valid <= 1'b0;
    end else begin
      r6_valid <= r5_valid;
      out_word_valid <= r6_valid;
    end
  end

  always_ff @(posedge clk) begin
    r6_data <= ins_byte;
    r6_sof <= r5_sof;
    out_word_data <= r6_data;
    out_word_sof <= r6_sof;
  end

endmodule
