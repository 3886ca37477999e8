// Remote update dispatch

module tpoh_merge
  import tpoh_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,

  input  logic            cmd_valid,
  input  logic [2:0]      cmd_kind,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [31:0]     cmd_header,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [31:0]     cmd_data,

  output logic            upd_valid,
  output logic [1:0]      upd_lane,
  output logic [1:0]      upd_op,
  output logic [8:0]      upd_addr,
  output logic [11:0]     upd_mask,
  output logic [31:0]     upd_data,

  input  logic [3:0][1:0] credit_ret,
  output logic [3:0][5:0] dispatched_gray,
  output logic [3:0][5:0] returned_gray
);

  function automatic logic [5:0] to_gray(input logic [5:0] value);
    return value ^ (value >> 1);
  endfunction

  // Form the update from the record or write
  logic [5:0]  slot;
  logic [4:0]  vt;
  logic [1:0]  op;
  logic [11:0] mask;
  logic [31:0] data;

  always_comb begin
    slot = cmd_header[23:18];
    vt = cmd_header[17:13];
    op = OP_VT_FIELDS;
    mask = '0;
    data = '0;
    case (cmd_kind)
      CMD_HO_RECORD: begin
        slot = cmd_header[27:22];
        op = OP_HO_REMOTE;
        data[7:0] = cmd_header[21:14];
        data[10:8] = cmd_header[13:11];
      end
      CMD_VT_RECORD: begin
        slot = cmd_header[27:22];
        vt = cmd_header[21:17];
        mask = 12'h1ff;
        data[3:0] = cmd_header[16:13];
        data[4] = 1'b1;
        data[5] = cmd_header[12];
        data[8:6] = cmd_header[11:9];
      end
      CMD_HO_CFG_WRITE: begin
        op = OP_HO_CFG_WRITE;
        data = cmd_data;
      end
      CMD_LABEL_WRITE: begin
        mask = 12'he00;
        data[11:9] = cmd_data[2:0];
      end
      default: begin
        op = OP_HO_CFG_READ;
      end
    endcase
  end

  // Drive the east end of the update band
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      upd_valid <= 1'b0;
    end else begin
      upd_valid <= cmd_valid;
    end
  end

  always_ff @(posedge clk) begin
    upd_lane <= slot[1:0];
    upd_op <= op;
    upd_addr <= {slot[5:2], vt};
    upd_mask <= mask;
    upd_data <= data;
  end

  // Count VT updates sent and credits returned, per lane
  for (genvar l = 0; l < 4; l++) begin : g_credit
    logic [5:0] dispatched;
    logic [5:0] returned;
    logic [5:0] backlog;
    logic [5:0] waiting;
    logic       step;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        dispatched <= '0;
        dispatched_gray[l] <= '0;
      end else if (cmd_valid && op == OP_VT_FIELDS && slot[1:0] == 2'(l)) begin
        dispatched <= dispatched + 1'b1;
        dispatched_gray[l] <= to_gray(dispatched + 1'b1);
      end
    end

    // Release at most one credit a cycle so that the Gray count moves one bit at a time
    assign waiting = backlog + {4'd0, credit_ret[l]};
    assign step = waiting != '0;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        backlog <= '0;
        returned <= '0;
        returned_gray[l] <= '0;
      end else begin
        backlog <= waiting - {5'd0, step};
        if (step) begin
          returned <= returned + 1'b1;
          returned_gray[l] <= to_gray(returned + 1'b1);
        end
      end
    end
  end

endmodule
