// Receive link

module tpoh_rx_link
  import tpoh_pkg::*;
#(
  parameter int MERGE_DEPTH = 8,
  parameter int FIFO_DEPTH_LOG2 = 3,
  parameter int MAX_READS = 8
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     link_rst_n,
  input  logic                     scan_en,

  input  logic [31:0]              rx_data,
  input  logic                     rx_valid,
  output logic                     rx_ready,

  output logic                     fifo_write,
  output logic [31:0]              fifo_word,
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

  // Capture the accepted word at the port
  // The word is parsed in the next cycle. Its valid bit is cleared by the
  // receive reset alone, so a word taken just before a core reset still
  // moves the packet count.
  logic accept;
  logic word_valid;
  logic word_clk;

  assign accept = rx_valid && rx_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= accept;
    end
  end

  tpoh_clock_gate u_word_gate (
    .clk(clk),
    .enable(accept),
    .scan_en(scan_en),
    .gclk(word_clk)
  );

  always_ff @(posedge word_clk) begin
    fifo_word <= rx_data;
  end

  // Follow packet boundaries
  logic [1:0] words_left;
  logic [1:0] words_left_next;
  logic       at_header;
  logic       drop_rest;
  logic [3:0] word_type;
  logic [1:0] header_words;

  assign at_header = words_left == 2'd0;
  assign word_type = fifo_word[31:28];
  assign header_words = word_type == TYPE_WRITE ? write_data_words(fifo_word[27:24]) : 2'd0;

  always_comb begin
    words_left_next = words_left;
    if (word_valid) begin
      words_left_next = at_header ? header_words : words_left - 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      words_left <= '0;
    end else begin
      words_left <= words_left_next;
    end
  end

  // Drop the rest of a packet that a core reset cut
  // The link takes words for two or three cycles after a core reset, so the
  // last word of a packet can arrive while the core is down. It must still
  // end the drop, or the next packet would be dropped too.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drop_rest <= 1'b0;
    end else if (word_valid && words_left == 2'd1) begin
      drop_rest <= 1'b0;
    end else if (!core_up && !at_header) begin
      drop_rest <= 1'b1;
    end
  end

  assign fifo_write = word_valid && !drop_rest;

  // Take a merge credit for each VT update
  logic       vt_update;
  logic [1:0] update_lane;

  always_comb begin
    vt_update = 1'b0;
    update_lane = fifo_word[19:18];
    if (word_type == TYPE_VT_RECORD) begin
      vt_update = slot_ok(fifo_word[27:22]) && vt_ok(fifo_word[21:17]);
      update_lane = fifo_word[23:22];
    end else if (word_type == TYPE_WRITE && fifo_word[27:24] == TARGET_LABEL) begin
      vt_update = slot_ok(fifo_word[23:18]) && vt_ok(fifo_word[17:13]);
    end
  end

  logic [3:0][5:0] taken;
  logic [3:0]      take_credit;
  logic [3:0]      credit_for_one;
  logic [3:0]      credit_for_two;

  // Count the credits in use after this edge
  for (genvar l = 0; l < 4; l++) begin : g_lane
    logic [5:0] in_use;

    assign take_credit[l] = fifo_write && at_header && vt_update && update_lane == 2'(l);
    assign in_use = taken[l] + 6'(take_credit[l]) - from_gray(returned_seen[l]);
    assign credit_for_one[l] = in_use < 6'(MERGE_DEPTH);
    assign credit_for_two[l] = in_use < 6'(MERGE_DEPTH - 1);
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
  logic [3:0] reads_next;
  logic       read_taken;

  assign read_taken = fifo_write && at_header && word_type == TYPE_READ;
  assign reads_next = reads + 4'(read_taken) - 4'(answered);

  always_ff @(posedge clk or negedge link_rst_n) begin
    if (!link_rst_n) begin
      reads <= '0;
    end else begin
      reads <= reads_next;
    end
  end

  // Count the FIFO places in use after this edge
  logic [FIFO_DEPTH_LOG2+1:0] fifo_next;

  assign fifo_next = (FIFO_DEPTH_LOG2 + 2)'(fifo_used) + (FIFO_DEPTH_LOG2 + 2)'(fifo_write);

  // Open the link for the next cycle
  // A word taken at this edge is parsed only in the next cycle, so it is
  // counted as a read and a FIFO word. Its credits come from its type and
  // lane bits at the port: a VT record header needs two free in its own lane,
  // since the word after it may take one there too, and one in every other
  // lane. A label header needs one, so that its data word never waits for a
  // credit.
  logic       port_vt_record;
  logic [1:0] port_lane;
  logic       room_for_one;
  logic       room_for_two;

  assign port_vt_record = words_left_next == 2'd0 && rx_data[31:28] == TYPE_VT_RECORD;
  assign port_lane = rx_data[23:22];

  assign room_for_one = core_up
                     && fifo_next < (FIFO_DEPTH_LOG2 + 2)'(1 << FIFO_DEPTH_LOG2)
                     && reads_next < 4'(MAX_READS)
                     && &credit_for_one;
  assign room_for_two = core_up
                     && fifo_next < (FIFO_DEPTH_LOG2 + 2)'((1 << FIFO_DEPTH_LOG2) - 1)
                     && reads_next < 4'(MAX_READS - 1)
                     && (port_vt_record ? credit_for_two[port_lane] && &credit_for_one : &credit_for_one);

  always_ff @(posedge clk or negedge link_rst_n) begin
    if (!link_rst_n) begin
      rx_ready <= 1'b0;
    end else begin
      rx_ready <= accept ? room_for_two : room_for_one;
    end
  end

endmodule
