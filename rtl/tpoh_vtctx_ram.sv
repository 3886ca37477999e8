// VT context memory

module tpoh_vtctx_ram (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rd_en,
  input  logic [8:0]  rd_addr,
  output logic [31:0] rd_data,
  input  logic        wr_en,
  input  logic [8:0]  wr_addr,
  input  logic [31:0] wr_data,
  input  logic [31:0] wr_mask,
  output logic        held_en,
  output logic [8:0]  held_addr,
  output logic [11:0] held_remote_mask,
  output logic [11:0] held_remote_data
);

  logic        a_men;
  logic [8:0]  a_addr;
  logic        b_men;
  logic [8:0]  b_addr;
  logic [31:0] b_din;
  logic [31:0] b_bm;
  logic [31:0] a_dout;
  logic [31:0] unused_b_dout;

  // Register port controls beside the macro
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_men <= 1'b0;
      b_men <= 1'b0;
    end else begin
      a_men <= rd_en;
      b_men <= wr_en;
    end
  end

  always_ff @(posedge clk) begin
    a_addr <= rd_addr;
    b_addr <= wr_addr;
    b_din <= wr_data;
    b_bm <= wr_mask;
  end

  // Capture read data
  always_ff @(posedge clk) begin
    rd_data <= a_dout;
  end

  // Show the write waiting in the port B register
  assign held_en = b_men;
  assign held_addr = b_addr;
  assign held_remote_mask = b_bm[31:20];
  assign held_remote_data = b_din[31:20];

  RM_IHPSG13_2P_512x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (a_men),
    .A_WEN       (1'b0),
    .A_REN       (a_men),
    .A_ADDR      (a_addr),
    .A_DIN       (32'd0),
    .A_DLY       (1'b1),
    .A_DOUT      (a_dout),
    .A_BM        (32'd0),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (9'd0),
    .A_BIST_DIN  (32'd0),
    .A_BIST_BM   (32'd0),
    .B_CLK       (clk),
    .B_MEN       (b_men),
    .B_WEN       (b_men),
    .B_REN       (1'b0),
    .B_ADDR      (b_addr),
    .B_DIN       (b_din),
    .B_DLY       (1'b1),
    .B_DOUT      (unused_b_dout),
    .B_BM        (b_bm),
    .B_BIST_CLK  (1'b0),
    .B_BIST_EN   (1'b0),
    .B_BIST_MEN  (1'b0),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (1'b0),
    .B_BIST_ADDR (9'd0),
    .B_BIST_DIN  (32'd0),
    .B_BIST_BM   (32'd0)
  );

endmodule
