// J2 fetch time probe

module tpoh_fetch_probe (
  input logic       clk,
  input logic       rst_n,
  input logic       in_take,
  input logic       j2,
  input logic [8:0] j2_addr,
  input logic       drain,
  input logic [8:0] drain_addr
);

  longint words;
  longint j2_word[512];
  bit     open[512];
  longint longest;
  int     fetches;
  string  where;

  initial begin
    where = $sformatf("%m");
    longest = 0;
    fetches = 0;
  end

  // Time each J2 to the write of the VT's next fetch, in words taken at pay_in
  always @(posedge clk) begin
    if (!rst_n) begin
      words = 0;
      foreach (open[i]) open[i] = 0;
    end else begin
      if (drain && open[drain_addr]) begin
        open[drain_addr] = 0;
        fetches++;
        if (words - j2_word[drain_addr] > longest) longest = words - j2_word[drain_addr];
      end
      if (j2) begin
        j2_word[j2_addr] = words;
        open[j2_addr] = 1;
      end
      if (in_take) words++;
    end
  end

  final begin
    $display("fetch probe: %s %0d fetches after a J2, longest %0d words", where, fetches, longest);
  end

endmodule

bind tpoh_lane tpoh_fetch_probe u_fetch_probe (
  .clk        (clk),
  .rst_n      (rst_n),
  .in_take    (in_take),
  .j2         (ins_j2),
  .j2_addr    (u_pipe.r3_addr),
  .drain      (reply_drain),
  .drain_addr (ctx_wr_addr)
);
