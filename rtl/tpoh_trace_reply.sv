// J2 trace-reply buffer

module tpoh_trace_reply (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,
  input  logic       reply_valid,
  input  logic [8:0] reply_addr,
  input  logic [7:0] reply_byte,
  input  logic       port_free,
  input  logic       share_en,
  input  logic [8:0] share_addr,
  input  logic       read_en,
  input  logic [8:0] read_addr,
  output logic       drain,
  output logic [8:0] drain_addr,
  output logic [7:0] drain_byte,
  input  logic       credit_take,
  output logic       credit_ok
);

  // With VC-12s back to back, port B is free in 72 words of a row, and 36 of
  // them come together at the row start. Only replies already held can use
  // that gap, so the buffer is twice the 16 entries that the rates suggest.
  localparam int DEPTH = 32;
  localparam int INDEX_WIDTH = $clog2(DEPTH);

  logic [INDEX_WIDTH:0]  wr_ptr;
  logic [INDEX_WIDTH:0]  rd_ptr;
  logic [INDEX_WIDTH:0]  outstanding;
  logic [DEPTH-1:0][8:0] entry_addr;
  logic [DEPTH-1:0][7:0] entry_byte;
  logic                  stored;
  logic                  head_valid;
  logic [8:0]            head_addr;
  logic [7:0]            head_byte;
  logic [8:0]            head_wait;
  logic                  rotate;
  logic                  load;

  // Store replies in arrival order, and a head moved behind them
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic       gclk;
    logic [8:0] addr_q;
    logic [7:0] byte_q;

    tpoh_clock_gate u_gate (
      .clk     (clk),
      .enable  ((reply_valid || rotate) && wr_ptr[INDEX_WIDTH-1:0] == INDEX_WIDTH'(i)),
      .scan_en (scan_en),
      .gclk    (gclk)
    );

    always_ff @(posedge gclk) begin
      addr_q <= rotate ? head_addr : reply_addr;
      byte_q <= rotate ? head_byte : reply_byte;
    end

    assign entry_addr[i] = addr_q;
    assign entry_byte[i] = byte_q;
  end

  // Write the head with the write-back of its VT, or in a free word that port A does not read
  // The head comes from flops so that the compares do not follow the entry select.
  assign drain = head_valid & (share_en ? (head_addr == share_addr)
                                            : port_free & !(read_en & (read_addr == head_addr)));
  assign drain_addr = head_addr;
  assign drain_byte = head_byte;

  // Move a head that has seen 512 write-backs of other VTs in a row behind the stored replies
  // In a lane with a VT byte in every word, a head whose VT no longer comes
  // is never written, and it would hold every reply behind it. In a real
  // frame a word without write-back comes within 348 words and ends the count,
  // so the move never changes the order there. Replies need no order among
  // themselves, since a VT has at most one fetch open.
  assign rotate = head_valid & !drain & stored & !reply_valid & (&head_wait);

  // Refill the head from the oldest stored reply
  assign stored = (wr_ptr != rd_ptr);
  assign load = stored & (!head_valid | drain | rotate);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_ptr <= '0;
      rd_ptr <= '0;
      head_valid <= 1'b0;
      head_wait <= '0;
    end else begin
      if (reply_valid || rotate) begin
        wr_ptr <= wr_ptr + 1'b1;
      end
      if (load) begin
        rd_ptr <= rd_ptr + 1'b1;
      end
      head_valid <= load | (head_valid & !drain);
      if (load || !share_en) begin
        head_wait <= '0;
      end else if (head_valid && !drain) begin
        head_wait <= head_wait + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      head_addr <= entry_addr[rd_ptr[INDEX_WIDTH-1:0]];
      head_byte <= entry_byte[rd_ptr[INDEX_WIDTH-1:0]];
    end
  end

  // Count credits from request to port B write
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      outstanding <= '0;
    end else if (credit_take != drain) begin
      outstanding <= credit_take ? outstanding + 1'b1 : outstanding - 1'b1;
    end
  end

  assign credit_ok = !outstanding[INDEX_WIDTH];

endmodule
