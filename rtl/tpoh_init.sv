// Memory initialization sweep

module tpoh_init #(
  parameter int DRAIN = 4
) (
  input  logic       clk,
  input  logic       rst_n,
  output logic       init_run,
  output logic [9:0] init_addr,
  output logic       init_done
);

  logic [2:0] drain_count;

  // Sweep every address once after reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      init_run <= 1'b1;
      init_addr <= '0;
    end else if (init_run) begin
      init_addr <= init_addr + 1'b1;
      if (init_addr == 10'h3ff) begin
        init_run <= 1'b0;
      end
    end
  end

  // Hold done until the last sweep cycle has passed the farthest tile
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drain_count <= '0;
      init_done <= 1'b0;
    end else if (!init_run && !init_done) begin
      drain_count <= drain_count + 1'b1;
      if (drain_count == 3'(DRAIN - 1)) begin
        init_done <= 1'b1;
      end
    end
  end

endmodule
