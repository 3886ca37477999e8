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
  logic [DEPTH-1:0]       first;
  logic [DEPTH-1:0]       free_first;
  logic [DEPTH-1:0]       match;
  logic [DEPTH-1:0]       alloc;
  logic [DEPTH-1:0]       write;
  logic                   any_valid;
  logic                   any_free;
  logic                   merged;
  logic [11:0]            queue_mask;
  logic [11:0]            queue_data;
  logic                   held_hit;

  // Find the lowest queued entry and the lowest free one
  always_comb begin
    any_valid = 1'b0;
    for (int i = 0; i < DEPTH; i++) begin
      first[i] = valid[i] & !any_valid;
      any_valid = any_valid | valid[i];
    end
  end

  always_comb begin
    any_free = 1'b0;
    for (int i = 0; i < DEPTH; i++) begin
      free_first[i] = !valid[i] & !any_free;
      any_free = any_free | !valid[i];
    end
  end

  // Select the drain candidate
  always_comb begin
    drain_addr = '0;
    drain_mask = '0;
    drain_data = '0;
    for (int i = 0; i < DEPTH; i++) begin
      drain_addr = drain_addr | ({9{first[i]}} & entry_addr[i]);
      drain_mask = drain_mask | ({12{first[i]}} & entry_mask[i]);
      drain_data = drain_data | ({12{first[i]}} & entry_data[i]);
    end
  end

  // Hold the drain back for a port A read or a merge into it
  assign drain = port_free & any_valid & !(read_en & (read_addr == drain_addr)) & !(upd_valid & (upd_addr == drain_addr));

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
      valid <= (valid & ~({DEPTH{drain}} & first)) | alloc;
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
