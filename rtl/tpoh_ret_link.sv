// Return link

module tpoh_ret_link (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        fifo_empty,
  input  logic [31:0] fifo_data,
  output logic        fifo_pop,

  output logic [31:0] ret_data,
  output logic        ret_valid,
  input  logic        ret_ready,

  output logic        answered
);

  logic data_clk;

  assign fifo_pop = !fifo_empty && (!ret_valid || ret_ready);
  assign answered = ret_valid && ret_ready;

  // Hold the answer until the receiver takes it
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ret_valid <= 1'b0;
    end else if (fifo_pop) begin
      ret_valid <= 1'b1;
    end else if (ret_ready) begin
      ret_valid <= 1'b0;
    end
  end

  tpoh_clock_gate u_data_gate (
    .clk(clk),
    .enable(fifo_pop),
    .scan_en(scan_en),
    .gclk(data_clk)
  );

  always_ff @(posedge data_clk) begin
    ret_data <= fifo_data;
  end

endmodule
