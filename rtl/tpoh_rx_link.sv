// Receive link

module tpoh_rx_link
  import tpoh_pkg::*;
#(
  parameter int MERGE_DEPTH = 16,
  parameter int FIFO_DEPTH_LOG2 = 3,
  parameter int MAX_READS = 8
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     link_rst_n,

  // verilator lint_off UNUSEDSIGNAL
  input  logic [31:0]              rx_data,
  // verilator lint_on UNUSEDSIGNAL
  input  logic                     rx_valid,
  output logic                     rx_ready,

  output logic                     fifo_write,
  input  logic [FIFO_DEPTH_LOG2:0] fifo_used,

  input  logic                     core_ready,
  input  logic [3:0][5:0]          dispatched_gray,
  input  logic [3:0][5:0]          returned_gray,

  input  logic                     answered
);

  function automatic logic [5:0] from_gray(input logic [5:0] gray);
    logic [5:0] value;
    value[5] = gray[5];
    for (int i = 4; i >= 0; i--) begin
      value[i] = value[i + 1] ^ gray[i];
    end
    return value;
  endfunction

  // Bring the core state across
  logic            core_up;
  logic [3:0][5:0] dispatched_seen;
  logic [3:0][5:0] returned_seen;

  tpoh_sync u_core_ready_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(core_ready),
    .q(core_up)
  );

  // Leave the credit counts without reset. They follow the core's counters
  // through a receive reset, and the link stays closed until they have settled.
  tpoh_sync #(.WIDTH(48)) u_credit_sync (
    .clk(clk),
    .rst_n(1'b1),
    .d({dispatched_gray, returned_gray}),
    .q({dispatched_seen, returned_seen})
  );

  // Follow packet boundaries
  logic       accept;
  logic [1:0] words_left;
  logic       at_header;
  logic       drop_rest;
  logic [3:0] word_type;
  logic [1:0] header_words;

  assign accept = rx_valid && rx_ready;
  assign at_header = words_left == 2'd0;
  assign word_type = rx_data[31:28];
  assign header_words = word_type == TYPE_WRITE ? write_data_words(rx_data[27:24]) : 2'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      words_left <= '0;
    end else if (accept) begin
      words_left <= at_header ? header_words : words_left - 1'b1;
    end
  end

  // Drop the rest of a packet that a core reset cut
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drop_rest <= 1'b0;
    end else if (!core_up && !at_header) begin
      drop_rest <= 1'b1;
    end else if (accept && words_left == 2'd1) begin
      drop_rest <= 1'b0;
    end
  end

  assign fifo_write = accept && !drop_rest;

  // Take a merge credit for each VT update
  logic       vt_update;
  logic [1:0] update_lane;

  always_comb begin
    vt_update = 1'b0;
    update_lane = rx_data[19:18];
    if (word_type == TYPE_VT_RECORD) begin
      vt_update = slot_ok(rx_data[27:22]) && vt_ok(rx_data[21:17]);
      update_lane = rx_data[23:22];
    end else if (word_type == TYPE_WRITE && rx_data[27:24] == TARGET_LABEL) begin
      vt_update = slot_ok(rx_data[23:18]) && vt_ok(rx_data[17:13]);
    end
  end

  logic [3:0][5:0] taken;
  logic [3:0]      take_credit;
  logic [3:0]      lane_has_credit;

  // Compare the counts before this cycle's word, so the port only drives a select
  for (genvar l = 0; l < 4; l++) begin : g_lane
    logic [5:0] in_use;

    assign take_credit[l] = fifo_write && at_header && vt_update && update_lane == 2'(l);
    assign in_use = taken[l] - from_gray(returned_seen[l]);
    assign lane_has_credit[l] = take_credit[l] ? in_use < 6'(MERGE_DEPTH - 1) : in_use < 6'(MERGE_DEPTH);
  end

  // Restart from the core's count while the link is closed, which forgets updates lost in a cleared FIFO
  always_ff @(posedge clk) begin
    for (int l = 0; l < 4; l++) begin
      if (!core_up) begin
        taken[l] <= from_gray(dispatched_seen[l]);
      end else if (take_credit[l]) begin
        taken[l] <= taken[l] + 1'b1;
      end
    end
  end

  // Count reads not yet answered
  logic [3:0] reads;
  logic       read_taken;
  logic       reads_ok;

  assign read_taken = fifo_write && at_header && word_type == TYPE_READ;

  always_ff @(posedge clk or negedge link_rst_n) begin
    if (!link_rst_n) begin
      reads <= '0;
    end else if (read_taken && !answered) begin
      reads <= reads + 1'b1;
    end else if (answered && !read_taken) begin
      reads <= reads - 1'b1;
    end
  end

  always_comb begin
    if (read_taken && !answered) begin
      reads_ok = reads < 4'(MAX_READS - 1);
    end else if (answered && !read_taken) begin
      reads_ok = 1'b1;
    end else begin
      reads_ok = reads < 4'(MAX_READS);
    end
  end

  // Open the link for the next cycle
  logic fifo_ok;

  assign fifo_ok = fifo_write
                 ? fifo_used < (FIFO_DEPTH_LOG2 + 1)'((1 << FIFO_DEPTH_LOG2) - 1)
                 : fifo_used < (FIFO_DEPTH_LOG2 + 1)'(1 << FIFO_DEPTH_LOG2);

  always_ff @(posedge clk or negedge link_rst_n) begin
    if (!link_rst_n) begin
      rx_ready <= 1'b0;
    end else begin
      rx_ready <= core_up && fifo_ok && reads_ok && &lane_has_credit;
    end
  end

endmodule
