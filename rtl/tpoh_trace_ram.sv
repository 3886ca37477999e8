// Trace memory wrapper

module tpoh_trace_ram #(
  parameter int ADDR_WIDTH = 10
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  access,
  input  logic                  write,
  input  logic [ADDR_WIDTH-1:0] addr,
  input  logic [63:0]           write_data,
  output logic [63:0]           read_data
);

  logic                  mem_enable;
  logic                  write_enable;
  logic                  read_enable;
  logic [ADDR_WIDTH-1:0] addr_q;
  logic [63:0]           data_q;
  logic [63:0]           dout;

  // Register controls beside the macro
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mem_enable <= 1'b0;
      write_enable <= 1'b0;
      read_enable <= 1'b0;
    end else begin
      mem_enable <= access;
      write_enable <= access && write;
      read_enable <= access && !write;
    end
  end

  always_ff @(posedge clk) begin
    addr_q <= addr;
    data_q <= write_data;
  end

  if (ADDR_WIDTH == 10) begin : g_1024x64
    RM_IHPSG13_1P_1024x64_c2_bm_bist u_macro (
      .A_CLK(clk),
      .A_MEN(mem_enable),
      .A_WEN(write_enable),
      .A_REN(read_enable),
      .A_ADDR(addr_q),
      .A_DIN(data_q),
      .A_DLY(1'b1),
      .A_DOUT(dout),
      .A_BM({64{1'b1}}),
      .A_BIST_CLK(1'b0),
      .A_BIST_EN(1'b0),
      .A_BIST_MEN(1'b0),
      .A_BIST_WEN(1'b0),
      .A_BIST_REN(1'b0),
      .A_BIST_ADDR('0),
      .A_BIST_DIN('0),
      .A_BIST_BM('0)
    );
  end else begin : g_512x64
    RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
      .A_CLK(clk),
      .A_MEN(mem_enable),
      .A_WEN(write_enable),
      .A_REN(read_enable),
      .A_ADDR(addr_q),
      .A_DIN(data_q),
      .A_DLY(1'b1),
      .A_DOUT(dout),
      .A_BM({64{1'b1}}),
      .A_BIST_CLK(1'b0),
      .A_BIST_EN(1'b0),
      .A_BIST_MEN(1'b0),
      .A_BIST_WEN(1'b0),
      .A_BIST_REN(1'b0),
      .A_BIST_ADDR('0),
      .A_BIST_DIN('0),
      .A_BIST_BM('0)
    );
  end

  // Capture DOUT with nothing in front of the register
  always_ff @(posedge clk) begin
    read_data <= dout;
  end

endmodule
