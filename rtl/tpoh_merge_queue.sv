// Lane merge queue

module tpoh_merge_queue #(
  parameter int DEPTH = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        upd_valid,
  input  logic [8:0]  upd_addr,
  input  logic [11:0] upd_mask,
  input  logic [11:0] upd_data,
  input  logic [8:0]  look_addr,
  input  logic        held_en,
  input  logic [8:0]  held_addr,
  input  logic [11:0] held_mask,
  input  logic [11:0] held_data,
  output logic [11:0] fwd_mask,
  output logic [11:0] fwd_data,
  input  logic        port_free,
  input  logic        share_en,
  input  logic [8:0]  share_addr,
  input  logic        read_en,
  input  logic [8:0]  read_addr,
  output logic        drain,
  output logic [8:0]  drain_addr,
  output logic [11:0] drain_mask,
  output logic [11:0] drain_data,
  output logic [1:0]  credit_ret
);

  logic [DEPTH-1:0]       valid;
  logic [DEPTH-1:0][8:0]  entry_addr;
  logic [DEPTH-1:0][11:0] entry_mask;
  logic [DEPTH-1:0][11:0] entry_data;
  logic [DEPTH-1:0]       free_first;
  logic [DEPTH-1:0]       match;
  logic [DEPTH-1:0]       alloc;
  logic [DEPTH-1:0]       write;
  logic [DEPTH-1:0]       offer;
  logic [DEPTH-1:0]       after_last;
  logic [DEPTH-1:0]       preferred;
  logic [DEPTH-1:0]       candidates;
  logic [DEPTH-1:0]       chosen;
  logic [DEPTH-1:0]       chosen_below;
  logic                   any_free;
  logic                   merged;
  logic                   merge_drained;
  logic [11:0]            chosen_mask;
  logic [11:0]            chosen_data;
  logic [11:0]            queue_mask;
  logic [11:0]            queue_data;
  logic                   held_hit;

  // Find the lowest free entry
  always_comb begin
    any_free = 1'b0;
    for (int i = 0; i < DEPTH; i++) begin
      free_first[i] = !valid[i] & !any_free;
      any_free = any_free | !valid[i];
    end
  end

  // Offer the entry of the VT written back, else any entry that port A does not read
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      offer[i] = valid[i] & (share_en ? (entry_addr[i] == share_addr) : !(read_en & (entry_addr[i] == read_addr)));
    end
  end

  // Pick round robin, from the entry after the last one drained
  assign preferred = offer & after_last;
  assign candidates = |preferred ? preferred : offer;

  always_comb begin
    logic seen;
    seen = 1'b0;
    for (int i = 0; i < DEPTH; i++) begin
      chosen[i] = candidates[i] & !seen;
      chosen_below[i] = seen;
      seen = seen | candidates[i];
    end
  end

  // Move the turn only in free words, so that an entry leaving with its VT's write-back does not
  // skip the entries between
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      after_last <= '1;
    end else if (drain && !share_en) begin
      after_last <= chosen_below;
    end
  end

  // Select the drain candidate
  always_comb begin
    drain_addr = '0;
    chosen_mask = '0;
    chosen_data = '0;
    for (int i = 0; i < DEPTH; i++) begin
      drain_addr = drain_addr | ({9{chosen[i]}} & entry_addr[i]);
      chosen_mask = chosen_mask | ({12{chosen[i]}} & entry_mask[i]);
      chosen_data = chosen_data | ({12{chosen[i]}} & entry_data[i]);
    end
  end

  // Write an update that merges into the drained entry on the same edge along with it
  // Holding the entry back for the merge instead could cost it its turn on every merge.
  assign merge_drained = upd_valid & |(match & chosen);
  assign drain_mask = chosen_mask | ({12{merge_drained}} & upd_mask);
  assign drain_data = merge_drained ? ((upd_data & upd_mask) | (chosen_data & ~upd_mask)) : chosen_data;

  assign drain = |offer & (share_en | port_free);

  // Merge into a queued entry or take a free one
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      match[i] = valid[i] & (entry_addr[i] == upd_addr);
    end
  end

  assign merged = upd_valid & (|match);
  assign alloc = {DEPTH{upd_valid & !(|match)}} & free_first;
  assign write = alloc | ({DEPTH{upd_valid}} & match);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      valid <= (valid & ~({DEPTH{drain}} & chosen)) | alloc;
    end
  end

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic        gclk;
    logic [8:0]  addr_q;
    logic [11:0] mask_q;
    logic [11:0] data_q;

    tpoh_clock_gate u_gate (
      .clk     (clk),
      .enable  (write[i]),
      .scan_en (scan_en),
      .gclk    (gclk)
    );

    always_ff @(posedge gclk) begin
      addr_q <= upd_addr;
      mask_q <= alloc[i] ? upd_mask : (mask_q | upd_mask);
      data_q <= (upd_data & upd_mask) | (data_q & ~upd_mask);
    end

    assign entry_addr[i] = addr_q;
    assign entry_mask[i] = mask_q;
    assign entry_data[i] = data_q;
  end

  // Return credits for drained and merged updates
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credit_ret <= 2'd0;
    end else begin
      credit_ret <= {1'b0, drain} + {1'b0, merged};
    end
  end

  // Compare the R2 read address with the queue and port B
  always_comb begin
    queue_mask = '0;
    queue_data = '0;
    for (int i = 0; i < DEPTH; i++) begin
      if (valid[i] && entry_addr[i] == look_addr) begin
        queue_mask = queue_mask | entry_mask[i];
        queue_data = queue_data | entry_data[i];
      end
    end
  end

  assign held_hit = held_en & (held_addr == look_addr);

  // Register the forwarded fields, the queue entry being the newer
  always_ff @(posedge clk) begin
    fwd_mask <= queue_mask | ({12{held_hit}} & held_mask);
    fwd_data <= (queue_data & queue_mask) | ({12{held_hit}} & held_data & ~queue_mask);
  end

endmodule
