// Hatchetfish-TPOH top-level testbench

module tpoh_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import tpoh_model_pkg::*;
  import tpoh_frame_pkg::*;

  localparam real RX_PERIOD = 12.86;
  localparam real RESET_MIN = 5 * RX_PERIOD;
  localparam int INIT_CYCLES = 1024;
  localparam int RETURN_DEPTH = 8;
  localparam int ANSWER_CYCLES = 8;
  localparam int FETCH_MARGIN = 40;

  // Clocks and resets
  real core_period = 10.0;
  real rx_phase;
  real rx_shift;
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

  // A run with +seed starts clk_rx later than clk_core by a part of its period drawn from the seed, in
  // steps of 10 ps. Without +seed both clocks start together.
  initial begin
    int phase_seed;
    real spread;
    void'($value$plusargs("period_ns=%f", core_period));
    if ($value$plusargs("seed=%d", phase_seed)) begin
      spread = 0.6180339887 * ((phase_seed < 0) ? -phase_seed : phase_seed);
      rx_shift = $floor(1286.0 * (spread - $floor(spread))) * RX_PERIOD / 1286.0;
    end else begin
      phase_seed = 1;
    end
    rx_phase = 0.61 + (phase_seed % 37) * 0.317;
    $display("clocks: clk_rx starts %0.3f ns after clk_core, %0.4f of its period", rx_shift, rx_shift / RX_PERIOD);
    #(rx_phase);
    if (rx_shift > 0.0) begin
      fork
        forever #(core_period / 2.0) clk_core = ~clk_core;
        begin
          #(rx_shift);
          forever #(RX_PERIOD / 2.0) clk_rx = ~clk_rx;
        end
      join_none
    end else begin
      fork
        forever #(core_period / 2.0) clk_core = ~clk_core;
        forever #(RX_PERIOD / 2.0) clk_rx = ~clk_rx;
      join_none
    end
  end

  // Frame-locked records: the totals of each path, the VTs that take part, and for each path the
  // next step and the link's acceptance of the record its next insertion must carry
  localparam int LOCK_HO_STEPS = 16;
  localparam int LOCK_VT_STEPS = 8;
  localparam int LOCK_HO_TOTALS[LOCK_HO_STEPS] = '{120, 127, 128, 129, 131, 132, 135, 136, 143, 144, 151, 159, 160,
                                                    160, 167, 168};
  localparam int LOCK_VT_TOTALS[LOCK_VT_STEPS] = '{7, 5, 8, 1, 9, 9, 9, 0};
  localparam int LOCK_KEYS = NUM_SLOTS + NUM_SLOTS * NUM_VTS;
  localparam int LOCK_CYCLES = 64;

  typedef struct {
    longint due_edge;
    int key;
  } lock_due_t;

  bit lock_on;
  bit lock_hold;
  bit lock_flat;
  bit lock_vt[NUM_SLOTS * NUM_VTS];
  int lock_step[LOCK_KEYS];
  bit lock_pending[LOCK_KEYS];
  bit lock_taken[LOCK_KEYS];
  real lock_taken_time[LOCK_KEYS];
  longint lock_taken_edge[LOCK_KEYS];
  logic [7:0] lock_seen_codes[LOCK_KEYS];
  logic [1:0] lock_seen_rdi[LOCK_KEYS];
  lock_due_t lock_due[$];
  lock_due_t lock_entry;
  int lock_checks;
  real lock_least_ns = 1.0e9;
  longint lock_least_cycles = 1000000000;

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

  // Exact checks of the VT force run
  bit force_watch;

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
        if (lock_on) lock_note(word);
        word.idle_ns = model.idle_ns;
        expected.push_back(word);
        offer_taken = 1;
      end

      // Send the locked records that are due
      while (lock_due.size() > 0 && lock_due[0].due_edge <= core_edge && !lock_hold) begin
        lock_entry = lock_due.pop_front();
        lock_send(lock_entry.key);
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
            if (force_watch) check_force_word(word, pay_out_data, $realtime);
            words_out++;
            last_out_time = $realtime;
            last_out_edge = core_edge;
            head_shown = 0;
            if (lock_on) lock_codes(word, pay_out_data);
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
    int lock_key;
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

  // A core reset reaches the link outputs at one of the first three clk_rx edges after it
  localparam int CORE_RESET_EDGES = 3;
  longint core_fall_edge;
  int rx_dropped;

  always @(posedge clk_rx) begin
    rx_edge++;
    if (checking) begin
      // Check reset and sweep
      if (!rst_rx_n || (!rst_core_n && rx_edge > core_fall_edge + CORE_RESET_EDGES)) begin
        if (rx_ready !== 1'b0) fail("rx_ready high during a reset");
        if (ret_valid !== 1'b0) fail("ret_valid high during a reset");
        ret_held = 0;
      end else if ($realtime < core_release_time + INIT_CYCLES * core_period) begin
        if (rx_ready !== 1'b0) fail("rx_ready high during the initialization sweep");
      end

      // Take link words, and drop those that a core reset meets
      if (rst_rx_n && rx_valid && rx_ready === 1'b1) begin
        if (rx_queue[0].lock_key >= 0) lock_accepted(rx_queue[0].lock_key);
        if (reads_open >= RETURN_DEPTH) fail("word taken while 8 reads were unanswered");
        if (rx_data[31:28] == 4'(TYPE_READ) && !rx_queue[0].continues && rst_core_n) reads_open++;
        if (rst_core_n) begin
          model.rx_word(rx_data, $realtime);
        end else begin
          model.rx_word_lost(rx_data);
          rx_dropped++;
        end
        if (force_watch) note_force_record(rx_data, rx_queue[0].continues, $realtime);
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
      if (rst_rx_n && ret_valid === 1'b1) begin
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

  // Check that rx_ready and ret_valid change only at rising clk_rx edges, or at once with rst_rx_n
  real rx_rise_time;

  always @(posedge clk_rx) rx_rise_time = $realtime;

  always @(rx_ready or ret_valid) begin
    if (checking && rst_rx_n === 1'b1 && $realtime != rx_rise_time)
      fail($sformatf("rx_ready %b or ret_valid %b changed %0.3f ns after a clk_rx edge", rx_ready, ret_valid,
                     $realtime - rx_rise_time));
  end

  // ---------------------------------------------------------------
  // Link requests

  task automatic send(logic [31:0] data, bit continues = 0, int lock_key = -1);
    link_word_t entry;
    entry.data = data;
    entry.continues = continues;
    entry.lock_key = lock_key;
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

  // Hold the payload for a number of core cycles once the words asked for so far are taken
  task automatic pause_payload(int cycles);
    while (gen_words_left > 0 || gen.extra_data.size() > 0) @(posedge clk_core);
    repeat (cycles) @(posedge clk_core);
  endtask

  // Send words of transport overhead only, which touch no context
  task automatic fill_payload(int words);
    logic [63:0] tags;
    for (int index = 0; index < words; index++) begin
      for (int lane = 0; lane < 4; lane++) tags[16 * lane +: 16] = {4'(KIND_TOH), 12'($urandom)};
      gen.extra_data.push_back($urandom);
      gen.extra_tags.push_back(tags);
    end
    gen_on = 1;
    while (gen.extra_data.size() > 0) @(posedge clk_core);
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
    core_fall_edge = rx_edge;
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
    watchdog_ns = 8 * WORDS_PER_FRAME * core_period * 1.5;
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

    // Check four more folded B3 bytes
    // Each carries new random partials through every fold stage, so a stuck stage bit passes
    // only if it would have been the stuck value in all six.
    run_to(6, 5 * WORDS_PER_ROW);
    wait_words();
    b3_write_phase();
  endtask

  // B3 across HO_CFG writes
  // In lane 1, slot 21 goes between its own path with slot 25 and another master with force_b3, and
  // slot 25 joins and leaves that path. In lane 2, slot 14 goes between the STS-48c path and its own
  // path with slot 18 and force_b3. Slot 23 (lane 3) and slot 4 (lane 0) join and leave the STS-48c
  // path, which slot 0 stays in. Every word carries a B3 of slots 0, 21, 14 and 23.
  localparam int B3_WRITTEN = 5;
  localparam int B3_ROUNDS = 6;
  localparam int B3_ROUND_WORDS = 48;
  localparam int B3_WRITE_GAP = 9;
  localparam int B3_WRITTEN_SLOT[B3_WRITTEN] = '{21, 25, 14, 23, 4};
  localparam logic [31:0] B3_VALUES[B3_WRITTEN][2] = '{
    '{32'h0000_0005, 32'h0000_4000},
    '{32'h0000_0005, 32'h0000_0006},
    '{32'h0000_0013, 32'h0000_4003},
    '{32'h0000_0015, 32'h0000_0005},
    '{32'h0000_0011, 32'h0000_0001}};
  localparam int B3_PREV_SLOT[7] = '{0, 21, 14, 23, 4, 25, 18};
  localparam int B3_PREV_WORD[7] = '{0, 0, 0, 0, 1, 1, 1};
  localparam logic [7:0] B3_PREV[7] = '{8'h1d, 8'he5, 8'h96, 8'h71, 8'h3a, 8'h82, 8'h4b};

  bit b3_watch_on;
  int b3_checked;
  int b3_open;

  // Check each B3 as it leaves against the values that the 240 ns rule leaves open
  // The words are kept here as they are taken, so the payload monitor is not touched.
  task automatic watch_b3();
    word_t taken[$];
    word_t word;
    logic [15:0] tag;
    logic [7:0] out;
    while (b3_watch_on) begin
      @(posedge clk_core);
      if (rst_core_n && pay_out_valid === 1'b1 && pay_out_ready && taken.size() > 0) begin
        word = taken.pop_front();
        for (int lane = 0; lane < 4; lane++) begin
          tag = word.tag[16 * lane +: 16];
          if (int'(tag[15:12]) != KIND_B3) continue;
          out = pay_out_data[8 * lane +: 8];
          model.b3_values(int'(tag[10:5]), word.t_in - UPDATE_NS, word.t_in);
          b3_checked++;
          if (model.value_scratch.size() > 1) b3_open++;
          if (!model.in_list(out))
            fail($sformatf("b3_write: B3 of slot %0d taken at %0.1f ns is %02h, allowed %s", int'(tag[10:5]),
                           word.t_in, out, model.list_text(model.value_scratch)));
        end
      end
      if (rst_core_n && pay_in_valid && pay_in_ready === 1'b1) begin
        word.tag = pay_in_tag;
        word.t_in = $realtime;
        taken.push_back(word);
      end
    end
  endtask

  // Queue one hand-made word
  function automatic void push_word(logic [63:0] tags, logic [31:0] data);
    gen.extra_data.push_back(data);
    gen.extra_tags.push_back(tags);
  endfunction

  task automatic b3_write_phase();
    logic [63:0] tags;
    logic [63:0] toh;
    logic [31:0] data;
    int stream_start;
    int total;
    int due;
    real start;
    background_on = 0;
    gen_words_left = 0;
    wait_words();
    drain_link();
    toh = {4{4'(KIND_TOH), 12'd0}};

    // Configure the paths
    write_config(TARGET_HO_CFG, 0, 0, 0, 32'h0000_0010);
    write_config(TARGET_HO_CFG, 18, 0, 0, 32'h0000_0003);
    for (int index = 0; index < B3_WRITTEN; index++)
      write_config(TARGET_HO_CFG, B3_WRITTEN_SLOT[index], 0, 0, B3_VALUES[index][0]);
    drain_link();

    // Finish each slot's BIP-8 on a chosen value, then keep 16 words clear of spe_first
    for (int pass = 0; pass < 2; pass++) begin
      for (int word = 0; word < 2; word++) begin
        tags = toh;
        data = $urandom;
        foreach (B3_PREV_SLOT[index]) begin
          if (B3_PREV_WORD[index] != word) continue;
          tags[16 * (B3_PREV_SLOT[index] % 4) +: 16] = make_tag(KIND_FIXED_STUFF, 1, B3_PREV_SLOT[index], 0);
          if (pass == 0) data[8 * (B3_PREV_SLOT[index] % 4) +: 8] = B3_PREV[index];
        end
        push_word(tags, data);
      end
    end
    for (int index = 0; index < 16; index++) push_word(toh, $urandom);
    stream_start = gen.extra_data.size();

    // Send a B3 of slots 0, 21, 14 and 23 in every word
    tags = {make_tag(KIND_B3, 0, 23, 0), make_tag(KIND_B3, 0, 14, 0), make_tag(KIND_B3, 0, 21, 0), make_tag(KIND_B3, 0, 0, 0)};
    for (int index = 0; index < (B3_ROUNDS + 1) * B3_ROUND_WORDS; index++) push_word(tags, $urandom);
    total = gen.extra_data.size();
    b3_checked = 0;
    b3_open = 0;
    b3_watch_on = 1;
    fork
      watch_b3();
    join_none
    gen_on = 1;

    // Write each slot once a round, the slots 9 words apart
    start = $realtime;
    for (int round = 0; round < B3_ROUNDS; round++) begin
      for (int index = 0; index < B3_WRITTEN; index++) begin
        due = stream_start + round * B3_ROUND_WORDS + index * B3_WRITE_GAP;
        while (total - gen.extra_data.size() < due && $realtime - start < 100000.0) @(posedge clk_core);
        write_config(TARGET_HO_CFG, B3_WRITTEN_SLOT[index], 0, 0, B3_VALUES[index][(round + 1) % 2]);
      end
      $display("b3_write: round %0d written, %0d B3 bytes checked", round, b3_checked);
    end
    wait_words();
    drain_link();
    repeat (20) @(posedge clk_core);
    b3_watch_on = 0;

    $display("b3_write: %0d B3 bytes checked against the 240 ns rule, %0d of them inside a write's window",
             b3_checked, b3_open);
    if (b3_checked != 4 * (B3_ROUNDS + 1) * B3_ROUND_WORDS)
      fail($sformatf("b3_write: %0d B3 bytes checked, expected %0d", b3_checked, 4 * (B3_ROUNDS + 1) * B3_ROUND_WORDS));
    if (b3_open == 0) fail("b3_write: no B3 was taken inside a write's window");
  endtask

  // Standalone run of the B3 write checks
  task automatic run_b3_write();
    watchdog_ns = 100000.0;
    power_up();
    read_identity();
    b3_write_phase();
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

    // Words of transport overhead before each later superframe keep its first J1 of a path the fetch
    // time after the last. They are traffic, not a pause, so that a rewrite more than 8,000 cycles after
    // the second burst still counts as late for the third.
    for (int superframe = 0; superframe < 3; superframe++) begin
      if (superframe > 0) fill_payload(FETCH_CYCLES - 2 * WORDS_PER_ROW + FETCH_MARGIN);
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
    watchdog_ns = (frames + 6) * WORDS_PER_FRAME * core_period * 1.5;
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

    // Send records after each frame's G1 row, so every G1 sees them settled. The five rows of a frame
    // are followed by a pause, so that the J1s of a path come the fetch time apart.
    for (int frame = 0; frame < frames; frame++) begin
      if (frame > 0) begin
        run_to(frame, 0);
        pause_payload(FETCH_CYCLES - 5 * WORDS_PER_ROW + FETCH_MARGIN);
      end
      run_to(frame, 7 * WORDS_PER_ROW);
      wait_gen(frame, 7 * WORDS_PER_ROW);
      case (frame)
        0: begin
          send(ho_record(slot_pair, 5, 1));
          send(ho_record(slot_backlog, 10, 0));
          send(ho_record(slot_wrap, 250, 2));
          send(ho_record(slot_double, 100, 0));

          // Align the free totals of lanes 0 and 1 one below a power of two
          // The step in the next frame then carries through every total bit below it.
          for (int in_lane = 0; in_lane < 12; in_lane++) begin
            send(ho_record(4 * in_lane + 1, (1 << (in_lane % 7 + 1)) - 1, 0));
            if (in_lane >= 4) send(ho_record(4 * in_lane, (1 << (in_lane % 7 + 1)) - 1, 0));
          end
        end
        1: begin
          send(ho_record(slot_pair, 8, 1));
          send(ho_record(slot_pair, 11, 3));
          send(ho_record(slot_backlog, 40, 0));
          send(ho_record(slot_wrap, 4, 2));
          send(ho_record(slot_double, 108, 0));
          send(ho_record(slot_double, 116, 0));
          for (int in_lane = 0; in_lane < 12; in_lane++) begin
            send(ho_record(4 * in_lane + 1, 1 << (in_lane % 7 + 1), 0));
            if (in_lane >= 4) send(ho_record(4 * in_lane, 1 << (in_lane % 7 + 1), 0));
          end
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
    run_to(frames, 0);
    pause_payload(FETCH_CYCLES - 5 * WORDS_PER_ROW + FETCH_MARGIN);
    run_to(frames, 7 * WORDS_PER_ROW);
    wait_words();
    rei_locked();
  endtask

  // Frame-locked REI, RDI and ERDI on every slot and on 16 VTs of each lane. Each path gets its next
  // record once the insertion before has left the block, and the run checks that the record was
  // taken by the link 240 ns and 64 cycles before the insertion that must carry it, so the outcome
  // does not depend on the clock ratio.
  task automatic rei_locked();
    string bad;
    bit vt2;
    int count;
    int frames[$];
    int vts;
    int slots;
    int missing;
    if (!$value$plusargs("bad_stimulus=%s", bad)) bad = "";
    lock_flat = (bad == "totals");

    // Every slot is an STS-1 with its G1 in frame row 6. Slots 0, 5, 10 and 11 of each lane, whose
    // numbers in the lane take each bit both ways, carry VT1.5 or VT2 with their V5s or K4s in the same
    // row. VT 0, the highest VT and two between them, which move with the slot, take part.
    vts = 0;
    foreach (lock_vt[index]) lock_vt[index] = 0;
    for (int slot = 0; slot < NUM_SLOTS; slot++) begin
      gen.map_sts1(slot, 0);
      if (!(slot / 4 inside {0, 5, 10, 11})) continue;
      vt2 = (slot / 4 + slot % 4) % 2 == 1;
      gen.map_vt(slot, vt2, 0, vt2 ? 12 : 9, 0);
      count = gen.vt_count(slot);
      lock_vt[slot * NUM_VTS] = 1;
      lock_vt[slot * NUM_VTS + 1 + (2 * (slot / 4)) % (count - 2)] = 1;
      lock_vt[slot * NUM_VTS + 1 + (2 * (slot / 4) + 1) % (count - 2)] = 1;
      lock_vt[slot * NUM_VTS + count - 1] = 1;
      vts += 4;
    end

    // Row 6 of the frames whose SPE carries the K4s (0 modulo 4) and the V5s (1 modulo 4), 16 rows
    // in all. The bad stimulus for the fetch check adds the J1 row and the frames of the J2s.
    foreach (gen.row_on[row]) gen.row_on[row] = (row == 6) || (bad == "fetch" && row == 3);
    for (int index = 0; index < LOCK_HO_STEPS; index++) begin
      frames.push_back(4 * (index / 2) + index % 2);
      if (bad == "fetch" && index % 2 == 1) frames.push_back(4 * (index / 2) + 2);
    end

    // Start from a core reset, with nothing on the link that it could keep
    background_on = 0;
    drain_link();
    #(RESET_LOSS_NS);
    $display("rei_totals: core reset, then frame-locked records for %0d slots and %0d VTs", NUM_SLOTS, vts);
    core_reset();
    wait_ready((INIT_CYCLES + 200) * core_period);
    drain_link();

    // First record of every path
    foreach (lock_step[key]) begin
      lock_step[key] = 0;
      lock_pending[key] = 0;
      lock_seen_codes[key] = 0;
      lock_seen_rdi[key] = 0;
    end
    lock_checks = 0;
    lock_hold = (bad == "records");
    model.shadow_on = 1;
    lock_on = 1;
    for (int key = 0; key < LOCK_KEYS; key++) if (key < NUM_SLOTS || lock_vt[key - NUM_SLOTS]) lock_send(key);
    drain_link();
    lock_settle();

    // One row at a time, up to column 61, where the last V5 or K4 of the row is. Records follow the
    // G1s and V5s as they leave, and the next row waits until the link has taken them all. The bad
    // stimulus for the margin check holds them to the row's end and does not wait.
    foreach (frames[index]) begin
      gen.start(frames[index], ((bad == "fetch") ? 3 : 6) * WORDS_PER_ROW);
      run_to(frames[index], 6 * WORDS_PER_ROW + 62 * 12);
      wait_words();
      lock_hold = 0;
      while (lock_due.size() > 0) @(posedge clk_core);
      lock_hold = (bad == "records");
      drain_link();
      if (bad != "records") lock_settle();
    end
    lock_on = 0;
    model.shadow_on = 0;
    $display("rei_totals: %0d frame-locked rows sent, %0d records checked at the insertion that carries them",
             frames.size(), lock_checks);
    $display("rei_totals: least margin from the link to that insertion %0.1f ns and %0d cycles", lock_least_ns,
             lock_least_cycles);

    // Shadows and codes
    slots = model.shadow_report("rei_totals", 0);
    count = model.shadow_report("rei_totals", 1);
    if (slots != NUM_SLOTS) fail($sformatf("rei_totals: REI shadows followed %0d slots, expected %0d", slots, NUM_SLOTS));
    if (count != vts) fail($sformatf("rei_totals: REI shadows followed %0d VTs, expected %0d", count, vts));
    missing = 0;
    for (int key = 0; key < LOCK_KEYS; key++) begin
      if (key < NUM_SLOTS) begin
        if (lock_seen_codes[key] != 8'hFF) begin
          missing++;
          fail($sformatf("rei_totals: G1s of slot %0d carried RDI codes %08b only", key, lock_seen_codes[key]));
        end
      end else if (lock_vt[key - NUM_SLOTS] && (lock_seen_codes[key] != 8'hFF || lock_seen_rdi[key] != 2'b11)) begin
        missing++;
        fail($sformatf("rei_totals: VT %0d.%0d carried ERDI codes %08b and RDI %02b only", (key - NUM_SLOTS) / NUM_VTS,
                       (key - NUM_SLOTS) % NUM_VTS, lock_seen_codes[key], lock_seen_rdi[key]));
      end
    end
    if (missing == 0)
      $display("rei_totals: every slot sent all eight G1 RDI codes, every VT both V5 RDI values and all eight K4 ERDI codes");
  endtask

  // Wait until a record taken by the link now would reach every insertion that follows
  task automatic lock_settle();
    #(UPDATE_NS);
    repeat (LOCK_CYCLES) @(posedge clk_core);
  endtask

  // Record of a path for one step. The RDI and ERDI codes step with the path, so that each path
  // cycles through all codes.
  function automatic logic [31:0] lock_record(int key, int step);
    int index;
    int slot;
    int vt;
    if (key < NUM_SLOTS) return ho_record(key, lock_flat ? 8 * step : LOCK_HO_TOTALS[step], (step + key / 4) % 8);
    index = key - NUM_SLOTS;
    slot = index / NUM_VTS;
    vt = index % NUM_VTS;
    return vt_record(slot, vt, lock_flat ? 0 : LOCK_VT_TOTALS[step], (step + vt) % 2, (step + slot / 4 + vt) % 8);
  endfunction

  task automatic lock_send(int key);
    if (lock_step[key] >= ((key < NUM_SLOTS) ? LOCK_HO_STEPS : LOCK_VT_STEPS)) return;
    send(lock_record(key, lock_step[key]), 0, key);
    lock_step[key]++;
    lock_pending[key] = 1;
    lock_taken[key] = 0;
  endtask

  function automatic void lock_accepted(int key);
    lock_taken[key] = 1;
    lock_taken_time[key] = $realtime;
    lock_taken_edge[key] = core_edge;
  endfunction

  // Check the margin of the record that a G1, V5 or K4 taken at pay_in must carry, and plan the next
  // record of a G1 or V5 for the edge after the byte has left
  function automatic void lock_note(word_t word);
    logic [15:0] tag;
    int kind;
    int key;
    real margin_ns;
    longint margin_cycles;
    lock_due_t entry;
    for (int lane = 0; lane < 4; lane++) begin
      tag = word.tag[16 * lane +: 16];
      kind = int'(tag[15:12]);
      if (malformed(tag, lane)) continue;
      if (kind == KIND_G1) key = int'(tag[10:5]);
      else if ((kind == KIND_V5 || kind == KIND_K4) && lock_vt[int'(tag[10:5]) * NUM_VTS + int'(tag[4:0])])
        key = NUM_SLOTS + int'(tag[10:5]) * NUM_VTS + int'(tag[4:0]);
      else continue;
      if (lock_pending[key]) begin
        if (!lock_taken[key]) begin
          fail($sformatf("stimulus: locked record %08h not taken by the link before word %0d", lock_record(key,
                         lock_step[key] - 1), word.serial));
        end else begin
          margin_ns = word.t_in - lock_taken_time[key];
          margin_cycles = word.edge_in - lock_taken_edge[key];
          lock_checks++;
          if (margin_ns < lock_least_ns) lock_least_ns = margin_ns;
          if (margin_cycles < lock_least_cycles) lock_least_cycles = margin_cycles;
          if (margin_ns < UPDATE_NS || margin_cycles < LOCK_CYCLES)
            fail($sformatf("stimulus: locked record %08h taken %0.1f ns and %0d cycles before word %0d, which must carry it",
                           lock_record(key, lock_step[key] - 1), margin_ns, margin_cycles, word.serial));
        end
        if (kind != KIND_K4) lock_pending[key] = 0;
      end
      if (kind != KIND_K4) begin
        entry.due_edge = word.edge_in + 8;
        entry.key = key;
        lock_due.push_back(entry);
      end
    end
  endfunction

  // Collect the RDI and ERDI codes sent on the paths of the locked part
  function automatic void lock_codes(word_t word, logic [31:0] out);
    logic [15:0] tag;
    logic [7:0] value;
    int kind;
    int index;
    for (int lane = 0; lane < 4; lane++) begin
      tag = word.tag[16 * lane +: 16];
      value = out[8 * lane +: 8];
      kind = int'(tag[15:12]);
      index = int'(tag[10:5]) * NUM_VTS + int'(tag[4:0]);
      if (malformed(tag, lane)) continue;
      if (kind == KIND_G1) lock_seen_codes[int'(tag[10:5])][value[3:1]] = 1'b1;
      if (kind == KIND_K4 && lock_vt[index]) lock_seen_codes[NUM_SLOTS + index][value[3:1]] = 1'b1;
      if (kind == KIND_V5 && lock_vt[index]) lock_seen_rdi[NUM_SLOTS + index][value[0]] = 1'b1;
    end
  endfunction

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
    label_credit();
    merge_turn();
    credit_lanes();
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
    portb_restart();
    portb_checks(5'b11111);
    portb_restart();
    reply_stopped();
  endtask

  // ---------------------------------------------------------------
  // Label writes at a lane's last merge credit

  localparam int CREDIT_RETURN_CYCLES = 40;

  bit busy_on;
  int busy_lane;
  int busy_step;
  int credit_slot[4][$];
  int credit_vt[4][$];

  // Keep port B of one lane busy: a VT byte of the lane in every word, over 12 VTs in turn
  task automatic busy_words();
    logic [63:0] tags;
    while (busy_on) begin
      if (gen.extra_data.size() < 8) begin
        for (int lane = 0; lane < 4; lane++) tags[16 * lane +: 16] = {4'(KIND_TOH), 12'($urandom)};
        tags[16 * busy_lane +: 16] = make_tag(KIND_VT_BYTE, 0, 4 * (busy_step % 12) + busy_lane, NUM_VTS - 1);
        busy_step++;
        gen.extra_data.push_back($urandom);
        gen.extra_tags.push_back(tags);
      end else begin
        @(posedge clk_core);
      end
    end
  endtask

  task automatic start_busy(int lane);
    busy_lane = lane;
    busy_on = 1;
    gen_on = 1;
    fork
      busy_words();
    join_none
    repeat (20) @(posedge clk_core);
  endtask

  task automatic stop_busy();
    busy_on = 0;
    while (gen.extra_data.size() > 0) @(posedge clk_core);
    repeat (20) @(posedge clk_core);
  endtask

  // End the run at the first broken rule, rather than wait for the watchdog behind held words
  task automatic credit_fail(string message);
    fail(message);
    $display("label_credit: stopped at the first failure");
    stop_busy();
    finish_run();
  endtask

  // Send an update for a new VT of the lane, and keep the VT for the read-back
  task automatic credit_update(int lane, bit label);
    int slot;
    int vt;
    slot = 4 * (credit_slot[lane].size() % 12) + lane;
    vt = credit_slot[lane].size() / 12;
    credit_slot[lane].push_back(slot);
    credit_vt[lane].push_back(vt);
    if (label) write_config(TARGET_LABEL, slot, vt, 0, $urandom_range(7));
    else send(vt_record(slot, vt, $urandom_range(15), $urandom_range(1), $urandom_range(7)));
  endtask

  // Send a record or a label write for queued VT k of the lane
  task automatic credit_again(int lane, int k, bit label);
    if (label) write_config(TARGET_LABEL, credit_slot[lane][k], credit_vt[lane][k], 0, $urandom_range(7));
    else send(vt_record(credit_slot[lane][k], credit_vt[lane][k], $urandom_range(15), $urandom_range(1),
                        $urandom_range(7)));
  endtask

  // Wait for an open link, so that the words sent next are counted from the first
  task automatic credit_begin();
    while (rx_ready !== 1'b1) @(posedge clk_rx);
    rx_accept_edge.delete();
  endtask

  // Require the words sent since credit_begin on consecutive rx edges
  task automatic credit_back_to_back(string what, int words, output bit ok);
    longint offered;
    offered = rx_edge;
    while (rx_accept_edge.size() < words && rx_edge - offered < words + CREDIT_RETURN_CYCLES) @(posedge clk_rx);
    ok = 0;
    if (rx_accept_edge.size() < words)
      credit_fail($sformatf("%s: %0d of %0d words taken, the rest held %0d rx cycles with port B busy", what,
                            rx_accept_edge.size(), words, rx_edge - offered));
    else if (rx_accept_edge[words - 1] - rx_accept_edge[0] != words - 1)
      credit_fail($sformatf("%s: %0d words taken over %0d rx cycles", what, words,
                            rx_accept_edge[words - 1] - rx_accept_edge[0] + 1));
    else
      ok = 1;
    if (ok) $display("label_credit: %s: %0d words taken back to back", what, words);
  endtask

  // Fill a lane's queue with port B busy, the last update a label write, then merge into it
  task automatic label_credit();
    int depth;
    int words;
    int word;
    int gap;
    int longest;
    longint offered;
    bit label;
    bit ok;
    logic [31:0] data;
    logic [63:0] tags;
    depth = model.merge_depth;
    foreach (credit_slot[lane]) begin
      credit_slot[lane].delete();
      credit_vt[lane].delete();
    end

    // Lane 3: a label write for a new VT takes the last credit
    start_busy(3);
    credit_begin();
    for (int index = 0; index < depth - 1; index++) credit_update(3, 0);
    credit_update(3, 1);
    credit_back_to_back($sformatf("lane 3, %0d records and a label write for a new VT", depth - 1), depth + 1, ok);
    if (!ok) return;

    // Send a further record with every credit of lane 3 taken. How long it waits depends on the lane's
    // port B arbitration, which the ports do not show, so it is only reported. A record taken beyond the
    // credits would overflow the queue and show in the read-back.
    credit_update(3, 0);
    offered = rx_edge;
    while (rx_queue.size() > 0 && rx_edge - offered < CREDIT_RETURN_CYCLES) @(posedge clk_rx);
    gap = int'(rx_edge - offered);
    stop_busy();
    drain_link();
    $display("label_credit: lane 3, a further record taken after %0d rx cycles, %0d of them with port B busy",
             rx_accept_edge[rx_accept_edge.size() - 1] - offered, gap);
    repeat (CREDIT_RETURN_CYCLES) @(posedge clk_rx);

    // Lane 0: a label write for a queued VT takes the last credit and merges
    start_busy(0);
    credit_begin();
    for (int index = 0; index < depth - 1; index++) credit_update(0, 0);
    credit_again(0, 0, 1);
    credit_back_to_back($sformatf("lane 0, %0d records and a label write for a queued VT", depth - 1), depth + 1, ok);
    if (!ok) return;

    // Lane 0 has one credit free now. Label writes and records for queued VTs merge and give it back.
    credit_begin();
    offered = rx_edge;
    words = 0;
    for (int index = 0; index < 8; index++) begin
      label = index % 2 == 0;
      credit_again(0, (3 * index + 1) % (depth - 1), label);
      words += label ? 2 : 1;
    end
    while (rx_accept_edge.size() < words) begin
      @(posedge clk_rx);
      gap = int'(rx_edge - ((rx_accept_edge.size() > 0) ? rx_accept_edge[rx_accept_edge.size() - 1] : offered));
      if (gap > CREDIT_RETURN_CYCLES + 1) begin
        credit_fail($sformatf("lane 0, queue one short of full: %0d of %0d words taken, then none for %0d rx cycles",
                              rx_accept_edge.size(), words, gap));
        return;
      end
    end
    longest = int'(rx_accept_edge[0] - offered);
    word = 0;
    for (int index = 0; index < 8; index++) begin
      if (index % 2 == 0 && rx_accept_edge[word + 1] != rx_accept_edge[word] + 1) begin
        credit_fail($sformatf("lane 0: a label write's data word taken %0d rx cycles after its header",
                              rx_accept_edge[word + 1] - rx_accept_edge[word]));
        return;
      end
      word += (index % 2 == 0) ? 2 : 1;
    end
    for (int index = 1; index < words; index++)
      if (rx_accept_edge[index] - rx_accept_edge[index - 1] > longest)
        longest = int'(rx_accept_edge[index] - rx_accept_edge[index - 1]);
    $display("label_credit: lane 0, 8 updates merged into a queue one short of full, at most %0d rx cycles apart",
             longest);
    stop_busy();
    drain_link();

    // Read the merged fields back through a V5 and a K4 of every VT updated
    #(2 * UPDATE_NS);
    for (int kind = 0; kind < 2; kind++)
      for (int index = 0; index <= depth; index++) begin
        for (int lane = 0; lane < 4; lane++) begin
          data[8 * lane +: 8] = $urandom;
          tags[16 * lane +: 16] = {4'(KIND_TOH), 12'($urandom)};
          if (index < credit_slot[lane].size())
            tags[16 * lane +: 16] = make_tag((kind == 0) ? KIND_V5 : KIND_K4, 0, credit_slot[lane][index],
                                             credit_vt[lane][index]);
        end
        gen.extra_data.push_back(data);
        gen.extra_tags.push_back(tags);
      end
    wait_words();
    $display("label_credit: V5 and K4 read back for %0d VTs", credit_slot[0].size() + credit_slot[3].size());
  endtask

  task automatic run_label_credit();
    watchdog_ns = 200000.0;
    power_up();
    read_identity();
    label_credit();
  endtask

  // ---------------------------------------------------------------
  // Credits of a near-full lane, and a merge on a queue entry's turn

  // A record reaches lane 0's queue in the cycle in which port B serves the word taken 4 core edges after the
  // first core edge that follows the record's receive FIFO write, one clk_rx edge after the link takes it.
  // That FIFO write must keep clear of core edges, or the synchronizer could take it one edge later.
  // merge_turn checks the count before it relies on it.
  localparam int TURN_LANE = 0;
  localparam int TURN_EDGES = 4;
  localparam real TURN_CLEARANCE_NS = 0.05;
  localparam int TURN_SPACING = 6;
  localparam int TURN_VTS = 6;

  real core_rise_time;

  always @(posedge clk_core) core_rise_time = $realtime;

  // Keep port B of lane 0 busy: a VT byte in every word, over the last 6 VTs of slot 0 in turn
  task automatic turn_busy_words();
    logic [63:0] tags;
    int step;
    step = 0;
    while (busy_on) begin
      if (gen.extra_data.size() < 8) begin
        for (int lane = 0; lane < 4; lane++) tags[16 * lane +: 16] = {4'(KIND_TOH), 12'($urandom)};
        tags[16 * TURN_LANE +: 16] = make_tag(KIND_VT_BYTE, 0, TURN_LANE, NUM_VTS - TURN_VTS + step % TURN_VTS);
        step++;
        gen.extra_data.push_back($urandom);
        gen.extra_tags.push_back(tags);
      end else begin
        @(posedge clk_core);
      end
    end
  endtask

  // End the run at the first broken rule, with the busy lane released
  task automatic part_fail(string part, string message);
    fail(message);
    $display("%s: stopped at the first failure", part);
    stop_busy();
    finish_run();
  endtask

  // Add a new VT of the lane to those read back, without sending an update
  function automatic int new_vt(int lane);
    int index;
    index = credit_slot[lane].size();
    credit_slot[lane].push_back(4 * (index % 12) + lane);
    credit_vt[lane].push_back(index / 12);
    return index;
  endfunction

  function automatic logic [31:0] new_vt_record(int lane, int index);
    return vt_record(credit_slot[lane][index], credit_vt[lane][index], $urandom_range(15), $urandom_range(1),
                     $urandom_range(7));
  endfunction

  // Require the words sent since credit_begin on consecutive rx edges
  task automatic burst_taken(string part, string what, int words, output bit ok);
    longint offered;
    offered = rx_edge;
    while (rx_accept_edge.size() < words && rx_edge - offered < words + CREDIT_RETURN_CYCLES) @(posedge clk_rx);
    ok = 0;
    if (rx_accept_edge.size() < words)
      part_fail(part, $sformatf("%s: %0d of %0d words taken, the rest held %0d rx cycles", what,
                                rx_accept_edge.size(), words, rx_edge - offered));
    else if (rx_accept_edge[words - 1] - rx_accept_edge[0] != words - 1)
      part_fail(part, $sformatf("%s: %0d words taken over %0d rx cycles", what, words,
                                rx_accept_edge[words - 1] - rx_accept_edge[0] + 1));
    else
      ok = 1;
    if (ok) $display("%s: %s: %0d words taken back to back", part, what, words);
  endtask

  // Read the VTs added since first back through a V5 and a K4 of each
  task automatic read_back(string part, int first[4]);
    logic [31:0] data;
    logic [63:0] tags;
    int rows;
    int count;
    #(2 * UPDATE_NS);
    count = 0;

    // Keep the V5 and the K4 of one VT 6 words apart at least
    rows = 6;
    for (int lane = 0; lane < 4; lane++) begin
      count += credit_slot[lane].size() - first[lane];
      if (credit_slot[lane].size() - first[lane] > rows) rows = credit_slot[lane].size() - first[lane];
    end
    for (int kind = 0; kind < 2; kind++)
      for (int index = 0; index < rows; index++) begin
        for (int lane = 0; lane < 4; lane++) begin
          data[8 * lane +: 8] = $urandom;
          tags[16 * lane +: 16] = {4'(KIND_TOH), 12'($urandom)};
          if (first[lane] + index < credit_slot[lane].size())
            tags[16 * lane +: 16] = make_tag((kind == 0) ? KIND_V5 : KIND_K4, 0, credit_slot[lane][first[lane] + index],
                                             credit_vt[lane][first[lane] + index]);
        end
        gen.extra_data.push_back(data);
        gen.extra_tags.push_back(tags);
      end
    gen_on = 1;
    wait_words();
    $display("%s: V5 and K4 read back for %0d VTs", part, count);
  endtask

  // Fill lane 1 to one credit short with its port B busy, then send a burst of records for lane 0
  task automatic credit_lanes();
    int depth;
    int first[4];
    longint offered;
    bit ok;
    depth = model.merge_depth;
    foreach (first[lane]) first[lane] = credit_slot[lane].size();

    start_busy(1);
    for (int index = 0; index < depth - 1; index++) credit_update(1, 0);
    offered = rx_edge;
    while (rx_queue.size() > 0 && rx_edge - offered < depth + CREDIT_RETURN_CYCLES) @(posedge clk_rx);
    if (rx_queue.size() > 0) begin
      part_fail("credit_lanes", $sformatf("lane 1: %0d of %0d records held with its credits free", rx_queue.size(),
                                          depth - 1));
      return;
    end

    credit_begin();
    for (int index = 0; index < depth; index++) credit_update(0, 0);
    burst_taken("credit_lanes", $sformatf("lane 0, %0d records with lane 1 one credit short", depth), depth, ok);
    if (!ok) return;
    stop_busy();
    drain_link();
    read_back("credit_lanes", first);
  endtask

  // Send a record on a clk_rx edge whose FIFO write keeps clear of core edges, and give the core edge whose
  // word meets the record in the queue of lane 0
  task automatic turn_send(logic [31:0] record, output longint at_edge, output bit ok);
    real phase;

    // Pick the edge: the link takes the record on the next one, and writes it on the one after
    do begin
      @(posedge clk_rx);
      #0.01;
      phase = rx_rise_time + 2.0 * RX_PERIOD - core_rise_time;
      phase = phase - $floor(phase / core_period) * core_period;
    end while (phase < TURN_CLEARANCE_NS || phase > core_period - TURN_CLEARANCE_NS);
    rx_accept_edge.delete();
    send(record);
    @(posedge clk_rx);
    #0.01;
    ok = 0;
    at_edge = 0;
    if (rx_accept_edge.size() != 1) begin
      part_fail("merge_turn", $sformatf("timed record %08h not taken on the edge after it was offered", record));
      return;
    end
    @(posedge clk_rx);
    #0.01;
    at_edge = core_edge + 1 + TURN_EDGES;
    ok = 1;
  endtask

  // Take a word without a VT byte of the busy lane on a given core edge, in place of a queued busy word
  task automatic turn_word(longint at_edge, output bit ok);
    logic [63:0] tags;
    int index;
    word_t taken;
    @(posedge clk_core);
    #0.01;
    ok = 0;
    index = int'(at_edge - core_edge) - 1;
    if (index < 0 || index >= gen.extra_tags.size()) begin
      part_fail("merge_turn", $sformatf("no busy word queued for core edge %0d at edge %0d", at_edge, core_edge));
      return;
    end
    tags = gen.extra_tags[index];
    tags[16 * busy_lane +: 16] = {4'(KIND_TOH), 12'($urandom)};
    gen.extra_tags[index] = tags;
    while (core_edge < at_edge) begin
      @(posedge clk_core);
      #0.01;
    end
    taken = expected[expected.size() - 1];
    if (taken.edge_in != at_edge || taken.tag[16 * busy_lane + 12 +: 4] != 4'(KIND_TOH)) begin
      part_fail("merge_turn", $sformatf("the word without a VT byte was not taken on core edge %0d", at_edge));
      return;
    end
    ok = 1;
  endtask

  // Let a record merge into a queue entry on its turn, after every other entry has been written
  task automatic merge_turn();
    int depth;
    int first[4];
    int early;
    int label;
    longint at_edge;
    longint offered;
    bit ok;
    depth = model.merge_depth;
    foreach (first[lane]) first[lane] = credit_slot[lane].size();

    // Write the trace replies still held, then let the slot's J1 and the 6 busy VTs make their first fetches,
    // one in 16 cycles at most, before any word without a VT byte is placed. A reply would take that word
    // ahead of the queue.
    repeat (64) @(posedge clk_core);
    busy_lane = TURN_LANE;
    busy_on = 1;
    gen_on = 1;
    fork
      turn_busy_words();
    join_none
    repeat ((1 + TURN_VTS) * 16 + 64) @(posedge clk_core);

    // Check the timing: a record that meets its word in the empty queue is not written by it
    early = new_vt(TURN_LANE);
    turn_send(new_vt_record(TURN_LANE, early), at_edge, ok);
    if (!ok) return;
    turn_word(at_edge, ok);
    if (!ok) return;

    // Fill the queue, and hold a label write for a new VT on the last credit
    rx_accept_edge.delete();
    for (int index = 0; index < depth - 1; index++) credit_update(TURN_LANE, 0);
    label = new_vt(TURN_LANE);
    write_config(TARGET_LABEL, credit_slot[TURN_LANE][label], credit_vt[TURN_LANE][label], 0, $urandom_range(7));
    offered = rx_edge;
    while (rx_edge - offered < depth + CREDIT_RETURN_CYCLES) @(posedge clk_rx);
    if (rx_accept_edge.size() != depth - 1) begin
      part_fail("merge_turn", $sformatf("lane %0d: %0d of %0d words taken with one record queued, expected %0d%s",
                                        TURN_LANE, rx_accept_edge.size(), depth + 1, depth - 1,
                                        (rx_accept_edge.size() > depth - 1) ?
                                        ", so the timed record reached the queue before its word" : ""));
      return;
    end
    $display("merge_turn: lane %0d, a record timed into the empty queue kept its credit past its word", TURN_LANE);

    // Free one entry for the label write, which then waits behind every other entry
    turn_word(core_edge + 4, ok);
    if (!ok) return;
    offered = rx_edge;
    while (rx_accept_edge.size() < depth + 1 && rx_edge - offered < CREDIT_RETURN_CYCLES) @(posedge clk_rx);
    if (rx_accept_edge.size() < depth + 1) begin
      part_fail("merge_turn", $sformatf("lane %0d: label write not taken %0d rx cycles after a word without a VT byte",
                                        TURN_LANE, CREDIT_RETURN_CYCLES));
      return;
    end
    #(UPDATE_NS);
    for (int index = 0; index < depth - 1; index++) begin
      turn_word(core_edge + 4, ok);
      if (!ok) return;
      repeat (TURN_SPACING) @(posedge clk_core);
    end
    $display("merge_turn: lane %0d, %0d words without a VT byte for the entries ahead of the label write for VT %0d.%0d",
             TURN_LANE, depth - 1, credit_slot[TURN_LANE][label], credit_vt[TURN_LANE][label]);

    // Merge a record into the label write's entry on its turn, with no word without a VT byte after it
    turn_send(new_vt_record(TURN_LANE, label), at_edge, ok);
    if (!ok) return;
    turn_word(at_edge, ok);
    if (!ok) return;
    $display("merge_turn: lane %0d, record for the same VT met its turn, the word taken on core edge %0d", TURN_LANE,
             at_edge);
    repeat (CREDIT_RETURN_CYCLES) @(posedge clk_rx);

    // Every credit must be back: a full queue of records for new VTs on consecutive edges
    credit_begin();
    for (int index = 0; index < depth; index++) credit_update(TURN_LANE, 0);
    burst_taken("merge_turn", $sformatf("lane %0d, %0d records after a merge on the label write's turn", TURN_LANE,
                                        depth), depth, ok);
    if (!ok) return;
    stop_busy();
    drain_link();
    read_back("merge_turn", first);
  endtask

  task automatic run_merge_turn();
    watchdog_ns = 200000.0;
    power_up();
    read_identity();
    merge_turn();
  endtask

  task automatic run_credit_lanes();
    watchdog_ns = 200000.0;
    power_up();
    read_identity();
    credit_lanes();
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

  // ---------------------------------------------------------------
  // VT force: force_vt_rdi set and cleared in mid-traffic

  // These checks hold each V5 and K4 of the run to the exact window of an HO_CFG write: the byte
  // carries the new value when it is taken 240 ns or more after the write, and the old value when
  // it is taken before the write. The model alone allows any value within 2 us.

  localparam int FORCE_ROW = 4;
  localparam int FORCE_FRAMES = 20;
  localparam int MAP_KINDS = 3;

  // Watchdog allowance of the checks, with the set-up and two rows a frame
  function automatic real force_phase_ns();
    return (FORCE_FRAMES + 4) * 2 * WORDS_PER_ROW * core_period * 1.5;
  endfunction

  function automatic string map_name(int map);
    case (map)
      0: return "VT1.5";
      1: return "VT2";
      default: return "VC-12";
    endcase
  endfunction

  // Received RDI and ERDI of one VT, in link order
  class record_history;
    real t[$];
    bit rdi[$];
    int erdi[$];

    function void add(real at, bit rdi_value, int erdi_value);
      t.push_back(at);
      rdi.push_back(rdi_value);
      erdi.push_back(erdi_value);
    endfunction
  endclass

  // Check state
  real force_watch_start;
  int force_map[NUM_SLOTS];
  record_history force_records[int];
  int force_code[NUM_SLOTS * NUM_VTS];

  // V5 of each VT, waiting for the K4 of its superframe
  real pair_v5_time[int];
  bit pair_v5_rdi[int];

  // Words that show a write's old or new value, keyed by slot and write number
  real write_first_new[int];
  real write_last_old[int];

  // Counts
  int force_v5_checked;
  int force_k4_checked;
  int pairs_agree[4];
  int pairs_split[4];
  int pairs_disagree[4];
  int pairs_open;
  int k4_forced[4][MAP_KINDS][8];
  int k4_clear[4][MAP_KINDS][8];
  int k4_forced_new_code[4];
  int k4_clear_newest[4];

  // Note each VT record taken, with the edge that took it
  function automatic void note_force_record(logic [31:0] data, bit continues, real t);
    int slot;
    int vt;
    int index;
    if (continues || data[31:28] != 4'(TYPE_VT_RECORD)) return;
    slot = int'(data[27:22]);
    vt = int'(data[21:17]);
    if (slot >= NUM_SLOTS || vt >= NUM_VTS) return;
    index = slot * NUM_VTS + vt;
    if (!force_records.exists(index)) force_records[index] = new();
    force_records[index].add(t, data[12], int'(data[11:9]));
  endfunction

  // Last HO_CFG write of a slot taken at or before t, or -1
  function automatic int force_write_at(int slot, real t);
    int found;
    found = -1;
    foreach (model.config_log[slot].writes[i]) if (model.config_log[slot].writes[i].t <= t) found = i;
    return found;
  endfunction

  function automatic bit force_value(int slot, int write);
    if (write < 0) return default_config(slot)[CFG_FORCE_VT_RDI];
    return model.config_log[slot].writes[write].value[CFG_FORCE_VT_RDI];
  endfunction

  // Force values that a byte taken at t_in may carry: the value 240 ns before it, and any written
  // since, but none written after it was taken
  function automatic void force_choices(int slot, real t_in, output bit may_clear, output bit may_force);
    config_write_t entry;
    bit settled;
    settled = default_config(slot)[CFG_FORCE_VT_RDI];
    may_clear = 0;
    may_force = 0;
    foreach (model.config_log[slot].writes[i]) begin
      entry = model.config_log[slot].writes[i];
      if (entry.t <= t_in - UPDATE_NS && !entry.optional) begin
        settled = entry.value[CFG_FORCE_VT_RDI];
        may_clear = 0;
        may_force = 0;
      end else if (entry.t <= t_in) begin
        if (entry.value[CFG_FORCE_VT_RDI]) may_force = 1;
        else may_clear = 1;
      end
    end
    if (settled) may_force = 1;
    else may_clear = 1;
  endfunction

  // Received values that a byte may carry: the newest record 240 ns before it was taken, and any
  // taken before it left. Returns 0 while the VT has no such record.
  function automatic bit record_choices(int index, real t_in, real t_out, output logic [1:0] rdi_mask,
                                        output logic [7:0] erdi_mask, output real settled_t);
    record_history history;
    int settled;
    rdi_mask = 0;
    erdi_mask = 0;
    settled_t = -1.0;
    if (!force_records.exists(index)) return 0;
    history = force_records[index];
    settled = -1;
    foreach (history.t[i]) begin
      if (history.t[i] <= t_in - UPDATE_NS) begin
        settled = i;
        rdi_mask = 0;
        erdi_mask = 0;
      end else if (history.t[i] <= t_out) begin
        rdi_mask[history.rdi[i]] = 1;
        erdi_mask[history.erdi[i]] = 1;
      end
    end
    if (settled < 0) return 0;
    rdi_mask[history.rdi[settled]] = 1;
    erdi_mask[history.erdi[settled]] = 1;
    settled_t = history.t[settled];
    return 1;
  endfunction

  function automatic int count_bits(logic [7:0] mask);
    return $countones(mask);
  endfunction

  // Code of a mask with one bit set
  function automatic logic [2:0] mask_code(logic [7:0] mask);
    for (int code = 0; code < 8; code++) if (mask[code]) return 3'(code);
    return 3'b000;
  endfunction

  function automatic string mask_text(logic [7:0] mask);
    string text;
    text = "";
    for (int code = 0; code < 8; code++)
      if (mask[code]) text = {text, (text == "") ? "" : " or ", $sformatf("%03b", 3'(code))};
    return text;
  endfunction

  // Check the V5 and K4 bytes of one word
  function automatic void check_force_word(word_t word, logic [31:0] out_data, real t_out);
    logic [15:0] tag;
    logic [7:0] out;
    logic [1:0] rdi_mask;
    logic [7:0] erdi_mask;
    logic [2:0] code;
    real record_t;
    string place;
    int kind;
    int slot;
    int vt;
    int index;
    int write;
    bit may_clear;
    bit may_force;
    bit shows_force;
    bit shows_clear;
    for (int lane = 0; lane < 4; lane++) begin
      tag = word.tag[16 * lane +: 16];
      kind = int'(tag[15:12]);
      slot = int'(tag[10:5]);
      vt = int'(tag[4:0]);
      if (malformed(tag, lane) || (kind != KIND_V5 && kind != KIND_K4) || force_map[slot] < 0) continue;
      index = slot * NUM_VTS + vt;
      out = out_data[8 * lane +: 8];
      if (!record_choices(index, word.t_in, t_out, rdi_mask, erdi_mask, record_t)) continue;
      force_choices(slot, word.t_in, may_clear, may_force);
      place = $sformatf("word %0d lane %0d VT %0d.%0d", word.serial, lane, slot, vt);

      if (kind == KIND_V5) begin
        // V5 RDI: 1 while forced, else the received RDI
        force_v5_checked++;
        if (!((may_force && out[0]) || (may_clear && rdi_mask[out[0]])))
          fail($sformatf("%s: V5 RDI %b, allowed%s%s", place, out[0], may_force ? " 1 (forced)" : "",
                         may_clear ? {" ", (rdi_mask == 2'b11) ? "0 or 1" : rdi_mask[1] ? "1" : "0", " (received)"}
                                   : ""));
        shows_force = out[0];
        shows_clear = rdi_mask[out[0]];
        pair_v5_time[index] = word.t_in;
        pair_v5_rdi[index] = out[0];
      end else begin
        // K4 ERDI code: 100 while forced, else the received code
        force_k4_checked++;
        code = out[3:1];
        if (!((may_force && code == 3'b100) || (may_clear && erdi_mask[code])))
          fail($sformatf("%s: K4 code %03b, allowed%s%s", place, code, may_force ? " 100 (forced)" : "",
                         may_clear ? {" ", mask_text(erdi_mask), " (received)"} : ""));
        shows_force = code == 3'b100;
        shows_clear = erdi_mask[code];
        count_force_k4(lane, slot, index, word.t_in, may_clear, may_force, erdi_mask, record_t);
        check_pair(lane, slot, index, out, word.t_in, t_out);
      end

      // Measure when a write is first seen
      write = force_write_at(slot, word.t_in);
      if (write >= 0 && model.config_log[slot].writes[write].t >= force_watch_start &&
          force_value(slot, write) != force_value(slot, write - 1) && shows_force != shows_clear)
        note_write_seen(slot * 1000 + write, shows_force == force_value(slot, write), word.t_in);
      note_held_byte(lane, slot, vt, kind, word.t_in, t_out);
    end
  endfunction

  function automatic void note_write_seen(int key, bit shows_new, real t_in);
    if (shows_new) begin
      if (!write_first_new.exists(key) || t_in < write_first_new[key]) write_first_new[key] = t_in;
    end else begin
      if (!write_last_old.exists(key) || t_in > write_last_old[key]) write_last_old[key] = t_in;
    end
  endfunction

  // Count K4 codes by lane, mapping and received code, forced and not
  function automatic void count_force_k4(int lane, int slot, int index, real t_in, bit may_clear, bit may_force,
                                         logic [7:0] erdi_mask, real record_t);
    int write;
    int code;
    if (may_clear == may_force || count_bits(erdi_mask) != 1) return;
    code = int'(mask_code(erdi_mask));
    write = force_write_at(slot, t_in);
    if (may_force) begin
      k4_forced[lane][force_map[slot]][code]++;
      if (write >= 0 && record_t > model.config_log[slot].writes[write].t) k4_forced_new_code[lane]++;
    end else begin
      k4_clear[lane][force_map[slot]][code]++;
      if (write >= 1 && force_value(slot, write - 1) && record_t > model.config_log[slot].writes[write - 1].t &&
          record_t < model.config_log[slot].writes[write].t)
        k4_clear_newest[lane]++;
    end
  endfunction

  // Compare a K4 with the V5 of its superframe. With no write and no record in between, V5 RDI and
  // K4 bit 3 must agree, because every record of the run sends RDI equal to ERDI bit 2. A single
  // write that lands clearly between them leaves the V5 with the old value and the K4 with the new.
  function automatic void check_pair(int lane, int slot, int index, logic [7:0] out, real t_in, real t_out);
    real v5_time;
    bit v5_rdi;
    int changes;
    int change;
    int records;
    logic [1:0] rdi_mask;
    logic [7:0] erdi_mask;
    real record_t;
    bit old_force;
    bit new_force;
    record_history history;
    if (!pair_v5_time.exists(index)) return;
    v5_time = pair_v5_time[index];
    v5_rdi = pair_v5_rdi[index];
    pair_v5_time.delete(index);

    // Writes that change the force, and records, near or between the two
    changes = 0;
    foreach (model.config_log[slot].writes[i])
      if (model.config_log[slot].writes[i].t > v5_time - UPDATE_NS && model.config_log[slot].writes[i].t <= t_in &&
          force_value(slot, i) != force_value(slot, i - 1)) begin
        changes++;
        change = i;
      end
    records = 0;
    if (force_records.exists(index)) begin
      history = force_records[index];
      foreach (history.t[i]) if (history.t[i] > v5_time - UPDATE_NS && history.t[i] <= t_out) records++;
    end
    if (records > 0 || !record_choices(index, t_in, t_out, rdi_mask, erdi_mask, record_t)) begin
      pairs_open++;
      return;
    end

    // No change: the two agree
    if (changes == 0) begin
      pairs_agree[lane]++;
      if (v5_rdi != out[3])
        fail($sformatf("VT %0d.%0d: V5 RDI %b and K4 bit 3 %b differ with no write or record between them", slot,
                       index % NUM_VTS, v5_rdi, out[3]));
      return;
    end

    // One change clearly between: V5 old, K4 new
    if (changes == 1 && model.config_log[slot].writes[change].t > v5_time &&
        model.config_log[slot].writes[change].t + UPDATE_NS <= t_in) begin
      old_force = force_value(slot, change - 1);
      new_force = force_value(slot, change);
      pairs_split[lane]++;
      if (v5_rdi != (old_force | rdi_mask[1]))
        fail($sformatf("VT %0d.%0d: V5 before the write has RDI %b, expected the old value %b", slot, index % NUM_VTS,
                       v5_rdi, old_force | rdi_mask[1]));
      if (out[3:1] != (new_force ? 3'b100 : mask_code(erdi_mask)))
        fail($sformatf("VT %0d.%0d: K4 after the write has code %03b, expected the new value %s", slot,
                       index % NUM_VTS, out[3:1], new_force ? "100" : mask_text(erdi_mask)));
      if (v5_rdi != out[3]) pairs_disagree[lane]++;
      return;
    end
    pairs_open++;
  endfunction

  // Mapping: in each lane four STS-1s of VT1.5, four of VT2, one plain STS-1 and a VC-4 of VC-12s.
  // The SPEs start at row 3, and the run sends frame rows 4 and 5 only, which hold every V5, J2, N2
  // and K4. The VTs of a slot share one VT pointer, so their V5s or K4s come as one run of 21 or
  // 28 bytes, 12 words apart. Two rows keep the J2 bytes of a VT 8,640 words apart, more than the
  // 8,000 cycles that a trace fetch may take.
  function automatic void map_vt_force();
    int slot;
    int phase;
    int spe_row;
    int third;
    foreach (force_map[s]) force_map[s] = -1;
    for (int lane = 0; lane < 4; lane++) begin
      gen.map_vc4(lane, 9, 0, 0, 139);
      for (int in_lane = 0; in_lane < 12; in_lane++) begin
        slot = 4 * in_lane + lane;
        phase = (in_lane + lane) % 4;
        spe_row = FORCE_ROW - 3 + in_lane % 2;
        third = (in_lane + lane) % 3;
        if (in_lane < 4) begin
          gen.map_vt(slot, 0, 0, 26 * phase + 3 * spe_row + third - 1, 0);
          force_map[slot] = 0;
        end else if (in_lane < 8) begin
          gen.map_vt(slot, 1, 0, 35 * phase + 4 * spe_row + third - 1, 0);
          force_map[slot] = 1;
        end else if (in_lane == 8) begin
          gen.map_sts1(slot, 0);
        end else begin
          for (int vt = 0; vt < NUM_VTS; vt++) gen.vt_pointer[slot][vt] = 35 * phase + 4 * spe_row + third - 1;
          force_map[slot] = 2;
        end
      end
    end
  endfunction

  // Change the ERDI code of some VTs of every mapped slot, with RDI equal to the new code's bit 2
  task automatic send_force_codes(int choose, int step);
    int slot;
    int index;
    for (int lane = 0; lane < 4; lane++)
      for (int in_lane = 0; in_lane < 12; in_lane++) begin
        slot = 4 * in_lane + lane;
        if (force_map[slot] < 0) continue;
        for (int vt = 0; vt < gen.vt_count(slot); vt++) begin
          if (choose >= 0 && (vt + in_lane + lane) % 4 != choose) continue;
          index = slot * NUM_VTS + vt;
          force_code[index] = (choose < 0) ? (vt + in_lane + lane) % 8 : (force_code[index] + step + vt % 5) % 8;
          vt_total[index] = (vt_total[index] + $urandom_range(2)) % 16;
          send(vt_record(slot, vt, vt_total[index], force_code[index] >= 4, force_code[index]));
        end
      end
  endtask

  // Plan and send the force writes, the code changes and the progress reports in word order
  task automatic vt_force_phase();
    logic [31:0] settings[NUM_SLOTS];
    longint step_at[$];
    int step_action[$];
    int step_slot[$];
    int order[$];
    int v5_words[int];
    int k4_words[int];
    int first;
    int slot;
    int vt;
    int frame;
    int target_word;
    bit at_k4;

    // Paths and codes, settled before traffic
    background_on = 0;
    drain_link();
    foreach (gen.row_on[row]) gen.row_on[row] = (row == FORCE_ROW || row == FORCE_ROW + 1);
    for (int index = 0; index < NUM_SLOTS; index++) begin
      settings[index] = gen.path_config(index) | random_c2();
      write_config(TARGET_HO_CFG, index, 0, 0, settings[index]);
    end
    force_watch = 1;
    force_watch_start = $realtime;
    send_force_codes(-1, 0);
    settle();
    $display("vt_force: paths written, ERDI codes 0 to 7 received on every VT1.5, VT2 and VC-12 slot");

    // Force set in frames 3 to 6, codes changed in frame 7, force cleared in frames 8 to 11 and
    // codes changed again in frame 12, counted from the first frame of the run
    first = 4 * ((gen.frame + 3) / 4);
    for (int phase = 0; phase < 2; phase++)
      for (int frame_offset = 0; frame_offset < 4; frame_offset++) begin
        frame = first + ((phase == 0) ? 3 : 8) + frame_offset;
        gen.find(frame, KIND_V5, v5_words);
        gen.find(frame, KIND_K4, k4_words);
        for (int lane = 0; lane < 4; lane++)
          for (int in_lane = 0; in_lane < 12; in_lane++) begin
            slot = 4 * in_lane + lane;
            if (force_map[slot] < 0) continue;

            // Writes land inside the K4 run or the V5 run of their slot, at a swept distance ahead
            // of a VT in mid-run. Half of them set the force at a K4 run and clear it at a V5 run,
            // and the other half the other way.
            at_k4 = (in_lane % 2 == 0) == (phase == 0);
            vt = 6 + (5 * in_lane + 3 * lane) % (gen.vt_count(slot) - 12);
            if (at_k4 && k4_words.exists(slot * 32 + vt)) target_word = k4_words[slot * 32 + vt];
            else if (!at_k4 && v5_words.exists(slot * 32 + vt)) target_word = v5_words[slot * 32 + vt];
            else continue;
            step_at.push_back(longint'(frame) * WORDS_PER_FRAME + target_word - 2 - (in_lane + 3 * lane) % 12);
            step_action.push_back(phase);
            step_slot.push_back(slot);
          end
      end
    step_at.push_back(longint'(first + 7) * WORDS_PER_FRAME + FORCE_ROW * WORDS_PER_ROW);
    step_action.push_back(2);
    step_slot.push_back(0);
    step_at.push_back(longint'(first + 12) * WORDS_PER_FRAME + FORCE_ROW * WORDS_PER_ROW);
    step_action.push_back(3);
    step_slot.push_back(0);
    for (int superframe = 1; 4 * superframe < FORCE_FRAMES; superframe++) begin
      step_at.push_back(longint'(first + 4 * superframe) * WORDS_PER_FRAME);
      step_action.push_back(4);
      step_slot.push_back(superframe);
    end

    // Held and queued writes in frames 13 to 19
    plan_extra_writes(first, settings);
    foreach (extra_writes[number]) begin
      step_at.push_back(extra_writes[number].at);
      step_action.push_back(extra_writes[number].queued ? 6 : 5);
      step_slot.push_back(number);
    end

    // Traffic
    background_vt = 0;
    background_writes = 1;
    start_background();
    gen.start(first, FORCE_ROW * WORDS_PER_ROW);
    run_to(first + FORCE_FRAMES, 0);
    foreach (step_at[i]) order.push_back(i);
    order.sort() with (step_at[item]);
    foreach (order[i]) begin
      wait_gen(int'(step_at[order[i]] / WORDS_PER_FRAME), int'(step_at[order[i]] % WORDS_PER_FRAME));
      slot = step_slot[order[i]];
      case (step_action[order[i]])
        0: write_config(TARGET_HO_CFG, slot, 0, 0, settings[slot] | (1 << CFG_FORCE_VT_RDI));
        1: write_config(TARGET_HO_CFG, slot, 0, 0, settings[slot]);
        2: begin
          send_force_codes(0, 3);
          $display("vt_force: force set on every VT slot, ERDI codes of a quarter of the VTs changed");
        end
        3: begin
          send_force_codes(2, 5);
          $display("vt_force: force cleared on every VT slot, ERDI codes of another quarter changed");
        end
        5: held_write(slot);
        6: queued_write(slot);
        default:
          $display("vt_force: superframe %0d sent, %0d V5 and %0d K4 checked, %0d errors", slot - 1, force_v5_checked,
                   force_k4_checked, error_total());
      endcase
    end
    wait_words();
    $display("vt_force: superframe %0d sent, %0d V5 and %0d K4 checked, %0d errors", FORCE_FRAMES / 4 - 1,
             force_v5_checked, force_k4_checked, error_total());
    report_vt_force();
    report_extra_writes();
  endtask

  // Summaries and the checks that the run reached what it was built for
  function automatic void report_vt_force();
    int measured;
    real write_t;
    real upper;
    real lower;
    real new_low;
    real old_high;
    int slot;
    int total;

    // Latency: a write reaches the line after its last old word and by its first new word.
    // Bytes of one slot come 12 words apart, so the earliest new word and the latest old word over
    // all writes bound the time better than any single write.
    measured = 0;
    new_low = 1.0e9;
    old_high = 0.0;
    foreach (write_first_new[key]) begin
      if (extra_key.exists(key)) continue;
      slot = key / 1000;
      write_t = model.config_log[slot].writes[key % 1000].t;
      upper = write_first_new[key] - write_t;
      lower = write_last_old.exists(key) ? write_last_old[key] - write_t : 0.0;
      measured++;
      if (upper < new_low) new_low = upper;
      if (lower > old_high) old_high = lower;
    end
    $display("vt_force: %0d V5 and %0d K4 checked against the force rule", force_v5_checked, force_k4_checked);
    if (measured == 0) begin
      fail("no force write was seen in a V5 or K4");
    end else begin
      $display("vt_force: %0d force writes seen: earliest new word %0.1f ns after its write, latest old %0.1f ns",
               measured, new_low, old_high);
    end
    $display("vt_force: V5 and K4 pairs per lane: %0d %0d %0d %0d agreed with no change between them",
             pairs_agree[0], pairs_agree[1], pairs_agree[2], pairs_agree[3]);
    $display("vt_force: %0d %0d %0d %0d had a write between them, of which %0d %0d %0d %0d disagreed, %0d open",
             pairs_split[0], pairs_split[1], pairs_split[2], pairs_split[3], pairs_disagree[0], pairs_disagree[1],
             pairs_disagree[2], pairs_disagree[3], pairs_open);
    $display("vt_force: K4 forced over a code received while forced %0d %0d %0d %0d", k4_forced_new_code[0],
             k4_forced_new_code[1], k4_forced_new_code[2], k4_forced_new_code[3]);
    $display("vt_force: K4 with that newest code after the clear %0d %0d %0d %0d", k4_clear_newest[0],
             k4_clear_newest[1], k4_clear_newest[2], k4_clear_newest[3]);

    // Every lane, mapping and received code, forced and not
    for (int lane = 0; lane < 4; lane++) begin
      if (pairs_disagree[lane] == 0) fail($sformatf("lane %0d: no V5 and K4 pair disagreed across a write", lane));
      if (k4_forced_new_code[lane] == 0)
        fail($sformatf("lane %0d: no K4 forced over a code received while forced", lane));
      if (k4_clear_newest[lane] == 0) fail($sformatf("lane %0d: no K4 with the newest code after the clear", lane));
      for (int map = 0; map < MAP_KINDS; map++) begin
        total = 0;
        for (int code = 0; code < 8; code++) begin
          if (k4_forced[lane][map][code] == 0 || k4_clear[lane][map][code] == 0)
            fail($sformatf("lane %0d %s: received code %03b not seen in K4 both forced and not", lane, map_name(map),
                           3'(code)));
          total += k4_forced[lane][map][code];
        end
        $display("vt_force: lane %0d %s: %0d K4 forced over codes 000 to 111", lane, map_name(map), total);
      end
    end
  endfunction

  // ---------------------------------------------------------------
  // VT force: writes across an output stall and writes queued behind trace accesses

  // After the frames above, the force is set again in frames 13 to 15 and cleared in frames 16 to
  // 19, one slot at a time. In each lane and direction one write lands in a V5 run and one in a K4
  // run while the output is stalled, and the other slots are written right behind trace accesses on
  // the link. Every V5 and K4 stays held to the exact window of its write.

  localparam int EXTRA_FRAME = 13;
  localparam int SET_FRAMES = 3;
  localparam int CLEAR_FRAMES = 4;
  localparam int HELD_SPACING = 150;
  localparam int QUEUED_SPACING = 80;
  localparam int HELD_CYCLES = 32;

  typedef struct {
    longint at;
    int lane;
    int slot;
    int kind;
    bit set;
    bit queued;
    int variant;
    logic [31:0] value;
    int write;
    real t_queued;
    int ahead;
    string burst;
  } extra_write_t;

  extra_write_t extra_writes[$];
  int extra_key[int];

  // Bytes held 32 cycles or more, by lane, set or clear, and V5 or K4
  int held_old[4][2][2];
  int held_new[4][2][2];

  function automatic string kind_name(int kind);
    return (kind == KIND_K4) ? "K4" : "V5";
  endfunction

  function automatic string direction_name(bit set);
    if (set) return "set";
    return "clear";
  endfunction

  function automatic string write_kind(bit queued);
    if (queued) return "queued";
    return "held";
  endfunction

  // A byte whose received value differs from the forced one, so that it shows the force
  function automatic bit force_visible(int kind, int slot, int vt);
    int code;
    code = force_code[slot * NUM_VTS + vt];
    return (kind == KIND_K4) ? code != 4 : code < 4;
  endfunction

  // Plan the writes of each direction in run order, each at least two bytes into a run of its slot
  // and ten bytes before its end. The stalled writes come first, one for each lane and kind of
  // run, HELD_SPACING words apart. A stalled write blocks the steps while it runs, so the queued
  // writes keep clear of them and are QUEUED_SPACING words apart. A queued write takes a run of a
  // kind that its lane still lacks, or any run once the lane has both. A slot gets one write in
  // each direction, and only slots that were set are cleared.
  function automatic void plan_extra_writes(int first, logic [31:0] settings[NUM_SLOTS]);
    int words[int];
    int run_start[int];
    int run_end[int];
    longint candidate_start[$];
    longint candidate_end[$];
    int candidate_slot[$];
    int candidate_kind[$];
    int order[$];
    longint held_at[$];
    bit wanted[4][2];
    bit was_set[NUM_SLOTS];
    bit chosen[NUM_SLOTS];
    bit lane_done;
    bit clash;
    extra_write_t entry;
    longint busy;
    longint at;
    int frame;
    int kind;
    int slot;
    int lane;
    int queued_count;
    int frame_count;
    int first_frame;

    queued_count = 0;
    foreach (was_set[s]) was_set[s] = 0;
    for (int phase = 0; phase < 2; phase++) begin
      // Runs of every VT slot in the phase's frames
      candidate_start.delete();
      candidate_end.delete();
      candidate_slot.delete();
      candidate_kind.delete();
      order.delete();
      first_frame = first + EXTRA_FRAME + ((phase == 0) ? 0 : SET_FRAMES);
      frame_count = (phase == 0) ? SET_FRAMES : CLEAR_FRAMES;
      for (int frame_offset = 0; frame_offset < frame_count; frame_offset++) begin
        frame = first_frame + frame_offset;
        for (int kind_index = 0; kind_index < 2; kind_index++) begin
          kind = kind_index ? KIND_K4 : KIND_V5;
          gen.find(frame, kind, words);
          run_start.delete();
          run_end.delete();
          foreach (words[key]) begin
            slot = key / 32;
            if (!run_start.exists(slot) || words[key] < run_start[slot]) run_start[slot] = words[key];
            if (!run_end.exists(slot) || words[key] > run_end[slot]) run_end[slot] = words[key];
          end
          foreach (run_start[s]) begin
            if (force_map[s] < 0) continue;
            candidate_start.push_back(longint'(frame) * WORDS_PER_FRAME + run_start[s]);
            candidate_end.push_back(longint'(frame) * WORDS_PER_FRAME + run_end[s]);
            candidate_slot.push_back(s);
            candidate_kind.push_back(kind);
          end
        end
      end
      foreach (candidate_start[i]) order.push_back(i);
      order.sort() with (candidate_start[item] * 128 + candidate_slot[item] * 2 + (candidate_kind[item] == KIND_K4));
      foreach (chosen[s]) chosen[s] = 0;

      for (int test = 0; test < 2; test++) begin
        foreach (wanted[l, k]) wanted[l][k] = 1;
        busy = 0;
        foreach (order[i]) begin
          slot = candidate_slot[order[i]];
          lane = slot % 4;
          kind = candidate_kind[order[i]];
          if (chosen[slot] || (phase == 1 && !was_set[slot])) continue;
          lane_done = !wanted[lane][0] && !wanted[lane][1];
          if (!wanted[lane][kind == KIND_K4] && (test == 0 || !lane_done)) continue;

          // Place the write, behind the one before and clear of the stalled writes
          at = candidate_start[order[i]] + 24;
          if (at < busy) at = busy;
          do begin
            clash = 0;
            if (test == 1)
              foreach (held_at[h])
                if (at > held_at[h] - QUEUED_SPACING && at < held_at[h] + HELD_SPACING) begin
                  at = held_at[h] + HELD_SPACING;
                  clash = 1;
                end
          end while (clash);
          if (at + 120 > candidate_end[order[i]]) continue;

          entry.at = at;
          entry.lane = lane;
          entry.slot = slot;
          entry.kind = kind;
          entry.set = (phase == 0);
          entry.queued = (test == 1);
          entry.variant = queued_count;
          entry.value = settings[slot] | ((phase == 0) ? (1 << CFG_FORCE_VT_RDI) : 0);
          entry.write = -1;
          entry.t_queued = 0.0;
          entry.ahead = 0;
          entry.burst = "";
          extra_writes.push_back(entry);
          if (test == 0) held_at.push_back(at);
          else queued_count++;
          wanted[lane][kind == KIND_K4] = 0;
          chosen[slot] = 1;
          if (phase == 0) was_set[slot] = 1;
          busy = at + (test ? QUEUED_SPACING : HELD_SPACING);
        end
        foreach (wanted[l, k])
          if (wanted[l][k])
            fail($sformatf("lane %0d: no room in frames %0d to %0d for a %s write of force_vt_rdi in a %s run", l,
                           first_frame - first, first_frame - first + frame_count - 1,
                           write_kind(test == 1), k ? "K4" : "V5"));
      end
    end
  endfunction

  // Wait for the next byte of a slot's run that shows the force, taken after word `after` and no
  // earlier than not_before, and return its place among the words in flight (-1 when none came)
  task automatic wait_run_byte(int lane, int kind, int slot, longint after, real not_before, output int place);
    logic [15:0] tag;
    real start;
    start = $realtime;
    place = -1;
    while (place < 0 && $realtime - start < 400 * core_period) begin
      @(negedge clk_core);
      for (int i = expected.size() - 1; i >= 0 && expected[i].serial > after; i--) begin
        tag = expected[i].tag[16 * lane +: 16];
        if (int'(tag[15:12]) == kind && int'(tag[10:5]) == slot && force_visible(kind, slot, int'(tag[4:0])) &&
            expected[i].t_in >= not_before)
          place = i;
      end
    end
  endtask

  // Check that a write starts within its run, since a step can only be late behind a stalled write
  function automatic void check_extra_start(int number);
    longint late;
    late = longint'(gen.frame) * WORDS_PER_FRAME + gen.word - extra_writes[number].at;
    if (late > 24)
      fail($sformatf("write of slot %0d started %0d words after its planned word", extra_writes[number].slot, late));
  endfunction

  // Wait until the HO_CFG write of a slot is taken, and note its place in the slot's log
  task automatic wait_extra_write(int number, int logged);
    real start;
    int slot;
    slot = extra_writes[number].slot;
    start = $realtime;
    while (model.config_log[slot].writes.size() == logged && $realtime - start < 20000.0) @(posedge clk_core);
    if (model.config_log[slot].writes.size() == logged) begin
      fail($sformatf("HO_CFG write of slot %0d not taken within 20 us", slot));
      return;
    end
    extra_writes[number].write = logged;
    extra_key[slot * 1000 + logged] = number;
  endtask

  // Stall the output so that a byte of the run taken before the write is held while the write is
  // taken and for 240 ns after, then hold a byte taken after that
  task automatic held_write(int number);
    extra_write_t entry;
    int place;
    int logged;
    longint held_serial;
    real held_t_in;
    real released;
    real start;
    real accepted;
    entry = extra_writes[number];
    check_extra_start(number);

    // Hold the next byte of the run before it leaves
    wait_run_byte(entry.lane, entry.kind, entry.slot, serial_in - 1, 0.0, place);
    if (place < 0) begin
      fail($sformatf("no %s of slot %0d came to hold", kind_name(entry.kind), entry.slot));
      return;
    end
    held_serial = expected[place].serial;
    held_t_in = expected[place].t_in;
    @(posedge clk_core);
    stall_left = 1000000;

    // Write once the byte is in the output FIFO and pay_in_ready has fallen
    start = $realtime;
    repeat (8) @(posedge clk_core);
    while (pay_in_ready === 1'b1 && $realtime - start < 64 * core_period) @(posedge clk_core);
    logged = model.config_log[entry.slot].writes.size();
    extra_writes[number].t_queued = $realtime;
    extra_writes[number].ahead = rx_queue.size();
    write_config(TARGET_HO_CFG, entry.slot, 0, 0, entry.value);
    wait_extra_write(number, logged);
    if (extra_writes[number].write < 0) begin
      stall_left = 0;
      return;
    end

    // Release the output once the write must have reached the line
    accepted = model.config_log[entry.slot].writes[logged].t;
    while ($realtime < accepted + UPDATE_NS) @(posedge clk_core);
    stall_left = 0;
    released = $realtime;

    // Hold a byte taken after that, and stop the input so that the FIFO drains behind it
    wait_run_byte(entry.lane, entry.kind, entry.slot, held_serial, accepted + UPDATE_NS, place);
    if (place < 0)
      fail($sformatf("no %s of slot %0d taken after its write to hold", kind_name(entry.kind), entry.slot));
    @(posedge clk_core);
    stall_left = HELD_CYCLES + 8;
    gen_on = 0;
    start = $realtime;
    while ((stall_left > 0 || expected.size() > 0) && $realtime - start < 400 * core_period) @(posedge clk_core);
    gen_on = 1;
    $display("vt_force: held %s of slot %0d (%s run): byte taken %0.1f ns before it, released %0.1f ns after",
             direction_name(entry.set), entry.slot, kind_name(entry.kind), accepted - held_t_in, released - accepted);
  endtask

  // Send trace writes and reads, then the HO_CFG write right behind them. The mix changes with
  // each write: a J1 and one or two J2 trace writes, and 0 to 7 trace reads, mostly after them.
  // The write's place in the slot's log is known when it is sent, so the steps go on at once.
  task automatic queued_write(int number);
    extra_write_t entry;
    string writes;
    string read_text;
    int j1_slot;
    int vt;
    int reads;
    int j2_writes;
    bit reads_first;
    int logged;
    entry = extra_writes[number];
    check_extra_start(number);
    j1_slot = 32 + entry.lane;
    vt = (5 * entry.variant + 3) % gen.vt_count(entry.slot);
    reads = entry.variant % 8;
    j2_writes = (entry.variant % 3 == 2) ? 2 : 1;
    reads_first = (entry.variant % 4 == 3);
    writes = "J1 and J2 trace writes";
    if (j2_writes > 1) writes = "J1 and 2 J2 trace writes";
    read_text = $sformatf("%0d trace reads", reads);
    if (reads == 1) read_text = "1 trace read";
    logged = model.config_log[entry.slot].writes.size();
    extra_writes[number].t_queued = $realtime;
    extra_writes[number].ahead = rx_queue.size();
    extra_writes[number].burst = reads_first ? {read_text, ", ", writes} : {writes, ", ", read_text};

    // Trace accesses, then the write
    for (int pass = 0; pass < 2; pass++) begin
      if (pass == (reads_first ? 0 : 1)) begin
        for (int read = 0; read < reads; read++)
          if (read % 2 == 0)
            read_config(TARGET_J2, entry.slot, (vt + read) % gen.vt_count(entry.slot), read / 2 % 2, read % 3 == 0);
          else read_config(TARGET_J1, j1_slot, 0, read, read % 3 == 1);
      end else begin
        write_trace(0, j1_slot, 0, entry.variant % 2, random_text());
        for (int write = 0; write < j2_writes; write++)
          write_trace(1, entry.slot, (vt + 7 * write) % gen.vt_count(entry.slot), write, random_text());
      end
    end
    write_config(TARGET_HO_CFG, entry.slot, 0, 0, entry.value);
    extra_writes[number].write = logged;
    extra_key[entry.slot * 1000 + logged] = number;
  endtask

  // Count V5 and K4 bytes held at the output across a stalled write, or taken 240 ns after it
  function automatic void note_held_byte(int lane, int slot, int vt, int kind, real t_in, real t_out);
    extra_write_t entry;
    real accepted;
    int waited;
    waited = int'((t_out - t_in) / core_period) - 7;
    if (waited < HELD_CYCLES || !force_visible(kind, slot, vt)) return;
    foreach (extra_writes[e]) begin
      entry = extra_writes[e];
      if (entry.queued || entry.slot != slot || entry.write < 0) continue;
      accepted = model.config_log[slot].writes[entry.write].t;
      if (t_in + 7 * core_period <= accepted && t_out > accepted) held_old[lane][!entry.set][kind == KIND_K4]++;
      else if (t_in >= accepted + UPDATE_NS && force_write_at(slot, t_in) == entry.write)
        held_new[lane][!entry.set][kind == KIND_K4]++;
    end
  endfunction

  // Summaries of the stalled and queued writes, and the checks that each lane saw them
  function automatic void report_extra_writes();
    extra_write_t entry;
    int key;
    real accepted;
    real first_new;
    real last_old;
    string figures;
    real new_low;
    real old_high;
    int measured;
    bit queued_seen[4][2];

    // Held bytes, each way
    for (int lane = 0; lane < 4; lane++)
      $display("vt_force: lane %0d V5 and K4 held: set %0d %0d old, %0d %0d new, clear %0d %0d old, %0d %0d new",
               lane, held_old[lane][0][0], held_old[lane][0][1], held_new[lane][0][0], held_new[lane][0][1],
               held_old[lane][1][0], held_old[lane][1][1], held_new[lane][1][0], held_new[lane][1][1]);
    foreach (held_old[lane, direction, kind_index]) begin
      if (held_old[lane][direction][kind_index] == 0)
        fail($sformatf("lane %0d: no %s held at the output across a %s of force_vt_rdi", lane,
                       kind_index ? "K4" : "V5", direction_name(!direction)));
      if (held_new[lane][direction][kind_index] == 0)
        fail($sformatf("lane %0d: no %s taken after a %s of force_vt_rdi was held at the output", lane,
                       kind_index ? "K4" : "V5", direction_name(!direction)));
    end

    // Queued writes, one by one
    foreach (queued_seen[l, d]) queued_seen[l][d] = 0;
    new_low = 1.0e9;
    old_high = 0.0;
    measured = 0;
    foreach (extra_writes[e]) begin
      entry = extra_writes[e];
      if (!entry.queued || entry.write < 0) continue;
      key = entry.slot * 1000 + entry.write;
      if (model.config_log[entry.slot].writes.size() <= entry.write) begin
        fail($sformatf("queued write of slot %0d was never taken", entry.slot));
        continue;
      end
      accepted = model.config_log[entry.slot].writes[entry.write].t;
      if (!write_first_new.exists(key)) begin
        fail($sformatf("queued write of slot %0d never seen in a V5 or K4", entry.slot));
        continue;
      end
      first_new = write_first_new[key] - accepted;
      last_old = write_last_old.exists(key) ? write_last_old[key] - accepted : 0.0;
      figures = $sformatf("earliest new word %0.1f ns after it, latest old %0.1f ns", first_new, last_old);
      $display("vt_force: queued %s of slot %0d (%s run) behind %s%s, taken %0.1f ns after it was sent: %s",
               direction_name(entry.set), entry.slot, kind_name(entry.kind), entry.burst,
               (entry.ahead > 0) ? $sformatf(" and %0d more link words", entry.ahead) : "", accepted - entry.t_queued,
               figures);
      if (last_old >= UPDATE_NS)
        fail($sformatf("queued %s of slot %0d: a word taken %0.1f ns after the write still had the old value",
                       direction_name(entry.set), entry.slot, last_old));
      if (first_new < new_low) new_low = first_new;
      if (last_old > old_high) old_high = last_old;
      measured++;
      queued_seen[entry.lane][!entry.set] = 1;
    end
    $display("vt_force: %0d queued writes seen: earliest new word %0.1f ns after its write, latest old %0.1f ns",
             measured, new_low, old_high);
    foreach (queued_seen[l, d])
      if (!queued_seen[l][d]) fail($sformatf("lane %0d: no queued %s of force_vt_rdi was seen", l, direction_name(!d)));
  endfunction

  // Standalone run of the force checks
  task automatic run_vt_force();
    watchdog_ns = force_phase_ns();
    map_vt_force();
    power_up();
    read_identity();
    vt_force_phase();
  endtask

  // Configuration: registers, labels, traces, identity and forced inserts
  task automatic run_config();
    logic [31:0] extra[NUM_SLOTS];
    logic [31:0] value;
    int j1_words[int];
    int slot;
    int vt;
    watchdog_ns = 14 * WORDS_PER_FRAME * core_period * 1.5 + force_phase_ns();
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

    // Only the rows of J1, B3, C2 and G1 from here on, to wrap 16-byte traces. A pause before the rows of
    // each frame keeps two J1s of a path the fetch time apart.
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
      pause_payload(FETCH_CYCLES - 4 * WORDS_PER_ROW + FETCH_MARGIN);
      run_to(frame + 1, 0);
      if (frame == 9) begin
        // Land one rewrite about 1.3 us ahead of the J1 that asks for the next byte, which must then be new
        wait_gen(frame, j1_words[slot * 32] - int'($ceil(1300.0 / core_period)));
        rx_accept_edge.delete();
        write_trace(0, slot, 0, 1, random_text());
        wait_taken(3);
        $display("config: J1 trace of slot %0d rewritten %0.0f ns before its J1", slot,
                 (j1_words[slot * 32] - gen.word) * core_period);
        write_trace(0, 12, 0, 3, random_text());
      end
    end
    wait_words();

    // Keep the J2s of the new mapping the fetch time after those of the old one
    pause_payload(FETCH_CYCLES + FETCH_MARGIN);

    // VT force checks on a new mapping
    $display("config: J1 wraps checked, starting the VT force checks");
    map_vt_force();
    vt_force_phase();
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
      if (superframe > 0) pause_payload(FETCH_CYCLES - 3 * WORDS_PER_ROW + FETCH_MARGIN);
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

  // Core resets at three phases of clk_rx, each while a trace write is on the link and an answer is
  // held on the return link. The monitors check that rx_ready and ret_valid fall at clk_rx edges and
  // that words taken before they fall are dropped with their packet, so the text is never a read.
  task automatic reset_edges();
    int slot;
    int dropped;
    dropped = rx_dropped;
    background_on = 0;
    for (int step = 0; step < 3; step++) begin
      drain_link();
      ret_hold = 1;
      read_config(TARGET_IDENTITY, 0, 0, 0, 0);
      repeat (4 * ANSWER_CYCLES) if (ret_valid !== 1'b1) @(posedge clk_rx);
      if (ret_valid !== 1'b1) fail("reset_edges: identity read not answered");
      slot = master_slot(step);
      write_trace(0, slot, 0, 4 + step, {ho_record(slot, step, 5), read_request(TARGET_IDENTITY, 0, 0, 0, 0)});
      wait (rx_queue.size() == 1);
      #(0.4 + 4.1 * step);
      assert_core_reset();
      $display("reset_edges: rst_core_n falls %0.3f ns after a clk_rx edge, rx_ready %b, ret_valid %b",
               $realtime - rx_rise_time, rx_ready, ret_valid);
      reads_open = 0;
      #(RESET_MIN);
      release_core_reset();
      ret_hold = 0;
      wait_ready((INIT_CYCLES + 200) * core_period);
      read_config(TARGET_J1, slot, 0, 4 + step, 0);
      drain_link();
    end
    $display("reset_edges: %0d link words taken after rst_core_n fell, and dropped", rx_dropped - dropped);
    scan_mode_in_reset();
  endtask

  // Raise scan_mode in the middle of a reset of both domains. The bypass hands every reset pin to its
  // own port, which is low, so the block must stay in reset and the monitors must see no port move.
  task automatic scan_mode_in_reset();
    assert_core_reset();
    assert_rx_reset();
    #(RESET_MIN);
    scan_mode = 1;
    #(RESET_MIN);
    scan_mode = 0;
    #(RESET_MIN);
    release_rx_reset();
    #(0.37);
    release_core_reset();
    wait_ready((INIT_CYCLES + 200) * core_period);
    $display("reset_edges: scan_mode raised and dropped during both resets");
  endtask

  task automatic run_reset_edges();
    watchdog_ns = 2.0e5;
    reset_setup();
    power_up();
    read_identity();
    reset_edges();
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

    reset_edges();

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

  // ---------------------------------------------------------------
  // Port B sharing

  // Each lane repeats a pattern of VT bytes and words without one. Port B is free only in the write-back
  // slot of a word without a VT byte, and port A then reads the byte taken five words later, so the
  // patterns fix which VT each free word meets.
  localparam int PORTB_PERIOD[4] = '{8, 6, 8, 8};
  localparam int PORTB_VTS[4] = '{6, 5, 8, 7};
  localparam int PORTB_J2_WORDS = FETCH_CYCLES + 100;
  localparam int PORTB_BLOCKED = 4;

  bit portb_watch;
  bit portb_stuck;
  bit portb_flood;
  logic [63:0] portb_tags[$];
  logic [7:0] portb_byte0[int];
  logic [7:0] portb_byte1[int];
  int portb_seen[int];
  int portb_j2_checked;
  int portb_flood_records;

  // In reply_stuck, lane 3 carries 8 VTs in turn, a VT byte in every word, and then only the last 7. The
  // first VT takes a J2 two turns before it stops, and its last byte requests the next trace byte, so
  // that reply can never go with a write-back of its VT. The other VTs then take a J2 each, and their
  // fetches queue behind it. Their next J2, 8,100 words on, must carry trace byte 1. The last 7 words
  // carry no VT byte of the lane, to keep the next part's bytes apart from these.
  localparam int PORTB_STUCK_START = 400;

  function automatic int portb_vt_at(int lane, int word);
    int place;
    if (lane == 3 && portb_stuck) begin
      if (word >= PORTB_STUCK_START + PORTB_J2_WORDS + 15) return -1;
      return (word < PORTB_STUCK_START) ? word % 8 : 1 + (word - PORTB_STUCK_START) % 7;
    end
    place = word % PORTB_PERIOD[lane];
    case (lane)
      0: return (place == 3 || place == 7) ? -1 : place - ((place > 3) ? 1 : 0);
      1: return (place == 5) ? -1 : place;
      2: return place;
      default: return (place == 7) ? -1 : place;
    endcase
  endfunction

  function automatic int portb_slot(int lane, int index);
    return 4 * index + lane;
  endfunction

  function automatic int portb_vt(int index);
    return 2 + index;
  endfunction

  function automatic string portb_case(int lane);
    case (lane)
      0: return "reply_first";
      1: return "reply_phase";
      2: return "reply_busy";
      default: return portb_stuck ? "reply_stuck" : "queue_phase";
    endcase
  endfunction

  // Follow the words through the block and check the J2 bytes of the watched VTs
  always @(posedge clk_core) begin
    if (portb_watch && rst_core_n) begin
      if (pay_in_valid && pay_in_ready === 1'b1) portb_tags.push_back(pay_in_tag);
      if (pay_out_valid === 1'b1 && pay_out_ready && portb_tags.size() > 0)
        portb_check(portb_tags.pop_front(), pay_out_data);
    end
  end

  function automatic void portb_check(logic [63:0] tags, logic [31:0] out);
    logic [15:0] tag;
    int key;
    for (int lane = 0; lane < 4; lane++) begin
      tag = tags[16 * lane +: 16];
      key = int'(tag[10:5]) * NUM_VTS + int'(tag[4:0]);
      if (int'(tag[15:12]) != KIND_J2 || !portb_byte0.exists(key)) continue;
      portb_j2_checked++;
      if (lane == 3 && portb_stuck) begin
        if (!portb_seen.exists(key)) portb_seen[key] = 0;
        if (out[8 * lane +: 8] !== (portb_seen[key] == 0 ? portb_byte0[key] : portb_byte1[key]))
          fail($sformatf("%s: lane 3 VT %0d.%0d J2 %0d is %02h, expected trace byte %0d %02h",
                         portb_case(lane), key / NUM_VTS, key % NUM_VTS, portb_seen[key] + 1, out[8 * lane +: 8],
                         portb_seen[key], portb_seen[key] == 0 ? portb_byte0[key] : portb_byte1[key]));
        portb_seen[key]++;
      end else if (out[8 * lane +: 8] !== portb_byte0[key])
        fail($sformatf("%s: lane %0d VT %0d.%0d first J2 is %02h, expected byte 0 %02h, %0d words after its first byte",
                       portb_case(lane), lane, key / NUM_VTS, key % NUM_VTS, out[8 * lane +: 8], portb_byte0[key],
                       portb_j2_period(lane) * PORTB_PERIOD[lane]));
    end
  endfunction

  // The J2 of every VT of a lane falls in the first period that starts PORTB_J2_WORDS or more after the
  // pattern, so that it comes the same whole number of periods after the VT's first byte
  function automatic int portb_j2_period(int lane);
    return (PORTB_J2_WORDS + PORTB_PERIOD[lane] - 1) / PORTB_PERIOD[lane];
  endfunction

  // Push one word of the lane patterns, with the J2 of each VT where asked
  function automatic void portb_push(int word, bit [3:0] lanes, bit with_j2);
    logic [31:0] data;
    logic [63:0] tags;
    int index;
    int kind;
    for (int lane = 0; lane < 4; lane++) begin
      index = lanes[lane] ? portb_vt_at(lane, word) : -1;
      data[8 * lane +: 8] = $urandom;
      if (index < 0) begin
        tags[16 * lane +: 16] = {4'(KIND_TOH), 12'($urandom)};
      end else begin
        if (lane == 3)
          kind = (with_j2 && (word == PORTB_STUCK_START - 16 ||
                              (word >= PORTB_STUCK_START + 8 && word < PORTB_STUCK_START + 15) ||
                              (word >= PORTB_STUCK_START + 8 + PORTB_J2_WORDS &&
                               word < PORTB_STUCK_START + 15 + PORTB_J2_WORDS))) ? KIND_J2 : KIND_VT_BYTE;
        else
          kind = (with_j2 && word / PORTB_PERIOD[lane] == portb_j2_period(lane)) ? KIND_J2 : KIND_VT_BYTE;
        tags[16 * lane +: 16] = make_tag(kind, 0, portb_slot(lane, index), portb_vt(index));
      end
    end
    gen.extra_data.push_back(data);
    gen.extra_tags.push_back(tags);
  endfunction

  // Keep the link full of VT records for other VTs of the lane, which can only leave in free words
  task automatic portb_flood_link(int lane);
    while (portb_flood) begin
      if (rx_queue.size() < 4) begin
        send(vt_record(portb_slot(lane, portb_flood_records % 12), 16 + (portb_flood_records / 12) % 8, 0, 0, 0));
        portb_flood_records++;
      end else begin
        @(posedge clk_rx);
      end
    end
  endtask

  // J2 replies: the first J2 of each VT comes 8,100 words after its first byte and must carry byte 0
  // Lane 3 takes part for reply_stuck, where the first VT has no J2.
  task automatic portb_replies(bit [3:0] lanes);
    logic [63:0] text;
    int expected_j2;
    int words;
    portb_byte0.delete();
    portb_byte1.delete();
    portb_seen.delete();
    portb_j2_checked = 0;
    expected_j2 = 0;
    words = 0;
    portb_stuck = lanes[3];
    for (int lane = 0; lane < 4; lane++) begin
      if (!lanes[lane]) continue;
      if (lane == 3) begin
        if (PORTB_STUCK_START + PORTB_J2_WORDS + 22 > words) words = PORTB_STUCK_START + PORTB_J2_WORDS + 22;
      end else if ((portb_j2_period(lane) + 1) * PORTB_PERIOD[lane] > words) begin
        words = (portb_j2_period(lane) + 1) * PORTB_PERIOD[lane];
      end
      for (int index = 0; index < ((lane == 3) ? 8 : PORTB_VTS[lane]); index++) begin
        text = random_text();
        text[63:56] = 8'($urandom_range(255, 1));
        text[55:48] = text[63:56] ^ 8'($urandom_range(255, 1));
        write_trace(1, portb_slot(lane, index), portb_vt(index), 0, text);
        portb_byte0[portb_slot(lane, index) * NUM_VTS + portb_vt(index)] = text[63:56];
        portb_byte1[portb_slot(lane, index) * NUM_VTS + portb_vt(index)] = text[55:48];
        expected_j2 += (lane == 3 && index > 0) ? 2 : 1;
      end
    end
    settle();

    // Run the patterns, with lane 0's queue kept full from the start
    gen_on = 0;
    for (int word = 0; word < words; word++) portb_push(word, lanes, 1);
    portb_tags.delete();
    portb_watch = 1;
    if (lanes[0]) begin
      portb_flood = 1;
      portb_flood_records = 0;
      fork
        portb_flood_link(0);
      join_none
      repeat (40) @(posedge clk_core);
    end
    $display("%s: %0d words with %0d VTs in lanes %04b, J2 after %0d words", test_name, words, expected_j2, lanes,
             PORTB_J2_WORDS);
    gen_on = 1;
    while (gen.extra_data.size() > 0) begin
      repeat (1000) @(posedge clk_core);
      $display("%s: %0d words left, %0d link records", test_name, gen.extra_data.size(), portb_flood_records);
    end
    portb_flood = 0;
    wait_words();
    drain_link();
    portb_watch = 0;
    portb_stuck = 0;
    $display("%s: %0d J2 bytes checked, %0d records sent to lane 0", test_name, portb_j2_checked,
             portb_flood_records);
    if (portb_j2_checked != expected_j2)
      fail($sformatf("%s: %0d J2 bytes checked of %0d", test_name, portb_j2_checked, expected_j2));
  endtask

  // Queued updates: a record for the VT that port A reads in every free word, then more than the queue
  // holds for other VTs, and an HO record. The three updates beyond the depth need three credits, and
  // each credit comes back by the MERGE_DEPTH-th free word, so MERGE_DEPTH + 3 free words cover them.
  // The 200 cycles are for the link, whose latency the interface does not give.
  task automatic portb_queue();
    int depth;
    int word;
    int limit;
    int waited;
    depth = model.merge_depth;
    word = 0;
    repeat (20 * PORTB_PERIOD[3]) portb_push(word++, 4'b1000, 0);
    gen_on = 1;
    while (gen.extra_data.size() > 2 * PORTB_PERIOD[3]) @(posedge clk_core);

    // Keep the pattern going while the link is watched
    send(vt_record(portb_slot(3, PORTB_BLOCKED), portb_vt(PORTB_BLOCKED), 3, 1, 5));
    for (int index = 0; index < depth + 2; index++)
      send(vt_record(portb_slot(3, index % 12), 16 + index / 12, 1, 0, 2));
    send(ho_record(3, 9, 2));
    limit = (depth + 3) * PORTB_PERIOD[3] + 200;
    waited = 0;
    while (rx_queue.size() > 0 && waited < limit) begin
      if (gen.extra_data.size() < 2 * PORTB_PERIOD[3]) repeat (PORTB_PERIOD[3]) portb_push(word++, 4'b1000, 0);
      @(posedge clk_core);
      waited++;
    end
    if (rx_queue.size() > 0) begin
      fail($sformatf("%s: the link still holds %0d of the %0d queue_phase words after %0d cycles, rx_ready %b",
                     test_name, rx_queue.size(), depth + 4, limit, rx_ready));
      $display("BENCH FAIL: %0d errors, link stopped", error_total());
      $finish;
    end else begin
      $display("%s: queue_phase took %0d link words in %0d cycles, bound %0d", test_name, depth + 4, waited, limit);
      wait_words();
      drain_link();
    end
  endtask

  // Stop the run's traffic and start again from a core reset
  task automatic portb_restart();
    background_on = 0;
    gen_words_left = 0;
    wait_words();
    drain_link();
    core_reset();
    wait_ready((INIT_CYCLES + 200) * core_period);
    read_identity();
  endtask

  task automatic portb_checks(bit [4:0] cases);
    int idle_percent;
    bit strict;
    idle_percent = gen_idle_percent;
    strict = rx_ready_strict;
    gen_idle_percent = 0;
    stall_percent = 0;
    rx_ready_strict = 0;
    if (cases[2:0] != 0 || cases[4]) portb_replies({cases[4], cases[2:0]});
    if (cases[3]) portb_queue();
    gen_idle_percent = idle_percent;
    rx_ready_strict = strict;
  endtask

  task automatic run_portb(bit [4:0] cases);
    watchdog_ns = (INIT_CYCLES + 3 * PORTB_J2_WORDS) * core_period * 1.5 + 20000.0;
    power_up();
    read_identity();
    portb_checks(cases);
  endtask

  // ---------------------------------------------------------------
  // Replies of VTs that stopped with a fetch open

  // In reply_stopped, lanes 0 and 1 carry 8 running VTs and STOP_COUNT[lane] others in turn, a VT byte
  // in every word. Stopped VT i takes a J2 at its first turn from word STOP_FIRST + STOP_SPACING x i and
  // one more byte at its next turn, which requests its next trace byte, and then sends no more. From
  // 1,000 words after the last stop each running VT takes a J2 at its turn, and again 8,100 words later,
  // which must carry trace byte 1. In lane 1 more VTs stop than the buffer has credits.
  localparam int STOP_COUNT[2] = '{23, 34};
  localparam int STOP_FIRST = 2000;
  localparam int STOP_SPACING = 40;
  localparam int STOP_RUNNING = 8;

  bit stop_watch;
  logic [63:0] stop_tags[$];
  logic [7:0] stop_byte0[int];
  logic [7:0] stop_byte1[int];
  int stop_seen[int];
  int stop_checked;

  function automatic int stop_key(int lane, int index);
    return (4 * (index % 12) + lane) * NUM_VTS + 16 + index / 12;
  endfunction

  // Follow the words through the block and check every J2 of the two lanes
  always @(posedge clk_core) begin
    if (stop_watch && rst_core_n) begin
      if (pay_in_valid && pay_in_ready === 1'b1) stop_tags.push_back(pay_in_tag);
      if (pay_out_valid === 1'b1 && pay_out_ready && stop_tags.size() > 0)
        stop_check(stop_tags.pop_front(), pay_out_data);
    end
  end

  function automatic void stop_check(logic [63:0] tags, logic [31:0] out);
    logic [15:0] tag;
    logic [7:0] expected;
    int key;
    for (int lane = 0; lane < 2; lane++) begin
      tag = tags[16 * lane +: 16];
      key = int'(tag[10:5]) * NUM_VTS + int'(tag[4:0]);
      if (int'(tag[15:12]) != KIND_J2 || !stop_byte0.exists(key)) continue;
      if (!stop_seen.exists(key)) stop_seen[key] = 0;
      expected = (stop_seen[key] == 0) ? stop_byte0[key] : stop_byte1[key];
      stop_checked++;
      if (out[8 * lane +: 8] !== expected)
        fail($sformatf("reply_stopped: lane %0d VT %0d.%0d J2 %0d is %02h, expected trace byte %0d %02h", lane,
                       key / NUM_VTS, key % NUM_VTS, stop_seen[key] + 1, out[8 * lane +: 8], stop_seen[key],
                       expected));
      stop_seen[key]++;
    end
  endfunction

  // Build the words of both lanes, and return the number of J2 bytes that they carry
  function automatic int stop_words();
    int turn[2][$];
    int place[2];
    int state[2][int];
    int first_j2[2][int];
    int last_stop[2];
    int running_done[2];
    int j2_total;
    int index;
    int kind;
    logic [31:0] data;
    logic [63:0] tags;
    j2_total = 0;
    for (int lane = 0; lane < 2; lane++) begin
      turn[lane].delete();
      for (int i = 0; i < STOP_COUNT[lane] + STOP_RUNNING; i++) begin
        turn[lane].push_back(i);
        state[lane][i] = 0;
      end
      place[lane] = 0;
      last_stop[lane] = -1;
      running_done[lane] = 0;
    end
    for (int word = 0; running_done[0] < STOP_RUNNING || running_done[1] < STOP_RUNNING ||
                       word < STOP_FIRST; word++) begin
      tags = {4{4'(KIND_TOH), 12'($urandom)}};
      data = $urandom;
      for (int lane = 0; lane < 2; lane++) begin
        if (running_done[lane] == STOP_RUNNING) continue;
        place[lane] = place[lane] % turn[lane].size();
        index = turn[lane][place[lane]];
        kind = KIND_VT_BYTE;
        if (index < STOP_COUNT[lane]) begin
          if (state[lane][index] == 0 && word >= STOP_FIRST + STOP_SPACING * index) begin
            kind = KIND_J2;
            state[lane][index] = 1;
          end else if (state[lane][index] == 1) begin
            state[lane][index] = 2;
            if (index == STOP_COUNT[lane] - 1) last_stop[lane] = word;
          end
        end else if (last_stop[lane] >= 0 && word >= last_stop[lane] + 1000) begin
          if (state[lane][index] == 0 ||
              (state[lane][index] == 1 && word >= first_j2[lane][index] + FETCH_CYCLES + 100)) begin
            kind = KIND_J2;
            if (state[lane][index] == 0) first_j2[lane][index] = word;
            else running_done[lane]++;
            state[lane][index]++;
          end
        end
        if (kind == KIND_J2) j2_total++;
        tags[16 * lane +: 16] = make_tag(kind, 0, 4 * (index % 12) + lane, 16 + index / 12);

        // Take a stopped VT out of the turn after its last byte
        if (index < STOP_COUNT[lane] && state[lane][index] == 2) turn[lane].delete(place[lane]);
        else place[lane]++;
      end
      gen.extra_data.push_back(data);
      gen.extra_tags.push_back(tags);
    end
    for (int word = 0; word < 8; word++) begin
      gen.extra_data.push_back($urandom);
      gen.extra_tags.push_back({4{4'(KIND_TOH), 12'($urandom)}});
    end
    return j2_total;
  endfunction

  task automatic reply_stopped();
    logic [63:0] text;
    int expected_j2;
    int idle_percent;
    bit strict;
    idle_percent = gen_idle_percent;
    strict = rx_ready_strict;
    gen_idle_percent = 0;
    stall_percent = 0;
    rx_ready_strict = 0;
    stop_byte0.delete();
    stop_byte1.delete();
    stop_seen.delete();
    stop_checked = 0;
    for (int lane = 0; lane < 2; lane++) begin
      for (int index = 0; index < STOP_COUNT[lane] + STOP_RUNNING; index++) begin
        text = random_text();
        text[63:56] = 8'($urandom_range(255, 1));
        text[55:48] = text[63:56] ^ 8'($urandom_range(255, 1));
        write_trace(1, 4 * (index % 12) + lane, 16 + index / 12, 0, text);
        stop_byte0[stop_key(lane, index)] = text[63:56];
        stop_byte1[stop_key(lane, index)] = text[55:48];
      end
    end
    settle();

    gen_on = 0;
    expected_j2 = stop_words();
    stop_tags.delete();
    stop_watch = 1;
    $display("reply_stopped: %0d words, %0d and %0d VTs stopped in lanes 0 and 1, %0d J2 bytes",
             gen.extra_data.size(), STOP_COUNT[0], STOP_COUNT[1], expected_j2);
    gen_on = 1;
    while (gen.extra_data.size() > 0) begin
      repeat (2000) @(posedge clk_core);
      $display("reply_stopped: %0d words left", gen.extra_data.size());
    end
    wait_words();
    drain_link();
    stop_watch = 0;
    $display("reply_stopped: %0d J2 bytes checked", stop_checked);
    if (stop_checked != expected_j2)
      fail($sformatf("reply_stopped: %0d J2 bytes checked of %0d", stop_checked, expected_j2));
    gen_idle_percent = idle_percent;
    rx_ready_strict = strict;
  endtask

  task automatic run_reply_stopped();
    watchdog_ns = (INIT_CYCLES + 3 * FETCH_CYCLES + 6000) * core_period * 1.5 + 20000.0;
    power_up();
    read_identity();
    reply_stopped();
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
      "reset_edges": run_reset_edges();
      "vt_force": run_vt_force();
      "label_credit": run_label_credit();
      "merge_turn": run_merge_turn();
      "credit_lanes": run_credit_lanes();
      "b3_write": run_b3_write();
      "reply_first": run_portb(5'b00001);
      "reply_phase": run_portb(5'b00010);
      "reply_busy": run_portb(5'b00100);
      "queue_phase": run_portb(5'b01000);
      "reply_stuck": run_portb(5'b10000);
      "reply_stopped": run_reply_stopped();
      default: begin
        $display("BENCH FAIL: unknown test %s", test_name);
        $finish;
      end
    endcase
    finish_run();
  end

endmodule
