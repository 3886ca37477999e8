// STS-48c B3 fold

module tpoh_fold (
  input  logic           clk,
  input  logic           rst_n,
  input  logic [3:0][7:0] partial,
  output logic [7:0]     total
);

  logic [3:0][7:0] stage;

  // Fold the partials from the east end toward lane 0
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage <= '0;
    end else begin
      stage[3] <= partial[3];
      for (int t = 2; t >= 0; t--) begin
        stage[t] <= stage[t + 1] ^ partial[t];
      end
    end
  end

  assign total = stage[0];

endmodule
