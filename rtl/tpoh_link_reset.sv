// Link reset

module tpoh_link_reset #(
  parameter int POINTER_WAIT = 4
) (
  input  logic clk,
  input  logic rst_in_n,
  input  logic far_rst_n,
  input  logic scan_mode,
  output logic rst_out_n,
  output logic pointer_rst_n
);

  logic                    meta;
  logic                    held;
  logic                    meta_far;
  logic                    held_far;
  logic [POINTER_WAIT-2:0] own_wait;
  logic                    pointer_held;

  // Assert at once with the own reset, and at a clock edge after the far one
  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      meta <= 1'b0;
      held <= 1'b0;
    end else begin
      meta <= far_rst_n;
      held <= meta;
    end
  end

  // Follow the far reset alone, and the link reset POINTER_WAIT cycles late
  // The pointer reset comes from a register of its own, so that no change of the terms
  // at a clock edge can pulse the FIFO flops' reset pins.
  always_ff @(posedge clk) begin
    meta_far <= far_rst_n;
    held_far <= meta_far;
    own_wait <= {own_wait[POINTER_WAIT-3:0], held};
    pointer_held <= held || (own_wait[POINTER_WAIT-2] && held_far);
  end

  // Hold the FIFO pointers of this side for POINTER_WAIT cycles after an own reset
  // The far side reads them through its synchronizers and learns of this reset only
  // two or three of its edges later, so a pointer cleared at once could show it a
  // FIFO full of stale words. After a far reset the far side is already in reset.
  assign rst_out_n = scan_mode ? rst_in_n : held;
  assign pointer_rst_n = scan_mode ? rst_in_n : pointer_held;

endmodule
