// Trace of the G1 REI state of every high-order path context
//
// Analysis only, bound into tpoh_ho_ctx beside the locked testbench; it changes no signal. At
// each G1 word it prints the selected slot's received total, sent total, known and sync bits, and
// the REI sent; it also prints every remote REI total written and every reset. The replay
// (rei_replay.py) reads these lines.
module tpoh_rei_monitor (
  input logic        clk,
  input logic        rst_n,
  input logic        g1,
  input logic [3:0]  slot,
  input logic [7:0]  sel_rcvd,
  input logic [7:0]  sel_sent,
  input logic        sel_known,
  input logic        sel_sync,
  input logic [3:0]  g1_rei,
  input logic        upd_valid,
  input logic [1:0]  upd_op,
  input logic [3:0]  upd_slot,
  input logic [17:0] upd_data
);
  always @(negedge rst_n) begin
    $display("REI_TRACE %m t=%0t reset", $time);
  end

  always @(posedge clk) begin
    if (rst_n && g1) begin
      $display("REI_TRACE %m t=%0t g1 slot=%0d known=%0d sync=%0d rcvd=%0d sent=%0d rei=%0d",
               $time, slot, sel_known, sel_sync, sel_rcvd, sel_sent, g1_rei);
    end
    if (rst_n && upd_valid && upd_op == 2'd1) begin
      $display("REI_TRACE %m t=%0t remote slot=%0d total=%0d", $time, upd_slot, upd_data[7:0]);
    end
  end
endmodule

bind tpoh_ho_ctx tpoh_rei_monitor u_rei_monitor (.*);
