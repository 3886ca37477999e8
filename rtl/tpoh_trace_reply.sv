// J2 trace-reply buffer

module tpoh_trace_reply (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,
  input  logic       reply_valid,
  input  logic [8:0] reply_addr,
  input  logic [7:0] reply_byte,
  input  logic       port_free,
  input  logic       read_en,
  input  logic [8:0] read_addr,
  output logic       drain,
  output logic [8:0] drain_addr,
  output logic [7:0] drain_byte,
  input  logic       credit_take,
  output logic       credit_ok
);

  localparam int DEPTH = 16;

  logic [4:0]             wr_ptr;
  logic [4:0]             rd_ptr;
  logic [4:0]             outstanding;
  logic [DEPTH-1:0][8:0]  entry_addr;
  logic [DEPTH-1:0][7:0]  entry_byte;
  logic                   empty;

  // Store replies in arrival order
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic       gclk;
    logic [8:0] addr_q;
    logic [7:0] byte_q;

    tpoh_clock_gate u_gate (
      .clk     (clk),
      .enable  (reply_valid && wr_ptr[3:0] == 4'(i)),
      .scan_en (scan_en),
      .gclk    (gclk)
    );

    always_ff @(posedge gclk) begin
      addr_q <= reply_addr;
      byte_q <= reply_byte;
    end

    assign entry_addr[i] = addr_q;
    assign entry_byte[i] = byte_q;
  end

  // Offer the oldest reply to port B
  assign empty = (wr_ptr == rd_ptr);
  assign drain_addr = entry_addr[rd_ptr[3:0]];
  assign drain_byte = entry_byte[rd_ptr[3:0]];
  assign drain = port_free & !empty & !(read_en & (read_addr == drain_addr));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_ptr <= 5'd0;
      rd_ptr <= 5'd0;
    end else begin
      if (reply_valid) begin
        wr_ptr <= wr_ptr + 5'd1;
      end
      if (drain) begin
        rd_ptr <= rd_ptr + 5'd1;
      end
    end
  end

  // Count credits from request to port B write
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      outstanding <= 5'd0;
    end else if (credit_take != drain) begin
      outstanding <= credit_take ? outstanding + 5'd1 : outstanding - 5'd1;
    end
  end

  assign credit_ok = !outstanding[4];

endmodule
