// STS-48c B3 fold

module tpoh_fold (
  input  logic            clk,
  input  logic            rst_n,
  input  logic [3:0][7:0] partial,
  output logic [3:0][7:0] rest
);

  // stage_west[t] holds lanes t to 3, stage_east[t] lanes 0 to t
  logic [3:1][7:0] stage_west;
  logic [2:0][7:0] stage_east;

  // Fold the partials along the band both ways, one register a tile
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_west <= '0;
      stage_east <= '0;
    end else begin
      stage_west[3] <= partial[3];
      stage_east[0] <= partial[0];
      for (int t = 1; t <= 2; t++) begin
        stage_west[t] <= stage_west[t + 1] ^ partial[t];
        stage_east[t] <= stage_east[t - 1] ^ partial[t];
      end
    end
  end

  // Give each lane the fold of the other three
  // A lane adds its own partial itself, from the HO_CFG values of the B3 that it forms.
  assign rest[0] = stage_west[1];
  assign rest[1] = stage_east[0] ^ stage_west[2];
  assign rest[2] = stage_east[1] ^ stage_west[3];
  assign rest[3] = stage_east[2];

endmodule
