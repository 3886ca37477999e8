// J2 trace-reply buffer

module tpoh_trace_reply (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,
  input  logic       reply_valid,
  input  logic [8:0] reply_addr,
  input  logic [1:0] reply_index,
  input  logic [7:0] reply_byte,
  input  logic       share_en,
  input  logic [8:0] share_addr,
  input  logic [1:0] share_index,
  output logic       drain,
  output logic [7:0] drain_byte,
  input  logic       credit_take,
  output logic       credit_ok
);

  // A reply waits for the next write-back of its VT, which comes about 336
  // words later in a frame. At one request every 16 cycles that keeps about
  // 22 replies stored, so 32 entries never hold the requests back.
  localparam int DEPTH = 32;
  localparam int COUNT_WIDTH = $clog2(DEPTH) + 1;

  logic [DEPTH-1:0]       valid;
  logic [DEPTH-1:0][1:0]  entry_index;
  logic [DEPTH-1:0][1:0]  age;
  logic [DEPTH-1:0][8:0]  entry_addr;
  logic [DEPTH-1:0][7:0]  entry_byte;
  logic [DEPTH-1:0]       free_first;
  logic [DEPTH-1:0]       alloc;
  logic [DEPTH-1:0]       same_vt;
  logic [DEPTH-1:0]       index_ok;
  logic [DEPTH-1:0]       chosen;
  logic                   leave;
  logic [DEPTH-1:0]       stale;
  logic [DEPTH-1:0]       expire;
  logic                   any_expire;
  logic [10:0]            share_count;
  logic                   share_tick;
  logic [COUNT_WIDTH-1:0] outstanding;
  logic [DEPTH-1:0]       age_high;
  logic                   drained;

  // OR of each entry's flag with those of the entries below it, in log depth
  function automatic logic [DEPTH-1:0] lower_or(input logic [DEPTH-1:0] flags);
    logic [DEPTH-1:0] result;
    result = flags;
    for (int span = 1; span < DEPTH; span = span * 2) begin
      result = result | (result << span);
    end
    return result;
  endfunction

  for (genvar i = 0; i < DEPTH; i++) begin : g_age_high
    assign age_high[i] = age[i][1];
  end

  // Store a reply in the lowest free entry
  assign free_first = ~valid & ~(lower_or(~valid) << 1);

  assign alloc = {DEPTH{reply_valid}} & free_first;

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic       gclk;
    logic [8:0] addr_q;
    logic [7:0] byte_q;
    logic [1:0] index_q;

    tpoh_clock_gate u_gate (
      .clk     (clk),
      .enable  (alloc[i]),
      .scan_en (scan_en),
      .gclk    (gclk)
    );

    always_ff @(posedge gclk) begin
      addr_q <= reply_addr;
      byte_q <= reply_byte;
      index_q <= reply_index;
    end

    assign entry_addr[i] = addr_q;
    assign entry_byte[i] = byte_q;
    assign entry_index[i] = index_q;
  end

  // Take the lowest stored reply of the VT being written back, and write it if the VT still points at its byte
  // A J2 that leaves before its fetch is written moves the index on. The old
  // reply is then taken off with the VT's next write-back and not written, so
  // it never lands over the reply for the new index.
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      same_vt[i] = valid[i] & !age_high[i] & (entry_addr[i] == share_addr);
      index_ok[i] = entry_index[i] == share_index;
    end
  end

  assign chosen = {DEPTH{share_en}} & same_vt & ~(lower_or(same_vt) << 1);
  assign leave = share_en & (|same_vt);
  assign drain = |(chosen & index_ok);

  always_comb begin
    drain_byte = '0;
    for (int i = 0; i < DEPTH; i++) begin
      drain_byte = drain_byte | ({8{chosen[i]}} & entry_byte[i]);
    end
  end

  // Count the lane's write-backs
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      share_count <= '0;
    end else if (share_en) begin
      share_count <= share_count + 1'b1;
    end
  end

  assign share_tick = share_en & (&share_count);

  // Drop a reply that has stayed through two ticks of the count, one a cycle
  // Such a reply has seen 2,048 or more write-backs, none of its VT, so its VT
  // has stopped or its pointer has moved on. Dropping it gives the credit back
  // to the VTs that still run. In a frame a VT's bytes are at most 1,092 words
  // apart, so there no reply is dropped. A stale entry is only dropped, which
  // keeps the drop off the address compare.
  assign stale = valid & age_high;
  assign expire = stale & ~(lower_or(stale) << 1);

  assign any_expire = |stale;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      age <= '0;
    end else begin
      for (int i = 0; i < DEPTH; i++) begin
        if (alloc[i]) begin
          age[i] <= 2'd0;
        end else if (share_tick && valid[i] && !age[i][1]) begin
          age[i] <= age[i] + 2'd1;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      valid <= (valid & ~chosen & ~expire) | alloc;
    end
  end

  // Count credits from request to port B write or drop
  // A reply returns its credit one edge after it leaves, which keeps the address compare off the count.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drained <= 1'b0;
      outstanding <= '0;
    end else begin
      drained <= leave;
      outstanding <= outstanding + COUNT_WIDTH'(credit_take) - COUNT_WIDTH'(drained) - COUNT_WIDTH'(any_expire);
    end
  end

  assign credit_ok = !outstanding[COUNT_WIDTH-1];

endmodule
