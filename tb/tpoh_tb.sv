// Hatchetfish-TPOH top-level testbench

module tpoh_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import tpoh_model_pkg::*;
  import tpoh_frame_pkg::*;

  localparam real RX_PERIOD = 12.86;
  localparam real RESET_MIN = 51.5;
  localparam int INIT_CYCLES = 1024;
  localparam int RETURN_DEPTH = 8;
  localparam int ANSWER_CYCLES = 8;

  // Clocks and resets
  real core_period = 10.0;
  real rx_phase;
  logic clk_core = 0;
  logic clk_rx = 0;
  logic rst_core_n = 1;
  logic rst_rx_n = 1;

  // Ports
  logic [31:0] pay_in_data = 0;
  logic [63:0] pay_in_tag = 0;
  logic pay_in_valid = 0;
  wire pay_in_ready;
  wire [31:0] pay_out_data;
  wire pay_out_sof;
  wire pay_out_valid;
  logic pay_out_ready = 1;
  logic [31:0] rx_data = 0;
  logic rx_valid = 0;
  wire rx_ready;
  wire [31:0] ret_data;
  wire ret_valid;
  logic ret_ready = 1;
  logic scan_en = 0;
  logic scan_mode = 0;
  logic [7:0] scan_in = 0;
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

  tpoh_model model;
  frame_gen gen;
  string test_name;
  int seed;
  int bench_errors;
  bit checking;

  // ---------------------------------------------------------------
  // Errors

  function automatic void fail(string message);
    bench_errors++;
    if (bench_errors <= 20) $display("ERROR bench %0t: %s", $realtime, message);
  endfunction

  function automatic int error_total();
    return bench_errors + ((model == null) ? 0 : model.errors);
  endfunction

  // ---------------------------------------------------------------
  // Clocks

  initial begin
    int phase_seed;
    void'($value$plusargs("period_ns=%f", core_period));
    if (!$value$plusargs("seed=%d", phase_seed)) phase_seed = 1;
    rx_phase = 0.61 + (phase_seed % 37) * 0.317;
    #(rx_phase);
    fork
      forever #(core_period / 2.0) clk_core = ~clk_core;
      forever #(RX_PERIOD / 2.0) clk_rx = ~clk_rx;
    join_none
  end

  // Payload state
  word_t expected[$];
  longint core_edge;
  longint serial_in;
  real core_release_time = -1.0e9;
  longint last_out_edge;
  bit head_shown;
  longint head_edge;
  bit held_valid;
  logic [31:0] held_data;
  bit held_sof;
  bit ever_stalled;
  int latency_low = 1000;
  int latency_high = -1;
  longint sof_edge = -1;
  int frame_cycles = -1;
  bit frame_stalled;
  int in_ready_stuck;
  longint words_out;
  real last_in_time;
  real last_out_time;

  // ---------------------------------------------------------------
  // Payload driver

  bit gen_on;
  longint gen_words_left;
  int gen_idle_percent;
  bit offer_taken;

  always @(negedge clk_core) begin
    logic [31:0] data;
    logic [63:0] tags;
    if (!(pay_in_valid && !offer_taken)) begin
      offer_taken = 0;
      if (gen_on && (gen_words_left > 0 || gen.extra_data.size() > 0) && $urandom_range(99) >= gen_idle_percent) begin
        if (gen.extra_data.size() == 0) gen_words_left--;
        gen.next(data, tags);
        pay_in_data = data;
        pay_in_tag = tags;
        pay_in_valid = 1;
      end else begin
        pay_in_valid = 0;
        pay_in_data = $urandom;
        pay_in_tag = {$urandom, $urandom};
      end
    end
  end

  // ---------------------------------------------------------------
  // Output back-pressure

  int stall_percent;
  int stall_shortest = 1;
  int stall_longest = 8;
  int stall_left;
  longint stall_serial = -1;
  int stall_length;

  always @(negedge clk_core) begin
    if (stall_left == 0 && stall_serial >= 0 && pay_out_valid === 1'b1 && expected.size() > 0 &&
        expected[0].serial == stall_serial) begin
      stall_left = stall_length;
      stall_serial = -1;
    end
    if (stall_left == 0 && stall_percent > 0 && $urandom_range(99) < stall_percent)
      stall_left = $urandom_range(stall_longest, stall_shortest);
    if (stall_left > 0) begin
      pay_out_ready = 0;
      stall_left--;
    end else begin
      pay_out_ready = 1;
    end
  end

  // ---------------------------------------------------------------
  // Payload monitor

  always @(posedge clk_core) begin
    word_t word;
    longint latency;
    longint due;
    core_edge++;

    if (checking) begin
      // Check reset and sweep
      if (!rst_core_n) begin
        if (pay_in_ready !== 1'b0) fail("pay_in_ready high during core reset");
        if (pay_out_valid !== 1'b0) fail("pay_out_valid high during core reset");
        expected.delete();
        head_shown = 0;
        held_valid = 0;
        sof_edge = -1;
      end else if ($realtime < core_release_time + INIT_CYCLES * core_period) begin
        if (pay_in_ready !== 1'b0) fail("pay_in_ready high during the initialization sweep");
      end

      // Take input words
      if (rst_core_n && pay_in_valid && pay_in_ready === 1'b1) begin
        word.data = pay_in_data;
        word.tag = pay_in_tag;
        word.edge_in = core_edge;
        word.t_in = $realtime;
        word.serial = serial_in++;
        last_in_time = $realtime;
        model.note_input(word);
        word.idle_ns = model.idle_ns;
        expected.push_back(word);
        offer_taken = 1;
      end

      // Check that pay_in_ready stays high without a stall, and comes back once the FIFO drains
      if (rst_core_n && $realtime > core_release_time + (INIT_CYCLES + 100) * core_period) begin
        if (!pay_out_ready) ever_stalled = 1;
        if (pay_in_ready !== 1'b1 && !ever_stalled) fail("pay_in_ready low with pay_out_ready always high");
        if (pay_in_ready !== 1'b1 && pay_out_ready) in_ready_stuck++;
        else in_ready_stuck = 0;
        if (in_ready_stuck == 100) fail("pay_in_ready low for 100 cycles with pay_out_ready high");
      end

      // Check output words held while not ready
      if (rst_core_n && held_valid) begin
        if (pay_out_valid !== 1'b1 || pay_out_data !== held_data || pay_out_sof !== held_sof)
          fail("pay_out word changed while pay_out_ready was low");
      end
      held_valid = 0;

      // Check output words
      if (rst_core_n && pay_out_valid === 1'b1) begin
        if (expected.size() == 0) begin
          fail("pay_out_valid with no word in flight");
        end else begin
          if (!head_shown) begin
            head_shown = 1;
            head_edge = core_edge - 1;
            due = expected[0].edge_in + 7;
            if (last_out_edge > due) due = last_out_edge;
            if (head_edge != due)
              fail($sformatf("word %0d shown %0d cycles after it was taken, expected %0d", expected[0].serial,
                             head_edge - expected[0].edge_in, due - expected[0].edge_in));
            if (last_out_edge <= expected[0].edge_in + 7) begin
              latency = head_edge - expected[0].edge_in;
              if (latency < latency_low) latency_low = int'(latency);
              if (latency > latency_high) latency_high = int'(latency);
            end
          end
          if (pay_out_ready) begin
            word = expected.pop_front();
            model.check_word(word, pay_out_data, pay_out_sof, $realtime);
            words_out++;
            last_out_time = $realtime;
            last_out_edge = core_edge;
            head_shown = 0;
            if (pay_out_sof) begin
              if (sof_edge >= 0 && frame_cycles < 0 && !frame_stalled) frame_cycles = int'(core_edge - sof_edge);
              sof_edge = core_edge;
              frame_stalled = 0;
            end
          end else begin
            held_valid = 1;
            held_data = pay_out_data;
            held_sof = pay_out_sof;
            frame_stalled = 1;
          end
        end
      end
    end
  end

  // ---------------------------------------------------------------
  // Receive link driver

  typedef struct {
    logic [31:0] data;
    bit continues;
  } link_word_t;

  link_word_t rx_queue[$];
  int rx_idle_percent;
  bit rx_taken;
  int ret_stall_percent;
  bit ret_hold;

  always @(negedge clk_rx) begin
    if (!(rx_valid && !rx_taken)) begin
      rx_taken = 0;
      if (rx_queue.size() > 0 && $urandom_range(99) >= rx_idle_percent) begin
        rx_data = rx_queue[0].data;
        rx_valid = 1;
      end else begin
        rx_data = $urandom;
        rx_valid = 0;
      end
    end
    ret_ready = !ret_hold && !(ret_stall_percent > 0 && $urandom_range(99) < ret_stall_percent);
  end

  // ---------------------------------------------------------------
  // Receive and return link monitor

  longint rx_edge;
  int reads_open;
  bit rx_ready_strict;
  longint rx_accept_edge[$];
  real last_rx_accept_time;
  bit ret_held;
  logic [31:0] ret_held_data;
  int rx_ready_low_count;
  longint ret_edge;

  always @(posedge clk_rx) begin
    rx_edge++;
    if (checking) begin
      // Check reset and sweep
      if (!rst_rx_n || !rst_core_n) begin
        if (rx_ready !== 1'b0) fail("rx_ready high during a reset");
        if (ret_valid !== 1'b0) fail("ret_valid high during a reset");
        ret_held = 0;
      end else if ($realtime < core_release_time + INIT_CYCLES * core_period) begin
        if (rx_ready !== 1'b0) fail("rx_ready high during the initialization sweep");
      end

      // Take link words
      if (rst_rx_n && rst_core_n && rx_valid && rx_ready === 1'b1) begin
        if (reads_open >= RETURN_DEPTH) fail("word taken while 8 reads were unanswered");
        if (rx_data[31:28] == 4'(TYPE_READ) && !rx_queue[0].continues) reads_open++;
        model.rx_word(rx_data, $realtime);
        rx_accept_edge.push_back(rx_edge);
        last_rx_accept_time = $realtime;
        void'(rx_queue.pop_front());
        rx_taken = 1;
      end

      // Check that rx_ready is high where it must be
      if (rx_ready_strict && rst_rx_n && rst_core_n && rx_ready !== 1'b1 && reads_open < RETURN_DEPTH) begin
        rx_ready_low_count++;
        if (rx_ready_low_count <= 3) fail("rx_ready low with a free merge credit in every lane");
      end

      // Check answers held while not ready
      if (ret_held && rst_rx_n && rst_core_n) begin
        if (ret_valid !== 1'b1 || ret_data !== ret_held_data) fail("ret word changed while ret_ready was low");
      end
      ret_held = 0;

      // Check answers
      if (rst_rx_n && rst_core_n && ret_valid === 1'b1) begin
        if (ret_ready) begin
          model.ret_word(ret_data);
          ret_edge = rx_edge;
          if (reads_open > 0) reads_open--;
        end else begin
          ret_held = 1;
          ret_held_data = ret_data;
        end
      end
    end
  end

  // ---------------------------------------------------------------
  // Link requests

  task automatic send(logic [31:0] data, bit continues = 0);
    link_word_t entry;
    entry.data = data;
    entry.continues = continues;
    rx_queue.push_back(entry);
  endtask

  task automatic write_config(int target, int slot, int vt, int word, logic [31:0] first = 0,
                              logic [31:0] second = 0);
    int words;
    words = data_words(target);
    send(write_header(target, slot, vt, word));
    if (words > 0) send(first, 1);
    if (words > 1) send(second, 1);
  endtask

  task automatic write_trace(bit j2, int slot, int vt, int word, logic [63:0] value);
    write_config(j2 ? TARGET_J2 : TARGET_J1, slot, vt, word, value[63:32], value[31:0]);
  endtask

  task automatic read_config(int target, int slot, int vt, int word, bit half);
    send(read_request(target, slot, vt, word, half));
  endtask

  // Wait until the link has sent everything and every read is answered
  task automatic drain_link(real limit_ns = 200000.0);
    real start;
    start = $realtime;
    while ((rx_queue.size() > 0 || model.reads_waiting() > 0) && $realtime - start < limit_ns) @(posedge clk_rx);
    if (rx_queue.size() > 0 || model.reads_waiting() > 0)
      fail($sformatf("link not drained: %0d words to send, %0d reads waiting", rx_queue.size(), model.reads_waiting()));
  endtask

  // Let a configuration write reach every byte that follows
  task automatic settle();
    drain_link();
    #(CONFIG_SETTLE_NS + TRACE_WRITE_NS);
  endtask

  task automatic read_identity();
    read_config(TARGET_IDENTITY, 0, 0, 0, 0);
    drain_link();
    $display("identity: MERGE_DEPTH %0d", model.merge_depth);
    if (model.merge_depth < 0) fail("identity read gave no MERGE_DEPTH");
  endtask

  // Time one read on an otherwise idle link, from the edge that takes it to the edge that takes its answer
  int answer_wait_low[2] = '{1000, 1000};
  int answer_wait_high[2] = '{-1, -1};

  task automatic timed_read(int target, int slot, int vt, int word, bit half, bit memory);
    int answers_before;
    int wait_cycles;
    real start;
    drain_link();
    repeat ($urandom_range(12, 4)) @(posedge clk_core);
    rx_accept_edge.delete();
    answers_before = model.count_answers;
    read_config(target, slot, vt, word, half);
    start = $realtime;
    while (model.count_answers == answers_before && $realtime - start < 5000.0) @(posedge clk_rx);
    if (model.count_answers == answers_before) begin
      fail($sformatf("read %08h not answered", read_request(target, slot, vt, word, half)));
      return;
    end
    wait_cycles = int'(ret_edge - rx_accept_edge[0]);
    if (!memory && wait_cycles > ANSWER_CYCLES)
      fail($sformatf("read %08h answered after %0d rx cycles, bound %0d", read_request(target, slot, vt, word, half),
                     wait_cycles, ANSWER_CYCLES));
    if (wait_cycles < answer_wait_low[memory]) answer_wait_low[memory] = wait_cycles;
    if (wait_cycles > answer_wait_high[memory]) answer_wait_high[memory] = wait_cycles;
  endtask

  // ---------------------------------------------------------------
  // Payload control

  task automatic run_words(longint count);
    gen_words_left += count;
    gen_on = 1;
  endtask

  task automatic wait_words(real limit_ns = 10000000.0);
    real start;
    start = $realtime;
    while ((gen_words_left > 0 || gen.extra_data.size() > 0 || expected.size() > 0 || pay_in_valid) &&
           $realtime - start < limit_ns)
      @(posedge clk_core);
    if (gen_words_left > 0 || expected.size() > 0)
      fail($sformatf("payload stuck: %0d words to send, %0d in flight", gen_words_left, expected.size()));
  endtask

  // Run the generator up to a word of a frame
  task automatic run_to(int frame, int word);
    longint count;
    count = gen.words_until(frame, word) - gen_words_left;
    if (count > 0) run_words(count);
  endtask

  task automatic wait_gen(int frame, int word);
    while (gen.frame < frame || (gen.frame == frame && gen.word < word)) @(posedge clk_core);
  endtask

  // ---------------------------------------------------------------
  // Resets

  task automatic wait_ready(real limit_ns);
    real start;
    start = $realtime;
    while (!(pay_in_ready === 1'b1 && rx_ready === 1'b1) && $realtime - start < limit_ns) @(posedge clk_core);
    if (!(pay_in_ready === 1'b1 && rx_ready === 1'b1)) fail("pay_in_ready or rx_ready did not rise after reset");
  endtask

  // Reset edges keep clear of clock edges, so that the monitors never race an asynchronous clear
  task automatic assert_core_reset();
    #(0.137);
    rst_core_n = 0;
    model.core_reset($realtime, 1);
  endtask

  task automatic release_core_reset();
    #(0.211);
    rst_core_n = 1;
    core_release_time = $realtime;
    ever_stalled = 0;
  endtask

  // Drop what is left of a packet that an rx reset cut
  task automatic assert_rx_reset();
    #(0.137);
    rst_rx_n = 0;
    model.rx_reset($realtime);
    reads_open = 0;
    if (rx_valid && !rx_taken) begin
      rx_valid = 0;
      rx_taken = 0;
    end
    while (rx_queue.size() > 0 && rx_queue[0].continues) void'(rx_queue.pop_front());
  endtask

  task automatic release_rx_reset();
    #(0.211);
    rst_rx_n = 1;
  endtask

  // Each reset leaves a read waiting, so that the link is offered a word on the first cycle it can take one
  task automatic core_reset(real length_ns = RESET_MIN);
    assert_core_reset();
    reads_open = 0;
    read_config(TARGET_IDENTITY, 0, 0, 0, 0);
    #(length_ns);
    release_core_reset();
  endtask

  task automatic rx_reset(real length_ns = RESET_MIN);
    assert_rx_reset();
    read_config(TARGET_IDENTITY, 0, 0, 0, 0);
    #(length_ns);
    release_rx_reset();
  endtask

  task automatic both_reset(real length_ns = RESET_MIN);
    assert_core_reset();
    assert_rx_reset();
    read_config(TARGET_IDENTITY, 0, 0, 0, 0);
    #(length_ns);
    release_rx_reset();
    #(0.37);
    release_core_reset();
  endtask

  // Check that rx_ready comes back after an rx reset alone
  task automatic expect_rx_ready(real limit_ns);
    real start;
    start = $realtime;
    while (rx_ready !== 1'b1 && $realtime - start < limit_ns) @(posedge clk_rx);
    if (rx_ready !== 1'b1) fail($sformatf("rx_ready still low %0.0f ns after release", limit_ns));
  endtask

  // Leave both resets released for a few cycles first, because a synchronizer that starts at 0
  // would otherwise see no falling edge and leave flops on gated clocks uncleared.
  task automatic power_up();
    model.core_period = core_period;
    #(8 * RX_PERIOD);
    assert_core_reset();
    assert_rx_reset();
    #(4 * RX_PERIOD);
    checking = 1;
    #(60.0);
    release_rx_reset();
    #(7.3);
    release_core_reset();
    wait_ready((INIT_CYCLES + 200) * core_period);
    $display("%s: out of reset at %0.0f ns", test_name, $realtime);
  endtask

  // ---------------------------------------------------------------
  // Configuration tasks

  // Write HO_CFG of every slot from the mapping, with extra fields per slot
  task automatic configure_paths(logic [31:0] extra[NUM_SLOTS]);
    for (int slot = 0; slot < NUM_SLOTS; slot++)
      write_config(TARGET_HO_CFG, slot, 0, 0, gen.path_config(slot) | extra[slot]);
  endtask

  function automatic logic [63:0] random_text();
    return {$urandom, $urandom};
  endfunction

  task automatic write_j1_traces(bit long_trace);
    for (int slot = 0; slot < NUM_SLOTS; slot++)
      if (gen.master[slot] == slot)
        for (int word = 0; word < (long_trace ? 8 : 2); word++) write_trace(0, slot, 0, word, random_text());
  endtask

  task automatic write_j2_traces(int every);
    for (int slot = 0; slot < NUM_SLOTS; slot++)
      for (int vt = 0; vt < gen.vt_count(slot); vt++)
        if ((slot * NUM_VTS + vt) % every == 0) begin
          write_trace(1, slot, vt, 0, random_text());
          write_trace(1, slot, vt, 1, random_text());
        end
  endtask

  task automatic write_labels(int every);
    for (int slot = 0; slot < NUM_SLOTS; slot++)
      for (int vt = 0; vt < gen.vt_count(slot); vt++)
        if ((slot * NUM_VTS + vt) % every == 0) write_config(TARGET_LABEL, slot, vt, 0, $urandom_range(7));
  endtask

  // Pick a slot in a lane that is a path master
  function automatic int master_slot(int lane);
    int slot;
    for (int tries = 0; tries < 200; tries++) begin
      slot = 4 * $urandom_range(11) + lane;
      if (gen.master[slot] == slot) return slot;
    end
    return gen.master[slot];
  endfunction

  function automatic int vt_slot(int lane);
    int slot;
    int tries;
    tries = 0;
    do begin
      slot = 4 * $urandom_range(11) + lane;
      tries++;
    end while (gen.vt_count(slot) == 0 && tries < 200);
    return slot;
  endfunction

  // Background link traffic: records, reads and some writes
  bit background_on;
  int background_gap = 40;
  bit background_vt = 1;
  bit background_writes = 1;
  int ho_total[NUM_SLOTS];
  int vt_total[NUM_SLOTS * NUM_VTS];

  task automatic background();
    int choice;
    int slot;
    int vt;
    while (background_on) begin
      repeat ($urandom_range(2 * background_gap, 1)) @(posedge clk_rx);
      if (!background_on) break;
      if (rx_queue.size() > 16) continue;
      choice = $urandom_range(99);
      slot = $urandom_range(NUM_SLOTS - 1);
      if (choice < 35) begin
        slot = master_slot(slot % 4);
        ho_total[slot] = (ho_total[slot] + $urandom_range(12)) % 256;
        send(ho_record(slot, ho_total[slot], $urandom_range(7)));
      end else if (choice < 65 && background_vt) begin
        slot = vt_slot(slot % 4);
        if (gen.vt_count(slot) == 0) continue;
        vt = $urandom_range(gen.vt_count(slot) - 1);
        vt_total[slot * NUM_VTS + vt] = (vt_total[slot * NUM_VTS + vt] + $urandom_range(2)) % 16;
        send(vt_record(slot, vt, vt_total[slot * NUM_VTS + vt], $urandom_range(1), $urandom_range(7)));
      end else if (choice < 80) begin
        read_config(TARGET_HO_CFG, slot, 0, 0, 0);
      end else if (choice < 85) begin
        read_config(TARGET_J1, slot, 0, $urandom_range(7), $urandom_range(1));
      end else if (choice < 88) begin
        read_config(TARGET_IDENTITY, 0, 0, 0, 0);
      end else if (choice < 93 && background_writes) begin
        slot = vt_slot(slot % 4);
        if (gen.vt_count(slot) > 0 && background_vt)
          write_config(TARGET_LABEL, slot, $urandom_range(gen.vt_count(slot) - 1), 0, $urandom_range(7));
      end else if (background_writes) begin
        slot = master_slot(slot % 4);
        write_trace(0, slot, 0, $urandom_range(1), random_text());
      end
    end
  endtask

  task automatic start_background();
    background_on = 1;
    fork
      background();
    join_none
  endtask

  // ---------------------------------------------------------------
  // End of run

  task automatic finish_run();
    background_on = 0;
    gen_words_left = 0;
    wait_words();
    drain_link();
    repeat (20) @(posedge clk_core);
    if (expected.size() > 0) fail($sformatf("%0d payload words never left", expected.size()));
    if (latency_high >= 0) begin
      $display("FIGURE latency_cycles %0d", (latency_high != 7) ? latency_high : latency_low);
      if (latency_low != 7 || latency_high != 7)
        fail($sformatf("latency from %0d to %0d cycles", latency_low, latency_high));
    end
    $display("%s: %0d words checked, %0d records, %0d writes, %0d answers, %0d G1 REI, %0d V5 REI",
             test_name, words_out, model.count_records, model.count_writes, model.count_answers,
             model.rei_sent_ho, model.rei_sent_vt);
    $display("%s: kinds checked J1 %0d B3 %0d C2 %0d G1 %0d V5 %0d J2 %0d K4 %0d, malformed tags %0d",
             test_name, model.count_kind[KIND_J1], model.count_kind[KIND_B3], model.count_kind[KIND_C2],
             model.count_kind[KIND_G1], model.count_kind[KIND_V5], model.count_kind[KIND_J2],
             model.count_kind[KIND_K4], gen.malformed_count.sum());
    $display("%s: %0d G1 or V5 with more than one allowed outcome", test_name, model.ambiguous_views);
    if (gen.justified_count[1] + gen.justified_count[2] + gen.justified_count[3] + gen.justified_count[4] > 0)
      $display("%s: justifications sent: %0d H3 with data, %0d stuffed after H3, %0d V3 with data, %0d stuffed after V3",
               test_name, gen.justified_count[1], gen.justified_count[2], gen.justified_count[3], gen.justified_count[4]);
    $display("%s: J1 and J2 bytes after a rewrite: %0d had to be new, %0d had to be old, %0d could be either",
             test_name, model.trace_new, model.trace_held, model.trace_open);
    if (error_total() == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", error_total());
    $finish;
  endtask

  // Stop a run that hangs
  real watchdog_ns = 3.0e6;

  initial begin
    #1;
    #(watchdog_ns);
    fail($sformatf("watchdog after %0.0f ns", watchdog_ns));
    $display("BENCH FAIL: watchdog");
    $finish;
  end

  // ---------------------------------------------------------------
  // Runs

  int frames_override;

  function automatic int frames_or(int default_frames);
    return (frames_override > 0) ? frames_override : default_frames;
  endfunction

  function automatic logic [31:0] random_c2();
    return 32'($urandom_range(255)) << 5;
  endfunction

  // Workload: mixed mapping at full rate, with records and configuration traffic
  task automatic run_workload();
    logic [31:0] extra[NUM_SLOTS];
    int frames;
    frames = frames_or(4);
    watchdog_ns = (frames + 3) * WORDS_PER_FRAME * core_period * 1.5;

    // Map the four lanes
    gen.map_concat(0, 0, 12, $urandom_range(782));
    gen.map_concat(1, 0, 3, $urandom_range(782));
    gen.map_concat(1, 3, 3, $urandom_range(782));
    gen.map_vc4(1, 6, $urandom_range(782), 0, 139);
    gen.map_vc4(1, 9, $urandom_range(782), 0, 139);
    for (int in_lane = 0; in_lane < 12; in_lane++) begin
      gen.map_vt(4 * in_lane + 2, 0, $urandom_range(782), 0, 1);
      if (in_lane < 8) gen.map_vt(4 * in_lane + 3, 1, $urandom_range(782), 0, 1);
      else gen.map_sts1(4 * in_lane + 3, $urandom_range(782));
    end
    foreach (extra[slot]) extra[slot] = random_c2() | (($urandom_range(1) == 1) ? (1 << CFG_J1_LONG) : 0);

    power_up();
    read_identity();
    configure_paths(extra);
    write_j1_traces(1);
    write_j2_traces(3);
    write_labels(2);
    settle();

    // Run full frames back to back
    $display("workload: %0d frames", frames);
    start_background();
    gen.start(0, 0);
    for (int frame = 0; frame < frames; frame++) begin
      run_words(WORDS_PER_FRAME);
      while (gen_words_left > 0) @(posedge clk_core);
      $display("workload: frame %0d sent, %0d words checked, %0d errors", frame, words_out, error_total());
    end
    wait_words();
    if (frame_cycles < 0) fail("no frame passed without a stall");
    else $display("FIGURE frame_cycles %0d", frame_cycles);
  endtask

  // STS-48c: one path over all 48 slots, B3 folded across the lanes
  task automatic run_sts48c();
    logic [31:0] extra[NUM_SLOTS];
    watchdog_ns = 4 * WORDS_PER_FRAME * core_period * 1.5;
    gen.map_sts48c(40);
    foreach (extra[slot]) extra[slot] = 0;
    extra[0] = random_c2() | (1 << CFG_J1_LONG);

    power_up();
    read_identity();
    configure_paths(extra);
    write_trace(0, 0, 0, 0, random_text());
    write_trace(0, 0, 0, 1, random_text());
    settle();

    // Run from just before the first J1 to the B3 of the third SPE
    background_vt = 0;
    start_background();
    gen.start(0, 3 * WORDS_PER_ROW - 30);
    run_to(1, 5 * WORDS_PER_ROW);
    wait_gen(1, 5 * WORDS_PER_ROW);
    $display("sts48c: second B3 sent, forcing B3 inverted");
    write_config(TARGET_HO_CFG, 0, 0, 0, gen.path_config(0) | extra[0] | (1 << CFG_FORCE_B3));
    run_to(2, 5 * WORDS_PER_ROW);
    wait_words();
  endtask

  // Equal pointers on 48 VT1.5 STS-1s: J2 bytes of a lane back to back
  task automatic run_vt_equal_ptr();
    logic [31:0] extra[NUM_SLOTS];
    watchdog_ns = 6 * WORDS_PER_FRAME * core_period * 1.5;
    for (int slot = 0; slot < NUM_SLOTS; slot++) gen.map_vt(slot, 0, 20, 0, 0);
    foreach (extra[slot]) extra[slot] = random_c2();

    // Justify all pointers alike in the second and third superframe, back and then forward
    for (int slot = 0; slot < NUM_SLOTS; slot++) begin
      gen.justify_spe(slot, 7, -1);
      gen.justify_spe(slot, 11, 1);
      gen.justify_vt(slot, 6, -1);
      gen.justify_vt(slot, 10, 1);
    end

    power_up();
    read_identity();
    configure_paths(extra);
    write_j1_traces(0);
    for (int slot = 0; slot < NUM_SLOTS; slot++)
      for (int vt = 0; vt < NUM_VTS; vt++) write_trace(1, slot, vt, 0, random_text());
    settle();

    // Run the SPE with the J2 burst in three superframes, skipping the three SPEs without J2
    background_vt = 0;
    background_writes = 0;
    background_gap = 60;
    rx_ready_strict = 1;
    start_background();
    for (int superframe = 0; superframe < 3; superframe++) begin
      gen.start(2 + 4 * superframe, 2 * WORDS_PER_ROW);
      run_to(3 + 4 * superframe, 4 * WORDS_PER_ROW);

      // Rewrite traces of even slots just after the first burst. Their next byte is free and
      // the one after it must be new.
      if (superframe == 0) begin
        wait_gen(2, 4 * WORDS_PER_ROW);
        $display("vt_equal_ptr: first J2 burst sent, %0d J2 bytes checked, rewriting traces in use",
                 model.count_kind[KIND_J2]);
        for (int index = 0; index < 24; index++) begin
          write_trace(1, 2 * index, $urandom_range(27), 0, random_text());
          repeat (100) @(posedge clk_rx);
        end
        write_trace(0, 5, 0, 0, random_text());
      end

      // Rewrite traces of odd slots more than 8,000 cycles after the second burst, so that
      // the next byte must still be old
      if (superframe == 1) begin
        wait_gen(7, 3 * WORDS_PER_ROW);
        for (int index = 0; index < 24; index++) begin
          write_trace(1, 2 * index + 1, $urandom_range(27), 0, random_text());
          repeat (20) @(posedge clk_rx);
        end
      end
      wait_words();
      $display("vt_equal_ptr: J2 burst of superframe %0d sent, %0d J2 bytes checked", superframe,
               model.count_kind[KIND_J2]);
    end
    rx_ready_strict = 0;
  endtask

  // REI totals: two records between insertions, backlogs, 8-bit totals, core reset
  task automatic run_rei_totals();
    int frames;
    int g1_words[int];
    int slot_pair;
    int slot_backlog;
    int slot_wrap;
    int slot_double;
    int total;
    frames = frames_or(5);
    watchdog_ns = (frames + 3) * WORDS_PER_FRAME * core_period * 1.5;
    for (int in_lane = 0; in_lane < 12; in_lane++) begin
      gen.map_sts1(4 * in_lane, 0);
      gen.map_sts1(4 * in_lane + 1, $urandom_range(86));
      gen.map_vt(4 * in_lane + 2, 0, $urandom_range(86), 0, 1);
      gen.map_vt(4 * in_lane + 3, 1, $urandom_range(86), 0, 1);
    end
    slot_pair = 0;
    slot_backlog = 4;
    slot_wrap = 8;
    slot_double = 12;

    power_up();
    read_identity();
    settle();
    background_gap = 30;
    start_background();
    foreach (gen.row_on[row]) gen.row_on[row] = (row >= 3 && row <= 7);
    gen.start(0, 3 * WORDS_PER_ROW);

    // Send records after each frame's G1 row, so every G1 sees them settled
    for (int frame = 0; frame < frames; frame++) begin
      run_to(frame, 7 * WORDS_PER_ROW);
      wait_gen(frame, 7 * WORDS_PER_ROW);
      case (frame)
        0: begin
          send(ho_record(slot_pair, 5, 1));
          send(ho_record(slot_backlog, 10, 0));
          send(ho_record(slot_wrap, 250, 2));
          send(ho_record(slot_double, 100, 0));
        end
        1: begin
          send(ho_record(slot_pair, 8, 1));
          send(ho_record(slot_pair, 11, 3));
          send(ho_record(slot_backlog, 40, 0));
          send(ho_record(slot_wrap, 4, 2));
          send(ho_record(slot_double, 108, 0));
          send(ho_record(slot_double, 116, 0));
        end
        2: begin
          $display("rei_totals: core reset after the third G1 row");
          core_reset();
          wait_ready((INIT_CYCLES + 200) * core_period);
          send(ho_record(slot_pair, 77, 4));
          send(ho_record(slot_backlog, 3, 0));
        end
        3: begin
          send(ho_record(slot_pair, 80, 4));
          send(ho_record(slot_backlog, 30, 0));
          send(ho_record(slot_wrap, 9, 0));
        end
        default: ;
      endcase

      // Two VT records per VT between its V5s
      for (int index = 0; index < 24; index++) begin
        int slot;
        int vt;
        slot = 4 * $urandom_range(11) + 2 + $urandom_range(1);
        vt = $urandom_range(gen.vt_count(slot) - 1);
        total = vt_total[slot * NUM_VTS + vt];
        total = (total + $urandom_range(5)) % 16;
        send(vt_record(slot, vt, total, $urandom_range(1), $urandom_range(7)));
        total = (total + $urandom_range(5)) % 16;
        send(vt_record(slot, vt, total, $urandom_range(1), $urandom_range(7)));
        vt_total[slot * NUM_VTS + vt] = total;
      end
      $display("rei_totals: frame %0d, %0d G1 REI and %0d V5 REI sent, %0d errors", frame, model.rei_sent_ho,
               model.rei_sent_vt, error_total());
    end
    run_to(frames, 7 * WORDS_PER_ROW);
    wait_words();
  endtask

  // Merge race: each lane's queue filled during a long VT run, and updates timed at V5 reads
  task automatic run_merge_race();
    logic [15:0] tag;
    int spe;
    int detail;
    int v5_words[int];
    longint send_word[$];
    logic [31:0] send_record[$];
    int order[$];
    int v5_pointer[4];
    int v5_frame[4];
    int depth;
    int slot;
    int vt;
    int key;
    longint first_edge;
    longint last_edge;
    watchdog_ns = 5 * WORDS_PER_FRAME * core_period * 1.5;

    // Every STS-1 carries VT1.5. Each lane has all its V5s in one row after the second fixed-stuff column.
    v5_pointer = '{45, 48, 51, 42};
    v5_frame = '{3, 3, 3, 2};
    for (int slot = 0; slot < NUM_SLOTS; slot++) gen.map_vt(slot, 0, 0, v5_pointer[slot % 4], 0);

    power_up();
    read_identity();
    depth = model.merge_depth;
    write_labels(5);
    settle();
    background_vt = 0;
    background_gap = 50;
    start_background();
    gen.start(2, WORDS_PER_ROW);
    run_to(3, 3 * WORDS_PER_ROW + 100);

    for (int lane = 0; lane < 4; lane++) begin
      // Fill one lane's queue with updates to VTs whose bytes are in flight
      wait_gen(2, (3 + lane) * WORDS_PER_ROW + 400);
      background_on = 0;
      while (rx_queue.size() > 0) @(posedge clk_rx);
      repeat (200) @(posedge clk_core);
      // Updates come in pairs for the same VT of an even slot in lane and the odd one after it,
      // whose queue addresses differ in one bit
      for (int index = 0; index < depth; index++) begin
        tag = gen.tag_at(gen.frame, gen.word + 4 + index, lane, spe, detail);
        if (index % 2 == 1) begin
          slot |= 4;
        end else if (int'(tag[15:12]) < KIND_V5 || index % 6 == 4) begin
          slot = 8 * $urandom_range(5) + lane;
          vt = $urandom_range(27);
        end else begin
          slot = int'(tag[10:5]) & ~4;
          vt = int'(tag[4:0]);
        end
        if (index % 4 == 0) write_config(TARGET_LABEL, slot, vt, 0, $urandom_range(7));
        else send(vt_record(slot, vt, $urandom_range(15), $urandom_range(1), $urandom_range(7)));
      end
      rx_accept_edge.delete();
      while (rx_queue.size() > 0) @(posedge clk_rx);
      first_edge = rx_accept_edge[0];
      last_edge = rx_accept_edge[rx_accept_edge.size() - 1];
      if (last_edge - first_edge != rx_accept_edge.size() - 1)
        fail($sformatf("%0d VT updates to lane %0d took %0d rx cycles", depth, lane, last_edge - first_edge + 1));
      $display("merge_race: %0d updates to lane %0d taken without back-pressure", depth, lane);

      // Go beyond the depth, with records for other lanes behind
      for (int index = 0; index < depth; index++) begin
        tag = gen.tag_at(gen.frame, gen.word + 4 + index, lane, spe, detail);
        if (int'(tag[15:12]) >= KIND_V5)
          send(vt_record(int'(tag[10:5]), int'(tag[4:0]), $urandom_range(15), $urandom_range(1), $urandom_range(7)));
        if (index % 3 == 0) send(ho_record($urandom_range(47), $urandom_range(255), $urandom_range(7)));
        if (index % 3 == 1)
          send(vt_record(4 * $urandom_range(11) + (lane + 1) % 4, $urandom_range(27), $urandom_range(15),
                         $urandom_range(1), $urandom_range(7)));
      end
      start_background();
    end
    background_on = 0;

    // Time updates into the V5 reads after the fixed-stuff column, sweeping the offset
    for (int lane = 0; lane < 4; lane++) begin
      gen.find(v5_frame[lane], KIND_V5, v5_words);
      for (int index = 0; index < 8; index++) begin
        key = (4 * (index + index / 4) + lane) * 32;
        if (!v5_words.exists(key)) begin
          fail($sformatf("no V5 found for VT %0d.%0d", key / 32, key % 32));
          continue;
        end
        send_word.push_back(longint'(v5_frame[lane]) * WORDS_PER_FRAME + v5_words[key] - (8 + 12 * index));
        send_record.push_back(vt_record(key / 32, key % 32, $urandom_range(15), $urandom_range(1), $urandom_range(7)));
      end

      // Updates sent inside the V5 run, where the lane has no free write slot, stay queued while
      // their V5 and the V5 of the same VT in the next slot are read
      for (int index = 0; index < 10; index++) begin
        key = (8 * ((5 * index) % 6) + lane) * 32 + 4 + 2 * index;
        send_word.push_back(longint'(v5_frame[lane]) * WORDS_PER_FRAME + v5_words[key] - (6 + 4 * index));
        send_record.push_back(vt_record(key / 32, key % 32, $urandom_range(15), $urandom_range(1), $urandom_range(7)));
      end
    end
    foreach (send_word[i]) order.push_back(i);
    order.sort() with (send_word[item]);
    foreach (order[i]) begin
      wait_gen(int'(send_word[order[i]] / WORDS_PER_FRAME), int'(send_word[order[i]] % WORDS_PER_FRAME));
      send(send_record[order[i]]);
    end
    $display("merge_race: %0d updates timed at V5 reads, %0d V5 checked", order.size(), model.count_kind[KIND_V5]);
    wait_words();
    merge_superframe();
  endtask

  // Newest remote state of a VT, with every update taken so far applied
  function automatic remote_t newest_vt(int slot, int vt);
    remote_path path;
    remote_t state;
    path = model.vt_remote[slot * NUM_VTS + vt];
    state = path.states[path.states.size() - 1];
    while (state.next < path.updates.size()) state = path.apply(state, path.updates[state.next]);
    return state;
  endfunction

  // A VT record that changes RDI and ERDI and adds errors to the total
  function automatic logic [31:0] changed_record(int slot, int vt, remote_t state, int errors, int erdi_step);
    return vt_record(slot, vt, (state.rcvd + errors) % 16, !state.rdi[0], (state.erdi + erdi_step) % 8);
  endfunction

  // Second superframe of merge_race, on the rows that hold the VT runs of the V5 rows only
  localparam int MERGE_LANE_ROW[4] = '{0, 1, 2, 8};

  task automatic merge_superframe();
    longint step_at[$];
    int step_action[$];
    int step_lane[$];
    int step_index[$];
    int order[$];
    int trial_rows[8][2];
    logic [31:0] second[4][16];
    int fill_slot[4][2][8];
    int fill_vt[4][2][8];
    int gap_slot[4];
    int gap_vt[4];
    int gap_words;
    int frame;
    int word;
    int column;
    int offset;
    int slot;
    int vt;
    remote_t state;
    logic [31:0] data;
    logic [63:0] tags;
    if (!$value$plusargs("vt_gap=%d", gap_words)) gap_words = 6;
    trial_rows = '{'{3, 8}, '{4, 0}, '{4, 1}, '{4, 2}, '{4, 8}, '{5, 0}, '{5, 1}, '{5, 2}};
    foreach (gen.row_on[row]) gen.row_on[row] = (row <= 2 || row == 8);

    // Plan the same-edge sweep: in each lane, a record queued during a VT run and a second one for
    // the same VT swept over the first free port B cycle of the fixed-stuff column that follows
    for (int trial = 0; trial < 16; trial++) begin
      frame = trial_rows[trial / 2][0];
      column = (trial % 2 == 0) ? 3 + 29 : 3 + 58;
      word = trial_rows[trial / 2][1] * WORDS_PER_ROW + 12 * column;
      for (int lane = 0; lane < 4; lane++) begin
        offset = (trial + 4 * lane) % 16 - 3;
        step_at.push_back(longint'(frame) * WORDS_PER_FRAME + word - 150);
        step_action.push_back(0);
        step_lane.push_back(lane);
        step_index.push_back(trial);
        step_at.push_back(longint'(frame) * WORDS_PER_FRAME + word - offset);
        step_action.push_back(1);
        step_lane.push_back(lane);
        step_index.push_back(trial);
      end
    end

    // Plan the queue fills: 8 records at the start of each lane's K4 run and V5 run, where port B
    // stays busy for 336 words. Entry k holds one address in the K4 run and its complement in the
    // V5 run, so every address bit of every entry is compared both ways while it waits.
    for (int lane = 0; lane < 4; lane++) begin
      for (int k = 0; k < 8; k++) begin
        fill_slot[lane][0][k] = 4 * (4 + k) + lane;
        fill_vt[lane][0][k] = 4 + (5 * k + 3 * lane) % 24;
        fill_slot[lane][1][k] = 4 * (11 - k) + lane;
        fill_vt[lane][1][k] = 31 - fill_vt[lane][0][k];
      end
      for (int fill = 0; fill < 2; fill++) begin
        frame = (lane == 3) ? 5 + fill : 6 + fill;
        step_at.push_back(longint'(frame) * WORDS_PER_FRAME + MERGE_LANE_ROW[lane] * WORDS_PER_ROW + 12 * (3 + 59));
        step_action.push_back(2);
        step_lane.push_back(lane);
        step_index.push_back(fill);
      end

      // The vt_gap VT of the lane is the V5-fill VT whose V5 comes first
      gap_slot[lane] = fill_slot[lane][1][0];
      gap_vt[lane] = fill_vt[lane][1][0];
      for (int k = 1; k < 8; k++)
        if (12 * fill_vt[lane][1][k] + fill_slot[lane][1][k] / 4 < 12 * gap_vt[lane] + gap_slot[lane] / 4) begin
          gap_slot[lane] = fill_slot[lane][1][k];
          gap_vt[lane] = fill_vt[lane][1][k];
        end
    end

    // Plan the free-word sweep: at the end of a VT run, one word without a VT byte is inserted 3 to 7
    // words before a V5 whose record still waits in the queue. At 4 the entry leaves the queue as the
    // V5 is read, and at 5 it must wait for the V5 in R0.
    for (int block = 0; block < 5; block++) begin
      frame = trial_rows[block][0];
      word = trial_rows[block][1] * WORDS_PER_ROW;
      step_at.push_back(longint'(frame) * WORDS_PER_FRAME + word + 900);
      step_action.push_back(5);
      step_lane.push_back(0);
      step_index.push_back(block);
      step_at.push_back(longint'(frame) * WORDS_PER_FRAME + word + 1078);
      step_action.push_back(6);
      step_lane.push_back(0);
      step_index.push_back(block);
    end

    // Plan the VT gap: one error for each lane's VT after its V5, then the hand-made words
    step_at.push_back(7 * WORDS_PER_FRAME + 2 * WORDS_PER_ROW + 1000);
    step_action.push_back(3);
    step_lane.push_back(0);
    step_index.push_back(0);
    step_at.push_back(7 * WORDS_PER_FRAME + 8 * WORDS_PER_ROW + 12);
    step_action.push_back(4);
    step_lane.push_back(0);
    step_index.push_back(0);

    // Carry out the plan in word order
    run_to(8, 0);
    foreach (step_at[i]) order.push_back(i);
    order.sort() with (step_at[item]);
    foreach (order[i]) begin
      int lane;
      int index;
      lane = step_lane[order[i]];
      index = step_index[order[i]];
      wait_gen(int'(step_at[order[i]] / WORDS_PER_FRAME), int'(step_at[order[i]] % WORDS_PER_FRAME));
      case (step_action[order[i]])
        0: begin
          slot = 4 * (index % 4) + lane;
          vt = 4 + index;
          state = newest_vt(slot, vt);
          send(changed_record(slot, vt, state, 1, 1));
          second[lane][index] = vt_record(slot, vt, (state.rcvd + 2) % 16, state.rdi[0], (state.erdi + 2) % 8);
        end
        1: send(second[lane][index]);
        2: for (int k = 0; k < 8; k++) begin
          slot = fill_slot[lane][index][k];
          vt = fill_vt[lane][index][k];
          send(changed_record(slot, vt, newest_vt(slot, vt), 1, 1 + $urandom_range(6)));
        end
        3: for (int l = 0; l < 4; l++) begin
          state = newest_vt(gap_slot[l], gap_vt[l]);
          send(vt_record(gap_slot[l], gap_vt[l], (state.started ? state.sent : state.rcvd) + 1, state.rdi[0],
                         state.erdi));
        end
        5: for (int l = 0; l < 4; l++) begin
          slot = 44 + l;
          vt = 5 + index;
          send(changed_record(slot, vt, newest_vt(slot, vt), 1, 1));
        end
        6: for (int position = 0; position < index + 6; position++) begin
          for (int l = 0; l < 4; l++) begin
            data[8 * l +: 8] = $urandom;
            if (position == 0) tags[16 * l +: 16] = {4'(KIND_TOH), 12'($urandom)};
            else if (position == index + 3) tags[16 * l +: 16] = make_tag(KIND_V5, 0, 44 + l, 5 + index);
            else tags[16 * l +: 16] = make_tag(KIND_VT_BYTE, 0, 4 * position + l, 1);
          end
          gen.extra_data.push_back(data);
          gen.extra_tags.push_back(tags);
        end
        default: begin
          // Bytes of each lane's VT exactly gap_words apart: V5, VT byte, V5, K4, V5
          for (int position = 0; position <= 4 * gap_words; position++) begin
            for (int l = 0; l < 4; l++) begin
              data[8 * l +: 8] = $urandom;
              tags[16 * l +: 16] = {4'(KIND_TOH), 12'($urandom)};
              if (position % gap_words == 0)
                tags[16 * l +: 16] = make_tag((position / gap_words == 1) ? KIND_VT_BYTE
                                              : (position / gap_words == 3) ? KIND_K4 : KIND_V5,
                                              0, gap_slot[l], gap_vt[l]);
            end
            gen.extra_data.push_back(data);
            gen.extra_tags.push_back(tags);
          end
        end
      endcase
    end
    $display("merge_race: 64 record pairs swept over a free port B cycle, 8 queue fills, 20 free words swept");
    $display("merge_race: VT bytes %0d words apart", gap_words);
    wait_words();
    foreach (gen.row_on[row]) gen.row_on[row] = 1;
  endtask

  // Output stalls: random, and exactly 32 cycles at the 64-cycle boundary
  task automatic run_out_stall();
    int g1_words[int];
    int slot;
    int frame;
    real accepted;
    real taken_after[3];
    int stall[3];
    watchdog_ns = 5 * WORDS_PER_FRAME * core_period * 1.5;
    for (int in_lane = 0; in_lane < 12; in_lane++) begin
      gen.map_sts1(4 * in_lane, $urandom_range(400));
      gen.map_vt(4 * in_lane + 1, 0, $urandom_range(782), 0, 1);
      gen.map_concat(2, 3 * (in_lane % 4), 3, 100 + in_lane);
      gen.map_vt(4 * in_lane + 3, 1, $urandom_range(782), 0, 1);
    end

    power_up();
    read_identity();
    settle();
    start_background();

    // Random stalls over one frame
    stall_percent = 4;
    stall_longest = 40;
    gen.start(0, 0);
    run_words(WORDS_PER_FRAME);
    wait_words();
    stall_percent = 0;
    $display("out_stall: random stalls done, %0d words checked", words_out);

    // One G1 taken 240 ns after its record and held 32 cycles, then shorter and longer cases
    background_on = 0;
    drain_link();
    frame = 1;
    gen.find(frame, KIND_G1, g1_words);
    taken_after = '{UPDATE_NS, 100.0, 50.0};
    stall = '{32, 32, 60};
    for (int index = 0; index < 3; index++) begin
      slot = 4 * (2 * index + 1);
      run_to(frame, g1_words[slot * 32]);
      wait_words();
      rx_accept_edge.delete();
      send(ho_record(slot, 16 * index + 9, 5 + index));
      while (rx_accept_edge.size() == 0) @(posedge clk_rx);
      accepted = last_rx_accept_time;
      while ($realtime + core_period < accepted + taken_after[index]) @(posedge clk_core);
      stall_serial = serial_in;
      stall_length = stall[index];
      run_words(1);
      wait_words();
      $display("out_stall: G1 of slot %0d taken %0.0f ns after its record, held %0d cycles, left after %0.0f ns",
               slot, last_in_time - accepted, stall[index], last_out_time - accepted);
      if (index == 0 && last_out_time < accepted + 64 * core_period - 0.01)
        fail("the boundary G1 left before the 64th cycle");
    end

    // Mostly low with short high pulses, so the output FIFO sits at its limit
    stall_percent = 60;
    stall_shortest = 4;
    stall_longest = 24;
    run_words(800);
    wait_words();
    stall_percent = 0;
    $display("out_stall: pulsed stalls done, %0d words checked", words_out);
    run_to(frame + 1, 8 * WORDS_PER_ROW);
    wait_words();
  endtask

  // Return link held back: eight unanswered reads, then RDI records
  task automatic run_ret_backpressure();
    int slot_early;
    int slot_late;
    longint offered;
    watchdog_ns = 4 * WORDS_PER_FRAME * core_period * 1.5;
    for (int slot = 0; slot < NUM_SLOTS; slot++) gen.map_sts1(slot, 10);
    slot_early = 5;
    slot_late = 22;

    power_up();
    read_identity();
    settle();
    gen.start(0, 0);
    run_to(1, 8 * WORDS_PER_ROW);

    // Hold the return link with seven reads open, then a record must pass at once
    wait_gen(0, WORDS_PER_ROW);
    ret_hold = 1;
    for (int index = 0; index < 7; index++) read_config(TARGET_HO_CFG, index, 0, 0, 0);
    while (rx_queue.size() > 0) @(posedge clk_rx);
    repeat (20) @(posedge clk_rx);
    rx_accept_edge.delete();
    offered = rx_edge;
    send(ho_record(slot_early, 0, 6));
    while (rx_queue.size() > 0) @(posedge clk_rx);
    if (rx_accept_edge[0] - offered > 3) fail("record waited behind seven open reads");

    // Fill the return FIFO and hold it for 200 cycles
    read_config(TARGET_J1, 3, 0, 1, 1);
    read_config(TARGET_IDENTITY, 0, 0, 0, 0);
    read_config(TARGET_LABEL, 2, 5, 0, 0);
    read_config(9, 2, 0, 0, 0);
    read_config(TARGET_HO_CFG, 40, 0, 0, 0);
    repeat (200) @(posedge clk_rx);
    if (reads_open != RETURN_DEPTH) fail($sformatf("%0d reads open with the return link held", reads_open));
    if (rx_queue.size() != 4) fail($sformatf("%0d reads still queued, expected 4", rx_queue.size()));
    $display("ret_backpressure: %0d reads open, rx_ready %b after 200 cycles", reads_open, rx_ready);
    ret_hold = 0;
    drain_link();

    // An RDI record after the backlog, checked against the next G1
    wait_gen(0, 3 * WORDS_PER_ROW);
    send(ho_record(slot_late, 0, 3));
    ret_stall_percent = 30;
    for (int index = 0; index < 20; index++) read_config(TARGET_HO_CFG, $urandom_range(47), 0, 0, 0);
    drain_link();
    ret_stall_percent = 0;
    wait_words();
  endtask

  // Malformed tags and malformed link words
  task automatic run_malformed();
    logic [31:0] extra[NUM_SLOTS];
    watchdog_ns = 4 * WORDS_PER_FRAME * core_period * 1.5;
    for (int in_lane = 0; in_lane < 12; in_lane++) begin
      gen.map_vt(4 * in_lane, 0, $urandom_range(782), 0, 1);
      gen.map_vt(4 * in_lane + 1, 1, $urandom_range(782), 0, 1);
      if (in_lane % 2 == 0) gen.map_vt(4 * in_lane + 3, 0, $urandom_range(782), 0, 1);
      else gen.map_sts1(4 * in_lane + 3, $urandom_range(782));
    end
    for (int first = 0; first < 12; first += 3) gen.map_concat(2, first, 3, $urandom_range(782));
    foreach (extra[slot]) extra[slot] = random_c2();

    power_up();
    read_identity();
    configure_paths(extra);
    write_j1_traces(0);
    write_j2_traces(2);
    write_labels(3);
    settle();

    // Link words that must be dropped whole
    send(ho_record(50, 7, 7));
    send(vt_record(10, 29, 3, 1, 5));
    send(vt_record(60, 1, 3, 1, 5));
    write_config(TARGET_HO_CFG, 55, 0, 0, ho_record(0, 9, 7));
    write_config(TARGET_J1, 49, 0, 0, ho_record(4, 9, 7), read_request(TARGET_IDENTITY, 0, 0, 0, 0));
    write_config(TARGET_J2, 3, 30, 0, vt_record(3, 0, 1, 1, 1), ho_record(8, 1, 7));
    write_config(TARGET_LABEL, 3, 31, 0, ho_record(12, 3, 7));
    write_config(7, 3, 0, 0);
    send(ho_record(16, 0, 5));
    write_config(TARGET_IDENTITY, 0, 0, 0);
    send(ho_record(20, 0, 6));
    send(32'h0123_4567);
    send(32'h5000_0000 | ho_record(24, 0, 7));
    send(32'h9FFF_FFFF);
    send(32'hF000_0001);
    read_config(TARGET_LABEL, 4, 3, 0, 0);
    read_config(6, 4, 0, 0, 0);
    write_config(TARGET_HO_CFG, 7, 19, 0, gen.path_config(7) | extra[7] | (1 << CFG_FORCE_RDI));
    read_config(TARGET_HO_CFG, 7, 0, 0, 0);

    // Vt 28 and slot 48 are dropped, and must not land on the VT or slot next to them
    write_trace(1, 3, 28, 0, random_text());
    write_trace(1, 47, 28, 1, random_text());
    write_trace(1, 48, 0, 0, random_text());
    write_trace(0, 48, 0, 0, random_text());
    write_config(TARGET_LABEL, 7, 28, 0, 5);
    send(vt_record(7, 28, 9, 1, 7));
    send(ho_record(48, 200, 7));
    write_config(TARGET_HO_CFG, 48, 0, 0, 32'h0001_8000);
    read_config(TARGET_J2, 4, 0, 0, 0);
    read_config(TARGET_J2, 4, 0, 0, 1);
    read_config(TARGET_J2, 3, 27, 1, 0);
    read_config(TARGET_J1, 0, 0, 0, 0);
    for (int slot = 0; slot < NUM_SLOTS; slot += 16) read_config(TARGET_HO_CFG, slot, 0, 0, 0);
    settle();

    // Frames with spoiled tags
    gen.malformed_rate = 25;
    start_background();
    gen.start(0, 0);
    run_words(2 * WORDS_PER_FRAME);
    wait_words();
    $display("malformed: spoiled tags: %0d reserved, %0d other lane, %0d slot over 47, %0d vt over 27",
             gen.malformed_count[0], gen.malformed_count[1], gen.malformed_count[2], gen.malformed_count[3]);
  endtask

  // Configuration: registers, labels, traces, identity and forced inserts
  task automatic run_config();
    logic [31:0] extra[NUM_SLOTS];
    logic [31:0] value;
    int j1_words[int];
    int slot;
    int vt;
    watchdog_ns = 14 * WORDS_PER_FRAME * core_period * 1.5;
    for (int in_lane = 0; in_lane < 12; in_lane++) begin
      gen.map_sts1(4 * in_lane, $urandom_range(80));
      gen.map_sts1(4 * in_lane + 1, $urandom_range(80));
      gen.map_vt(4 * in_lane + 2, 0, $urandom_range(80), 0, 1);
      gen.map_vt(4 * in_lane + 3, 1, $urandom_range(80), 0, 1);
    end
    foreach (extra[slot]) extra[slot] = random_c2() | ((slot % 3 == 0) ? (1 << CFG_J1_LONG) : 0);

    power_up();
    read_identity();

    // Time reads on the idle block, one at a time
    // Answers that need no memory must come within ANSWER_CYCLES. A J2 read of VT 28 that reached the
    // trace memory would answer 0 as well, so only its timing shows the range check.
    ret_stall_percent = 0;
    for (int index = 0; index < 200; index++) begin
      case (index % 10)
        0: timed_read(TARGET_IDENTITY, 0, 0, 0, 0, 0);
        1: timed_read(TARGET_J2, $urandom_range(47), 28 + index / 10 % 4, $urandom_range(1), $urandom_range(1), 0);
        2: timed_read(TARGET_J2, $urandom_range(63, 48), $urandom_range(27), $urandom_range(1), $urandom_range(1), 0);
        3: timed_read(TARGET_J2, $urandom_range(47), $urandom_range(27), $urandom_range(7, 2), $urandom_range(1), 0);
        4: timed_read(TARGET_J1, $urandom_range(63, 48), 0, $urandom_range(7), $urandom_range(1), 0);
        5: timed_read(TARGET_LABEL, $urandom_range(47), $urandom_range(27), 0, 0, 0);
        6: timed_read($urandom_range(14, 4), $urandom_range(63), 0, 0, 0, 0);
        7: timed_read(TARGET_J2, $urandom_range(47), $urandom_range(27), $urandom_range(1), $urandom_range(1), 1);
        8: timed_read(TARGET_J1, $urandom_range(47), 0, $urandom_range(7), $urandom_range(1), 1);
        default: timed_read(TARGET_HO_CFG, $urandom_range(63, 48), 0, 0, 0, 0);
      endcase
    end
    $display("config: answers without memory access %0d to %0d rx cycles, J1 and J2 reads %0d to %0d",
             answer_wait_low[0], answer_wait_high[0], answer_wait_low[1], answer_wait_high[1]);
    drain_link();

    // Registers: reset values, then writes read back in link order
    for (int slot = 0; slot < NUM_SLOTS; slot++) read_config(TARGET_HO_CFG, slot, 0, 0, 0);
    configure_paths(extra);
    for (int slot = 0; slot < NUM_SLOTS; slot++) read_config(TARGET_HO_CFG, slot, 0, 0, 0);
    write_config(TARGET_HO_CFG, 9, 0, 0, 32'h0003_FFFF);
    read_config(TARGET_HO_CFG, 9, 0, 0, 0);
    write_config(TARGET_HO_CFG, 9, 0, 0, gen.path_config(9) | extra[9]);
    read_config(TARGET_HO_CFG, 9, 0, 0, 0);
    drain_link();
    $display("config: HO_CFG written and read back");

    // Labels, identity and unused targets
    write_labels(1);
    for (int index = 0; index < 8; index++) read_config(TARGET_LABEL, 4 * index + 2, index, 0, 0);
    for (int target = 4; target < 15; target++) read_config(target, target, 0, 0, 0);
    read_config(TARGET_IDENTITY, 0, 0, 0, 0);
    drain_link();

    // Traces: 64-byte and 16-byte J1, and J2, each read back in halves
    write_j1_traces(1);
    write_j2_traces(1);
    settle();
    for (int slot = 0; slot < NUM_SLOTS; slot++)
      for (int word = 0; word < 8; word++) begin
        read_config(TARGET_J1, slot, 0, word, 0);
        read_config(TARGET_J1, slot, 0, word, 1);
      end
    for (int index = 0; index < 40; index++) begin
      slot = 4 * $urandom_range(11) + 2 + $urandom_range(1);
      vt = $urandom_range(gen.vt_count(slot) - 1);
      read_config(TARGET_J2, slot, vt, index % 2, index / 2 % 2);
    end
    drain_link();
    $display("config: traces read back, %0d answers", model.count_answers);

    // A trace written and read at once
    write_trace(0, 1, 0, 0, random_text());
    read_config(TARGET_J1, 1, 0, 0, 0);
    write_trace(1, 3, 4, 1, random_text());
    read_config(TARGET_J2, 3, 4, 1, 1);
    settle();

    // Forced inserts turned on during traffic
    start_background();
    gen.start(0, 0);
    run_to(0, 8 * WORDS_PER_ROW);
    wait_gen(0, 8 * WORDS_PER_ROW);
    for (int slot = 0; slot < NUM_SLOTS; slot++) begin
      value = gen.path_config(slot) | extra[slot];
      case (slot % 4)
        0: value |= 1 << CFG_FORCE_B3;
        1: value |= 1 << CFG_FORCE_RDI;
        2: value |= 1 << CFG_FORCE_VT_RDI;
        default: value |= 1 << CFG_FORCE_BIP2;
      endcase
      if (slot % 8 < 4) write_config(TARGET_HO_CFG, slot, 0, 0, value);
    end
    run_to(2, 0);
    wait_gen(2, 0);
    $display("config: forced inserts checked for one frame");

    // Only the rows of J1, B3, C2 and G1 from here on, to wrap 16-byte and 64-byte traces.
    // Four rows keep two J1 of a path more than 4,000 words apart, the time a fetch may take.
    background_on = 0;
    for (int slot = 0; slot < NUM_SLOTS; slot++)
      write_config(TARGET_HO_CFG, slot, 0, 0, gen.path_config(slot) | extra[slot]);
    drain_link();
    wait_words();
    foreach (gen.row_on[row]) gen.row_on[row] = (row >= 3 && row <= 6);
    gen.find(9, KIND_J1, j1_words);
    slot = 1;
    for (int other = 1; other < NUM_SLOTS; other++)
      if (other % 3 != 0 && j1_words[other * 32] > j1_words[slot * 32]) slot = other;
    for (int frame = 2; frame <= 16; frame++) begin
      run_to(frame + 1, 0);
      if (frame == 9) begin
        // Land one rewrite about 1.3 us ahead of the J1 that asks for the next byte, which must then be new
        wait_gen(frame, j1_words[slot * 32] - 130);
        rx_accept_edge.delete();
        write_trace(0, slot, 0, 1, random_text());
        wait_taken(3);
        $display("config: J1 trace of slot %0d rewritten %0.0f ns before its J1", slot,
                 (j1_words[slot * 32] - gen.word) * core_period);
        write_trace(0, 12, 0, 3, random_text());
      end
    end
    wait_words();
  endtask

  // VC-12s in 16 VC-4s, rows without idle cycles, two superframes of J2
  task automatic run_vc12_rows();
    int step;
    watchdog_ns = 4 * WORDS_PER_FRAME * core_period * 1.5;
    for (int lane = 0; lane < 4; lane++)
      for (int first = 0; first < 12; first += 3) gen.map_vc4(lane, first, $urandom_range(86), 0, 34);

    // Justify every pointer of a lane once a superframe, at the H3 of frames 3 and 7 and at the V3
    // of SPEs 2 and 6. Lanes 0 and 1 move back first, lanes 2 and 3 forward, unless a VC-4 of the
    // lane starts at position 0.
    for (int lane = 0; lane < 4; lane++) begin
      step = (lane < 2) ? -1 : 1;
      for (int first = 0; first < 12; first++) if (gen.pointer[4 * first + lane] == 0) step = 1;
      for (int first = 0; first < 12; first++) begin
        gen.justify_spe(4 * first + lane, 3, step);
        gen.justify_spe(4 * first + lane, 7, -step);
        gen.justify_vt(4 * first + lane, 2, (lane < 2) ? -1 : 1);
        gen.justify_vt(4 * first + lane, 6, (lane < 2) ? 1 : -1);
      end
    end

    power_up();
    read_identity();
    configure_paths('{default: 0});
    write_j1_traces(0);
    for (int slot = 0; slot < NUM_SLOTS; slot++)
      for (int vt = 0; vt < 21; vt++) write_trace(1, slot, vt, 0, random_text());
    write_labels(2);
    settle();

    // Run the SPE that carries every J2, in two superframes, with trace reads and writes to
    // words not in use competing for the trace memories
    background_vt = 0;
    start_background();
    fork
      trace_traffic();
    join_none
    for (int superframe = 0; superframe < 2; superframe++) begin
      gen.start(2 + 4 * superframe, 2 * WORDS_PER_ROW);
      run_to(3 + 4 * superframe, 5 * WORDS_PER_ROW);
      wait_words();
      $display("vc12_rows: J2 SPE of superframe %0d sent, %0d J2 bytes checked, %0d errors", superframe,
               model.count_kind[KIND_J2], error_total());
    end
    trace_traffic_on = 0;
  endtask

  // Trace reads and writes to J2 bytes 8 to 15 and J1 words 4 to 7, which no J byte of the run uses
  bit trace_traffic_on;

  task automatic trace_traffic();
    int slot;
    trace_traffic_on = 1;
    while (trace_traffic_on) begin
      while (rx_queue.size() > 12) @(posedge clk_rx);
      slot = $urandom_range(47);
      case ($urandom_range(3))
        0: write_trace(1, slot, $urandom_range(20), 1, random_text());
        1: write_trace(0, slot, 0, $urandom_range(7, 4), random_text());
        2: read_config(TARGET_J2, slot, $urandom_range(20), $urandom_range(1), $urandom_range(1));
        default: read_config(TARGET_J1, slot, 0, $urandom_range(7), $urandom_range(1));
      endcase
    end
  endtask

  // Mapping and set-up of the reset runs
  logic [31:0] reset_extra[NUM_SLOTS];

  task automatic reset_setup();
    for (int in_lane = 0; in_lane < 12; in_lane++) begin
      gen.map_vt(4 * in_lane, 0, $urandom_range(782), 0, 1);
      gen.map_vt(4 * in_lane + 2, 1, $urandom_range(782), 0, 1);
      gen.map_sts1(4 * in_lane + 3, $urandom_range(782));
    end
    for (int first = 0; first < 12; first += 3) gen.map_concat(1, first, 3, $urandom_range(782));
    foreach (reset_extra[slot]) reset_extra[slot] = random_c2();
  endtask

  task automatic reconfigure();
    configure_paths(reset_extra);
    write_j1_traces(0);
    write_labels(7);
  endtask

  // Wait for a count of link words to be taken
  task automatic wait_taken(int count);
    while (rx_accept_edge.size() < count) @(posedge clk_rx);
  endtask

  // Resets of the core domain, alone and with the rx domain
  task automatic run_resets_core();
    int slot;
    watchdog_ns = 3.0e6;
    reset_setup();
    power_up();
    read_identity();
    reconfigure();
    settle();
    start_background();
    gen.start(0, $urandom_range(WORDS_PER_FRAME - 1));
    run_words(1000000);

    // Core reset alone in mid-traffic, at the minimum length
    for (int index = 0; index < 2; index++) begin
      repeat ($urandom_range(3000, 500)) @(posedge clk_core);
      #($urandom_range(9000) / 1000.0);
      $display("resets_core: core reset in mid-traffic at %0.3f ns", $realtime);
      core_reset();
      wait_ready((INIT_CYCLES + 200) * core_period);
      reconfigure();
    end

    // Core reset after each word of a trace write whose text looks like link packets
    for (int cut = 1; cut <= 3; cut++) begin
      background_on = 0;
      drain_link();
      rx_accept_edge.delete();
      slot = master_slot(cut);
      write_trace(0, slot, 0, 0, {ho_record(slot, 0, 7), read_request(TARGET_IDENTITY, 0, 0, 0, 0)});
      wait_taken(cut);
      #($urandom_range(12000) / 1000.0);
      $display("resets_core: core reset after word %0d of a trace write", cut);
      core_reset();
      wait_ready((INIT_CYCLES + 200) * core_period);
      drain_link();
      read_config(TARGET_J1, slot, 0, 0, 0);
      read_config(TARGET_HO_CFG, slot, 0, 0, 0);
      drain_link();
      reconfigure();
      start_background();
    end

    // Core reset with a read outstanding
    background_on = 0;
    drain_link();
    ret_hold = 1;
    rx_accept_edge.delete();
    read_config(TARGET_HO_CFG, 3, 0, 0, 0);
    read_config(TARGET_IDENTITY, 0, 0, 0, 0);
    wait_taken(2);
    repeat ($urandom_range(40, 1)) @(posedge clk_rx);
    $display("resets_core: core reset with two reads outstanding");
    core_reset();
    ret_hold = 0;
    wait_ready((INIT_CYCLES + 200) * core_period);
    read_identity();
    reconfigure();

    // Core reset swept over a record crossing, and over trace reads and writes in each trace memory
    for (int step = 0; step < 15; step++) begin
      drain_link();
      rx_accept_edge.delete();
      slot = (step / 3 % 3 == 0) ? 4 : (step / 3 % 3 == 1) ? 25 : 42;
      case (step % 3)
        0: send(ho_record(master_slot(step % 4), step, 7));
        1: read_config(TARGET_J2, slot, step, step % 2, 0);
        default: write_trace(1, slot, step, step % 2, random_text());
      endcase
      wait_taken(1);
      #(0.9 + 9.7 * step);
      core_reset();
      send(ho_record(master_slot(3), step + 1, 3));
      wait_ready((INIT_CYCLES + 200) * core_period);
      reconfigure();
    end
    $display("resets_core: core reset swept over record and trace crossings");

    // Both resets together, at the minimum length, from random states
    start_background();
    for (int index = 0; index < 3; index++) begin
      repeat ($urandom_range(2000, 300)) @(posedge clk_core);
      #($urandom_range(9000) / 1000.0);
      $display("resets_core: both resets at %0.3f ns", $realtime);
      both_reset();
      wait_ready((INIT_CYCLES + 200) * core_period);
      reconfigure();
    end
    repeat (3000) @(posedge clk_core);
    gen_words_left = 0;
  endtask

  // Resets of the rx domain alone
  task automatic run_resets_rx();
    int slot;
    logic [63:0] text;
    watchdog_ns = 2.0e6;
    reset_setup();
    power_up();
    read_identity();
    reconfigure();
    settle();
    start_background();
    gen.start(0, $urandom_range(WORDS_PER_FRAME - 1));
    run_words(1000000);

    // Rx reset alone in mid-traffic, at the minimum length
    for (int index = 0; index < 4; index++) begin
      repeat ($urandom_range(2000, 200)) @(posedge clk_core);
      #($urandom_range(9000) / 1000.0);
      $display("resets_rx: rx reset in mid-traffic at %0.3f ns", $realtime);
      rx_reset();
      expect_rx_ready(50 * RX_PERIOD);
    end

    // Rx reset after each word of a trace write
    for (int cut = 1; cut <= 3; cut++) begin
      background_on = 0;
      drain_link();
      rx_accept_edge.delete();
      slot = master_slot(cut);
      text = {ho_record(slot, 0, 7), read_request(TARGET_IDENTITY, 0, 0, 0, 0)};
      write_trace(0, slot, 0, 0, text);
      send(ho_record(slot, 1, 2));
      wait_taken(cut);
      #($urandom_range(12000) / 1000.0);
      $display("resets_rx: rx reset after word %0d of a trace write", cut);
      rx_reset();
      expect_rx_ready(50 * RX_PERIOD);
      #(TRACE_WRITE_NS);
      read_config(TARGET_J1, slot, 0, 0, 0);
      read_config(TARGET_J1, slot, 0, 0, 1);
      drain_link();
      start_background();
    end

    // Rx reset with a read outstanding
    background_on = 0;
    drain_link();
    ret_hold = 1;
    rx_accept_edge.delete();
    read_config(TARGET_HO_CFG, 6, 0, 0, 0);
    read_config(TARGET_J1, 6, 0, 0, 0);
    wait_taken(2);
    repeat ($urandom_range(40, 1)) @(posedge clk_rx);
    $display("resets_rx: rx reset with two reads outstanding");
    read_config(TARGET_IDENTITY, 0, 0, 0, 0);
    rx_reset();
    ret_hold = 0;
    expect_rx_ready(50 * RX_PERIOD);
    drain_link();

    // Rx reset swept over the crossing of one record
    for (int step = 0; step < 16; step++) begin
      drain_link();
      rx_accept_edge.delete();
      send(ho_record(master_slot(step % 4), step, step % 8));
      send(vt_record(4 * $urandom_range(11), $urandom_range(27), step, 1, step % 8));
      wait_taken(1);
      #(0.7 + 3.3 * step);
      rx_reset();
      expect_rx_ready(50 * RX_PERIOD);
    end
    $display("resets_rx: rx reset swept over a record crossing");

    // Random times with background traffic
    start_background();
    for (int index = 0; index < 6; index++) begin
      repeat ($urandom_range(1500, 100)) @(posedge clk_core);
      #($urandom_range(9000) / 1000.0);
      rx_reset($urandom_range(2) == 0 ? 200.0 : RESET_MIN);
      expect_rx_ready(50 * RX_PERIOD);
    end
    repeat (3000) @(posedge clk_core);
    gen_words_left = 0;
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($value$plusargs("frames=%d", frames_override));
    void'($urandom(seed));
    model = new();
    gen = new();
    $display("%s: seed %0d, clk_core period %0.3f ns", test_name, seed, core_period);
    case (test_name)
      "workload": run_workload();
      "sts48c": run_sts48c();
      "vt_equal_ptr": run_vt_equal_ptr();
      "rei_totals": run_rei_totals();
      "merge_race": run_merge_race();
      "out_stall": run_out_stall();
      "ret_backpressure": run_ret_backpressure();
      "malformed": run_malformed();
      "config": run_config();
      "vc12_rows": run_vc12_rows();
      "resets_core": run_resets_core();
      "resets_rx": run_resets_rx();
      default: begin
        $display("BENCH FAIL: unknown test %s", test_name);
        $finish;
      end
    endcase
    finish_run();
  end

endmodule
