// Asynchronous FIFO

module tpoh_async_fifo #(
  parameter int WIDTH = 32,
  parameter int DEPTH_LOG2 = 3
) (
  input  logic                scan_en,

  input  logic                wr_clk,
  input  logic                wr_rst_n,
  input  logic                wr_en,
  input  logic [WIDTH-1:0]    wr_data,
  output logic [DEPTH_LOG2:0] wr_used,

  input  logic                rd_clk,
  input  logic                rd_rst_n,
  output logic                rd_empty,
  output logic [WIDTH-1:0]    rd_data,
  input  logic                rd_pop
);

  localparam int DEPTH = 1 << DEPTH_LOG2;

  function automatic logic [DEPTH_LOG2:0] to_gray(input logic [DEPTH_LOG2:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [DEPTH_LOG2:0] from_gray(input logic [DEPTH_LOG2:0] gray);
    logic [DEPTH_LOG2:0] value;
    value[DEPTH_LOG2] = gray[DEPTH_LOG2];
    for (int i = DEPTH_LOG2 - 1; i >= 0; i--) begin
      value[i] = value[i + 1] ^ gray[i];
    end
    return value;
  endfunction

  logic [WIDTH-1:0] words [DEPTH];

  logic [DEPTH_LOG2:0] wr_ptr;
  logic [DEPTH_LOG2:0] wr_gray;
  logic [DEPTH_LOG2:0] rd_gray_at_wr;

  logic [DEPTH_LOG2:0] rd_ptr;
  logic [DEPTH_LOG2:0] rd_gray;
  logic [DEPTH_LOG2:0] wr_gray_at_rd;

  // Advance the write pointer
  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      wr_ptr <= '0;
      wr_gray <= '0;
    end else if (wr_en) begin
      wr_ptr <= wr_ptr + 1'b1;
      wr_gray <= to_gray(wr_ptr + 1'b1);
    end
  end

  tpoh_sync #(.WIDTH(DEPTH_LOG2 + 1)) u_rd_gray_sync (
    .clk(wr_clk),
    .rst_n(wr_rst_n),
    .d(rd_gray),
    .q(rd_gray_at_wr)
  );

  assign wr_used = wr_ptr - from_gray(rd_gray_at_wr);

  // Store words behind their own clock gates
  for (genvar i = 0; i < DEPTH; i++) begin : g_word
    logic             word_clk;
    logic [WIDTH-1:0] stored;

    tpoh_clock_gate u_gate (
      .clk(wr_clk),
      .enable(wr_en && wr_ptr[DEPTH_LOG2-1:0] == DEPTH_LOG2'(i)),
      .scan_en(scan_en),
      .gclk(word_clk)
    );

    always_ff @(posedge word_clk) begin
      stored <= wr_data;
    end

    assign words[i] = stored;
  end

  // Advance the read pointer
  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      rd_ptr <= '0;
      rd_gray <= '0;
    end else if (rd_pop && !rd_empty) begin
      rd_ptr <= rd_ptr + 1'b1;
      rd_gray <= to_gray(rd_ptr + 1'b1);
    end
  end

  tpoh_sync #(.WIDTH(DEPTH_LOG2 + 1)) u_wr_gray_sync (
    .clk(rd_clk),
    .rst_n(rd_rst_n),
    .d(wr_gray),
    .q(wr_gray_at_rd)
  );

  assign rd_empty = rd_gray == wr_gray_at_rd;
  assign rd_data = words[rd_ptr[DEPTH_LOG2-1:0]];

endmodule
