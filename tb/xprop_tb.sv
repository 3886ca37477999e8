// Four-state reset testbench

module xprop_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam realtime CORE_PERIOD = 10ns;
  localparam realtime RX_PERIOD = 12.86ns;
  localparam int RESET_CYCLES = 5;
  localparam int SETTLE_CYCLES = 2;
  localparam int INIT_CYCLES = 1024;
  localparam int IDLE_CYCLES = 300;
  localparam realtime TIME_LIMIT = 100us;

  // Tag kinds and link word types
  localparam bit [3:0] TOH = 4'd0;
  localparam bit [3:0] FRAME_START = 4'd1;
  localparam bit [3:0] SPE = 4'd2;
  localparam bit [3:0] J1 = 4'd3;
  localparam bit [3:0] B3 = 4'd4;
  localparam bit [3:0] C2 = 4'd5;
  localparam bit [3:0] G1 = 4'd6;
  localparam bit [3:0] V5 = 4'd10;
  localparam bit [3:0] J2 = 4'd11;
  localparam bit [3:0] K4 = 4'd13;
  localparam bit [3:0] HO_RECORD = 4'h1;
  localparam bit [3:0] VT_RECORD = 4'h2;
  localparam bit [3:0] CFG_WRITE = 4'h3;
  localparam bit [3:0] CFG_READ = 4'h4;

  logic clk_core = 1'b0;
  logic clk_rx = 1'b0;
  logic rst_core_n;
  logic rst_rx_n;
  logic [31:0] pay_in_data;
  logic [63:0] pay_in_tag;
  logic pay_in_valid;
  wire pay_in_ready;
  wire [31:0] pay_out_data;
  wire pay_out_sof;
  wire pay_out_valid;
  logic pay_out_ready;
  logic [31:0] rx_data;
  logic rx_valid;
  wire rx_ready;
  wire [31:0] ret_data;
  wire ret_valid;
  logic ret_ready;
  logic scan_en;
  logic scan_mode;
  logic [7:0] scan_in;
  wire [7:0] scan_out;

  tpoh dut (
    .clk_core(clk_core),
    .clk_rx(clk_rx),
    .rst_core_n(rst_core_n),
    .rst_rx_n(rst_rx_n),
    .pay_in_data(pay_in_data),
    .pay_in_tag(pay_in_tag),
    .pay_in_valid(pay_in_valid),
    .pay_in_ready(pay_in_ready),
    .pay_out_data(pay_out_data),
    .pay_out_sof(pay_out_sof),
    .pay_out_valid(pay_out_valid),
    .pay_out_ready(pay_out_ready),
    .rx_data(rx_data),
    .rx_valid(rx_valid),
    .rx_ready(rx_ready),
    .ret_data(ret_data),
    .ret_valid(ret_valid),
    .ret_ready(ret_ready),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  int errors;
  int core_checks;
  int rx_checks;
  int words_sent;
  int words_out;
  int answers;
  bit core_checking;
  bit rx_checking;
  int unknown_count [string];

  // Run both clocks from the start
  initial begin
    #(CORE_PERIOD / 3);
    forever #(CORE_PERIOD / 2) clk_core = ~clk_core;
  end

  initial begin
    #(RX_PERIOD / 5);
    forever #(RX_PERIOD / 2) clk_rx = ~clk_rx;
  end

  // Report an unknown control output
  function automatic void unknown(string port, string edge_name);
    errors++;
    if (!unknown_count.exists(port)) begin
      unknown_count[port] = 0;
      $error("xcheck: %s first unknown at a %s edge, %0t", port, edge_name, $realtime);
    end
    unknown_count[port]++;
  endfunction

  // Check the clk_core outputs
  always @(clk_core) begin
    if (core_checking) begin
      core_checks++;
      if ($isunknown(pay_in_ready)) unknown("pay_in_ready", "clk_core");
      if ($isunknown(pay_out_valid)) unknown("pay_out_valid", "clk_core");
      if ($isunknown(pay_out_sof)) unknown("pay_out_sof", "clk_core");
      if ($isunknown(scan_out[6:0])) unknown("scan_out[6:0]", "clk_core");
    end
  end

  // Check the clk_rx outputs
  always @(clk_rx) begin
    if (rx_checking) begin
      rx_checks++;
      if ($isunknown(rx_ready)) unknown("rx_ready", "clk_rx");
      if ($isunknown(ret_valid)) unknown("ret_valid", "clk_rx");
      if ($isunknown(scan_out[7])) unknown("scan_out[7]", "clk_rx");
    end
  end

  // Count what leaves the block
  always @(posedge clk_core) begin
    if (pay_out_valid === 1'b1 && pay_out_ready === 1'b1) begin
      words_out++;
    end
  end

  always @(posedge clk_rx) begin
    if (ret_valid === 1'b1 && ret_ready === 1'b1) begin
      answers++;
      $display("xcheck: answer %h on the return link", ret_data);
    end
  end

  // Start the checks two edges after each reset is released
  initial begin
    wait (rst_core_n === 1'b1);
    repeat (SETTLE_CYCLES) @(posedge clk_core);
    core_checking = 1'b1;
    $display("xcheck: clk_core outputs checked from %0t", $realtime);
  end

  initial begin
    wait (rst_rx_n === 1'b1);
    repeat (SETTLE_CYCLES) @(posedge clk_rx);
    rx_checking = 1'b1;
    $display("xcheck: clk_rx outputs checked from %0t", $realtime);
  end

  // Pack a tag
  function automatic logic [15:0] tag(bit [3:0] kind, bit first, int slot, int vt);
    return {kind, first, 6'(slot), 5'(vt)};
  endfunction

  // Offer one payload word
  // Data and tags are driven unknown between words, so an unqualified data path shows up as an
  // unknown control output.
  task automatic send_word(bit [3:0] kind, bit first = 1'b0, int vt = 0);
    pay_in_valid <= 1'b1;
    for (int lane = 0; lane < 4; lane++) begin
      pay_in_tag[16*lane +: 16] <= tag(kind, first, 4 * (words_sent % 12) + lane, vt);
      pay_in_data[8*lane +: 8] <= 8'($urandom);
    end
    do @(posedge clk_core); while (pay_in_ready !== 1'b1);
    pay_in_valid <= 1'b0;
    pay_in_data <= 'x;
    pay_in_tag <= 'x;
    words_sent++;
  endtask

  // Offer one link word
  task automatic send_link(logic [31:0] word);
    rx_valid <= 1'b1;
    rx_data <= word;
    do @(posedge clk_rx); while (rx_ready !== 1'b1);
    rx_valid <= 1'b0;
    rx_data <= 'x;
  endtask

  // Toggle the ready inputs at random
  initial begin
    wait (core_checking);
    forever begin
      @(posedge clk_core);
      pay_out_ready <= ($urandom_range(7, 0) != 0);
    end
  end

  initial begin
    wait (rx_checking);
    forever begin
      @(posedge clk_rx);
      ret_ready <= ($urandom_range(3, 0) != 0);
    end
  end

  // Print the unknown outputs by port
  function automatic void summary();
    foreach (unknown_count[port]) begin
      $display("xcheck: %s unknown at %0d edges", port, unknown_count[port]);
    end
  endfunction

  // Stop a run whose handshakes never complete
  initial begin
    #(TIME_LIMIT);
    summary();
    $fatal(1, "xcheck: FAIL, no end after %0t, a transfer was never taken", $realtime);
  end

  // Run reset, sweep, idle and traffic
  initial begin
    $timeformat(-9, 1, " ns", 0);

    // Leave every input unknown for a few cycles
    repeat (3) @(posedge clk_rx);
    $display("xcheck: inputs unknown until %0t", $realtime);

    // Assert both resets for their minimum length
    @(negedge clk_rx);
    rst_core_n = 1'b0;
    rst_rx_n = 1'b0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;
    pay_in_valid = 1'b0;
    rx_valid = 1'b0;
    pay_out_ready = 1'b1;
    ret_ready = 1'b1;
    $display("xcheck: both resets asserted at %0t for %0d clk_rx cycles", $realtime, RESET_CYCLES);
    #(RESET_CYCLES * RX_PERIOD);
    rst_core_n = 1'b1;
    rst_rx_n = 1'b1;
    $display("xcheck: both resets released at %0t", $realtime);

    // Wait out the initialization sweep
    repeat (INIT_CYCLES + 16) @(posedge clk_core);
    $display("xcheck: sweep over at %0t, pay_in_ready %b, rx_ready %b", $realtime, pay_in_ready, rx_ready);

    // Stay idle
    repeat (IDLE_CYCLES) @(posedge clk_core);
    $display("xcheck: %0d idle cycles over at %0t", IDLE_CYCLES, $realtime);

    // Send a few payload words and link words
    fork
      begin
        send_word(FRAME_START);
        repeat (3) send_word(TOH);
        send_word(J1, 1'b1);
        send_word(C2);
        send_word(G1);
        repeat (4) send_word(SPE);
        send_word(V5);
        repeat (6) send_word(SPE);
        send_word(J2);
        repeat (6) send_word(SPE);
        send_word(K4);
        repeat (16) send_word(SPE);
        send_word(B3);
        $display("xcheck: %0d payload words sent", words_sent);
      end
      begin
        send_link({HO_RECORD, 6'd0, 8'd3, 3'd2, 11'd0});
        send_link({VT_RECORD, 6'd1, 5'd0, 4'd1, 1'b1, 3'd5, 9'd0});
        send_link({CFG_WRITE, 4'd0, 6'd4, 5'd0, 3'd0, 10'd0});
        send_link(32'h0000_2021);
        send_link({CFG_READ, 4'd0, 6'd4, 5'd0, 3'd0, 1'b0, 9'd0});
        send_link({CFG_READ, 4'd15, 6'd0, 5'd0, 3'd0, 1'b0, 9'd0});
        $display("xcheck: 6 link words sent");
      end
    join

    // Let the words and answers drain
    repeat (IDLE_CYCLES) @(posedge clk_core);

    if (core_checks == 0 || rx_checks == 0) begin
      $error("xcheck: no output was checked");
      errors++;
    end
    $display("xcheck: %0d clk_core and %0d clk_rx edges checked, %0d words out, %0d answers",
             core_checks, rx_checks, words_out, answers);
    if (words_out != words_sent || answers != 2) begin
      $error("xcheck: expected %0d words and 2 answers to leave", words_sent);
      errors++;
    end
    summary();
    if (errors == 0) begin
      $display("xcheck: PASS, no unknown control output after reset");
    end else begin
      $display("xcheck: FAIL, %0d unknown control outputs or missing transfers", errors);
    end
    $finish;
  end

endmodule
