// Scan shift testbench

module scan_shift_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int CHAINS = 8;
  localparam int CORE_CHAINS = 7;
  localparam int MARGIN = 64;
  localparam int MAX_BITS = 8192;
  localparam int PROBE_BITS = 256;
  localparam realtime PERIOD = 40ns;
  localparam realtime RX_OFFSET = 13ns;

  logic clk_core = 1'b0;
  logic clk_rx = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  wire        pay_in_ready;
  wire [31:0] pay_out_data;
  wire        pay_out_sof;
  wire        pay_out_valid;
  wire        rx_ready;
  wire [31:0] ret_data;
  wire        ret_valid;

  tpoh dut (
    .clk_core(clk_core),
    .clk_rx(clk_rx),
    .rst_core_n(1'b1),
    .rst_rx_n(1'b1),
    .pay_in_data(32'h0),
    .pay_in_tag(64'h0),
    .pay_in_valid(1'b0),
    .pay_in_ready(pay_in_ready),
    .pay_out_data(pay_out_data),
    .pay_out_sof(pay_out_sof),
    .pay_out_valid(pay_out_valid),
    .pay_out_ready(1'b1),
    .rx_data(32'h0),
    .rx_valid(1'b0),
    .rx_ready(rx_ready),
    .ret_data(ret_data),
    .ret_valid(ret_valid),
    .ret_ready(1'b1),
    .scan_en(1'b1),
    .scan_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  int chain_length [CHAINS];
  int pattern_bits [CHAINS];
  int shift_cycles;
  logic sent [CHAINS][MAX_BITS];
  logic seen [CHAINS][MAX_BITS];
  bit core_done;
  bit rx_done;

  // Read the chain lengths
  initial begin
    int longest;

    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("chain%0d=%%d", chain), chain_length[chain]) || chain_length[chain] < 1) begin
        $fatal(1, "scan shift: no length given for chain %0d (+chain%0d=N)", chain, chain);
      end
      pattern_bits[chain] = chain_length[chain] + MARGIN;
      if (chain_length[chain] > longest) begin
        longest = chain_length[chain];
      end
    end
    shift_cycles = 2 * longest + MARGIN + 4;
    if (shift_cycles > MAX_BITS) begin
      $fatal(1, "scan shift: chains of %0d flops do not fit the bench", longest);
    end

    // Build a walking one, a walking zero and a random block for each chain
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int bit_index = 0; bit_index < MAX_BITS; bit_index++) begin
        if (bit_index >= pattern_bits[chain]) begin
          sent[chain][bit_index] = 1'b0;
        end else if (bit_index < 32) begin
          sent[chain][bit_index] = (bit_index == 16 + chain);
        end else if (bit_index < 64) begin
          sent[chain][bit_index] = (bit_index != 48 + chain);
        end else begin
          sent[chain][bit_index] = $urandom_range(1, 0);
        end
        seen[chain][bit_index] = 1'bx;
      end
    end
    $timeformat(-9, 1, " ns", 0);
    $display("scan shift: %0d cycles of %0t in each domain, margin %0d bits", shift_cycles, PERIOD, MARGIN);
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan shift: chain %0d on %s, %0d flops expected", chain,
               chain < CORE_CHAINS ? "clk_core" : "clk_rx", chain_length[chain]);
    end
  end

  // Run both clocks at the shift period
  // clk_rx is offset so that the two domains never share an edge.
  initial begin
    #(PERIOD / 2);
    forever #(PERIOD / 2) clk_core = ~clk_core;
  end

  initial begin
    #(PERIOD / 2 + RX_OFFSET);
    forever #(PERIOD / 2) clk_rx = ~clk_rx;
  end

  // Shift the core chains
  // Each falling edge samples scan_out and then sets the next scan_in bit.
  initial begin
    @(negedge clk_core);
    for (int cycle = 0; cycle < shift_cycles; cycle++) begin
      @(negedge clk_core);
      for (int chain = 0; chain < CORE_CHAINS; chain++) begin
        seen[chain][cycle] = scan_out[chain];
        scan_in[chain] = sent[chain][cycle];
      end
      if (cycle % 1000 == 0) begin
        $display("scan shift: clk_core cycle %0d of %0d", cycle, shift_cycles);
      end
    end
    core_done = 1'b1;
  end

  // Shift the clk_rx chain
  initial begin
    @(negedge clk_rx);
    for (int cycle = 0; cycle < shift_cycles; cycle++) begin
      @(negedge clk_rx);
      for (int chain = CORE_CHAINS; chain < CHAINS; chain++) begin
        seen[chain][cycle] = scan_out[chain];
        scan_in[chain] = sent[chain][cycle];
      end
      if (cycle % 1000 == 0) begin
        $display("scan shift: clk_rx cycle %0d of %0d", cycle, shift_cycles);
      end
    end
    rx_done = 1'b1;
  end

  // Compare a chain's output with a pattern at a given delay
  function automatic int mismatches(int chain, int source, int delay, bit inverted, int limit);
    int count;

    count = 0;
    for (int bit_index = 0; bit_index < limit; bit_index++) begin
      if (bit_index + delay >= shift_cycles) begin
        return count + limit - bit_index;
      end
      if (seen[chain][bit_index + delay] !== (sent[source][bit_index] ^ inverted)) begin
        count++;
      end
    end
    return count;
  endfunction

  // Find which pattern a broken chain carries
  function automatic string diagnose(int chain);
    int unknown;

    for (int source = 0; source < CHAINS; source++) begin
      for (int inverted = 0; inverted < 2; inverted++) begin
        for (int delay = 1; delay < shift_cycles - PROBE_BITS; delay++) begin
          if (mismatches(chain, source, delay, inverted, PROBE_BITS) == 0) begin
            return $sformatf("carries the%s pattern of chain %0d at a length of %0d flops",
                             inverted ? " inverted" : "", source, delay);
          end
        end
      end
    end

    unknown = 0;
    for (int cycle = chain_length[chain]; cycle < shift_cycles; cycle++) begin
      if (seen[chain][cycle] !== 1'b0 && seen[chain][cycle] !== 1'b1) begin
        unknown++;
      end
    end
    if (unknown > 0) begin
      return $sformatf("shows %0d unknown bits at scan_out[%0d] after the chain has filled", unknown, chain);
    end
    return "carries no pattern that was shifted in";
  endfunction

  // Check every chain
  initial begin
    int failed;
    int errors;

    wait (core_done && rx_done);
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      errors = mismatches(chain, chain, chain_length[chain], 1'b0, pattern_bits[chain]);
      if (errors == 0) begin
        $display("scan shift: chain %0d passed, %0d bits through %0d flops", chain, pattern_bits[chain],
                 chain_length[chain]);
      end else begin
        failed++;
        $error("scan shift: chain %0d failed, %0d of %0d bits wrong at a length of %0d, it %s", chain, errors,
               pattern_bits[chain], chain_length[chain], diagnose(chain));
      end
    end
    if (failed == 0) begin
      $display("scan shift: PASS, %0d chains", CHAINS);
    end else begin
      $display("scan shift: FAIL, %0d of %0d chains", failed, CHAINS);
    end
    $finish;
  end

endmodule
