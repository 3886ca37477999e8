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
  localparam int COUNT_WIDTH = INDEX_WIDTH + 1;

  logic [DEPTH-1:0]      valid;
  logic [DEPTH-1:0][1:0] age;
  logic [DEPTH-1:0][8:0] entry_addr;
  logic [DEPTH-1:0][7:0] entry_byte;
  logic [DEPTH-1:0]      free_first;
  logic [DEPTH-1:0]      alloc;
  logic [DEPTH-1:0]      share_match;
  logic [INDEX_WIDTH-1:0] share_index;
  logic [DEPTH-1:0]      after_last;
  logic [DEPTH-1:0]      preferred;
  logic [DEPTH-1:0]      candidates;
  logic [DEPTH-1:0]      chosen_below;
  logic [INDEX_WIDTH-1:0] turn_index;
  logic                  turn_clash;
  logic                  turn_drain;
  logic [INDEX_WIDTH-1:0] drain_index;
  logic [DEPTH-1:0]      drained;
  logic [DEPTH-1:0]      stale;
  logic [DEPTH-1:0]      expire;
  logic                  any_expire;
  logic [9:0]            busy_count;
  logic                  busy_tick;
  logic [COUNT_WIDTH-1:0] outstanding;

  // Store a reply in the lowest free entry
  always_comb begin
    logic seen;
    seen = 1'b0;
    for (int i = 0; i < DEPTH; i++) begin
      free_first[i] = !valid[i] & !seen;
      seen = seen | !valid[i];
    end
  end

  assign alloc = {DEPTH{reply_valid}} & free_first;

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic       gclk;
    logic [8:0] addr_q;
    logic [7:0] byte_q;

    tpoh_clock_gate u_gate (
      .clk     (clk),
      .enable  (alloc[i]),
      .scan_en (scan_en),
      .gclk    (gclk)
    );

    always_ff @(posedge gclk) begin
      addr_q <= reply_addr;
      byte_q <= reply_byte;
    end

    assign entry_addr[i] = addr_q;
    assign entry_byte[i] = byte_q;
  end

  // Find the reply of the VT written back
  // A VT has at most one fetch open, so at most one entry matches.
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      share_match[i] = valid[i] & (entry_addr[i] == share_addr);
    end
  end

  always_comb begin
    share_index = '0;
    for (int i = 0; i < DEPTH; i++) begin
      if (share_match[i]) share_index = share_index | INDEX_WIDTH'(i);
    end
  end

  // Take stored replies round robin in free words, from the entry after the last one written there
  assign preferred = valid & after_last;
  assign candidates = |preferred ? preferred : valid;

  always_comb begin
    logic seen;
    seen = 1'b0;
    turn_index = '0;
    for (int i = 0; i < DEPTH; i++) begin
      chosen_below[i] = seen;
      if (candidates[i] && !seen) turn_index = INDEX_WIDTH'(i);
      seen = seen | candidates[i];
    end
  end

  // Skip a free word whose port A read is the chosen reply's VT
  // That VT's write-back follows five edges later and takes the reply with it.
  assign turn_clash = read_en & (entry_addr[turn_index] == read_addr);
  assign turn_drain = port_free & (|valid) & !turn_clash;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      after_last <= '1;
    end else if (turn_drain && !share_en) begin
      after_last <= chosen_below;
    end
  end

  assign drain = share_en ? (|share_match) : turn_drain;
  assign drain_index = share_en ? share_index : turn_index;
  assign drain_addr = entry_addr[drain_index];
  assign drain_byte = entry_byte[drain_index];

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      drained[i] = drain & (drain_index == INDEX_WIDTH'(i));
    end
  end

  // Count write-backs in a row, every one of them for a VT other than each stored reply's
  // A reply still stored after two ticks of this count has seen at least 1,024 words in a
  // row, each with the write-back of another VT, so its own VT has stopped and no free word
  // came to write it. It is dropped, one a cycle, to give its credit back to the VTs that
  // still run. In a frame a word without write-back comes within 348 words, so no reply is
  // ever dropped there.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy_count <= '0;
    end else if (share_en) begin
      busy_count <= busy_count + 1'b1;
    end else begin
      busy_count <= '0;
    end
  end

  assign busy_tick = share_en & (&busy_count);

  always_comb begin
    logic seen;
    seen = 1'b0;
    for (int i = 0; i < DEPTH; i++) begin
      stale[i] = valid[i] & age[i][1] & !drained[i];
      expire[i] = stale[i] & !seen;
      seen = seen | stale[i];
    end
  end

  assign any_expire = |expire;

  // Age the stored replies, and clear every age in a word without write-back
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      age <= '0;
    end else begin
      for (int i = 0; i < DEPTH; i++) begin
        if (!share_en || alloc[i]) begin
          age[i] <= 2'd0;
        end else if (busy_tick && valid[i] && !age[i][1]) begin
          age[i] <= age[i] + 2'd1;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      valid <= (valid & ~drained & ~expire) | alloc;
    end
  end

  // Count credits from request to port B write or drop
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      outstanding <= '0;
    end else begin
      outstanding <= outstanding + COUNT_WIDTH'(credit_take) - COUNT_WIDTH'(drain) - COUNT_WIDTH'(any_expire);
    end
  end

  assign credit_ok = !outstanding[COUNT_WIDTH-1];

endmodule
