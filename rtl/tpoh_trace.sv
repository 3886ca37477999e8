// Trace engine

module tpoh_trace (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            cfg_rst_n,

  input  logic            init_run,
  input  logic [9:0]      init_addr,

  input  logic [3:0]      lane_req_valid,
  input  logic [3:0]      lane_req_j1,
  input  logic [3:0][8:0] lane_req_addr,
  input  logic [3:0][5:0] lane_req_index,
  output logic [3:0]      lane_req_grant,

  output logic            reply_valid,
  output logic [1:0]      reply_lane,
  output logic            reply_j1,
  output logic [8:0]      reply_addr,
  output logic [1:0]      reply_index,
  output logic [7:0]      reply_byte,

  input  logic            cfg_valid,
  input  logic            cfg_write,
  input  logic            cfg_j1,
  input  logic [11:0]     cfg_addr,
  input  logic            cfg_half,
  input  logic [2:0]      cfg_tag,
  input  logic [63:0]     cfg_data,
  output logic            cfg_taken,

  output logic            answer_valid,
  output logic [2:0]      answer_tag,
  output logic [31:0]     answer_data
);

  localparam int REQUESTERS = 5;
  localparam int CFG = 4;
  localparam int LAST_SLOT = 10;

  typedef struct packed {
    logic       valid;
    logic       to_cfg;
    logic [1:0] lane;
    logic       j1;
    logic [8:0] addr;
    logic [1:0] byte_index;
    logic [2:0] tag;
  } return_slot_t;

  typedef struct packed {
    logic        valid;
    logic        init;
    logic        write;
    logic [1:0]  tile;
    logic [9:0]  row;
    logic        half;
  } access_t;

  // Hold lane requests until granted
  logic [3:0]      pending;
  logic [3:0]      pending_j1;
  logic [3:0][8:0] pending_addr;
  logic [3:0][5:0] pending_index;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= '0;
    end else begin
      pending <= (pending & ~lane_req_grant) | lane_req_valid;
    end
  end

  for (genvar l = 0; l < 4; l++) begin : g_pending
    always_ff @(posedge clk) begin
      if (lane_req_valid[l]) begin
        pending_j1[l] <= lane_req_j1[l];
        pending_addr[l] <= lane_req_addr[l];
        pending_index[l] <= lane_req_index[l];
      end
    end
  end

  // Map each requester to its tile and row
  logic [REQUESTERS-1:0]      request;
  logic [REQUESTERS-1:0]      needs_slot;
  logic [REQUESTERS-1:0][1:0] req_tile;
  logic [REQUESTERS-1:0][9:0] req_row;
  logic [REQUESTERS-1:0]      req_half;

  always_comb begin
    for (int l = 0; l < 4; l++) begin
      logic [5:0] slot;
      slot = {pending_addr[l][8:5], 2'(l)};
      request[l] = pending[l];
      needs_slot[l] = 1'b1;
      req_half[l] = pending_index[l][2];
      if (pending_j1[l]) begin
        req_tile[l] = 2'd0;
        req_row[l] = {1'b0, slot, pending_index[l][5:3]};
      end else begin
        req_tile[l] = slot[5:4] + 2'd1;
        req_row[l] = {slot[3:0], pending_addr[l][4:0], pending_index[l][3]};
      end
    end
    request[CFG] = cfg_valid && !cfg_taken;
    needs_slot[CFG] = !cfg_write;
    req_half[CFG] = cfg_half;
    if (cfg_j1) begin
      req_tile[CFG] = 2'd0;
      req_row[CFG] = {1'b0, cfg_addr[8:0]};
    end else begin
      req_tile[CFG] = cfg_addr[11:10] + 2'd1;
      req_row[CFG] = cfg_addr[9:0];
    end
  end

  // Find the requests whose return slot is free
  // A read from tile t arrives 2t cycles sooner than one from tile 0, whose
  // slot is the last one and always free.
  return_slot_t          return_slots [LAST_SLOT + 1];
  logic [3:0]            slot_taken;
  logic [REQUESTERS-1:0] eligible;

  assign slot_taken[0] = 1'b0;
  for (genvar t = 1; t < 4; t++) begin : g_slot_taken
    assign slot_taken[t] = return_slots[LAST_SLOT - 2 * t + 1].valid;
  end

  for (genvar r = 0; r < REQUESTERS; r++) begin : g_eligible
    assign eligible[r] = request[r] && !(needs_slot[r] && slot_taken[req_tile[r]]);
  end

  // Pick round robin, from the requester after the last grant
  // The sweep blocks the grant only at the end, because init_run has a large
  // fan-out and would otherwise start the longest path of the arbiter.
  logic [REQUESTERS-1:0] after_last;
  logic [REQUESTERS-1:0] preferred;
  logic [REQUESTERS-1:0] candidates;
  logic [REQUESTERS-1:0] chosen;
  logic [REQUESTERS-1:0] chosen_below;
  logic                  grant;

  assign preferred = eligible & after_last;
  assign candidates = |preferred ? preferred : eligible;
  assign grant = |eligible && !init_run;

  always_comb begin
    logic seen;
    seen = 1'b0;
    for (int r = 0; r < REQUESTERS; r++) begin
      chosen[r] = candidates[r] && !seen && !init_run;
      chosen_below[r] = seen;
      seen = seen || candidates[r];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      after_last <= '1;
    end else if (grant) begin
      after_last <= chosen_below;
    end
  end

  assign lane_req_grant = chosen[3:0];

  // Tell the decoder one cycle after its grant
  // The decoder holds the request until then, and the request is masked in
  // that cycle. This keeps the arbiter out of the decoder's timing paths.
  always_ff @(posedge clk or negedge cfg_rst_n) begin
    if (!cfg_rst_n) begin
      cfg_taken <= 1'b0;
    end else begin
      cfg_taken <= chosen[CFG];
    end
  end

  // Forget the decoder's reads while its reset is asserted, so that no late
  // answer fills an entry of the restarted decoder.
  logic cfg_up;

  always_ff @(posedge clk or negedge cfg_rst_n) begin
    if (!cfg_rst_n) begin
      cfg_up <= 1'b0;
    end else begin
      cfg_up <= 1'b1;
    end
  end

  // Select the chosen request
  return_slot_t booking;
  logic [3:0]   booked_tile;
  logic [1:0]   chosen_tile;
  logic [9:0]   chosen_row;
  logic         chosen_half;

  always_comb begin
    booking = '0;
    booking.valid = 1'b1;
    booking.to_cfg = chosen[CFG];
    booking.lane = {chosen[2] || chosen[3], chosen[1] || chosen[3]};
    booking.tag = cfg_tag;
    for (int l = 0; l < 4; l++) begin
      booking.j1 = booking.j1 | (chosen[l] & pending_j1[l]);
      booking.addr = booking.addr | ({9{chosen[l]}} & pending_addr[l]);
      booking.byte_index = booking.byte_index | ({2{chosen[l]}} & pending_index[l][1:0]);
    end
  end

  always_comb begin
    booked_tile = '0;
    chosen_tile = '0;
    chosen_row = '0;
    chosen_half = 1'b0;
    for (int r = 0; r < REQUESTERS; r++) begin
      for (int t = 0; t < 4; t++) begin
        booked_tile[t] = booked_tile[t] | (chosen[r] & needs_slot[r] & req_tile[r] == 2'(t));
      end
      chosen_tile = chosen_tile | ({2{chosen[r]}} & req_tile[r]);
      chosen_row = chosen_row | ({10{chosen[r]}} & req_row[r]);
      chosen_half = chosen_half | (chosen[r] & req_half[r]);
    end
  end

  // Book the cycle in which the result reaches the east end
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i <= LAST_SLOT; i++) begin
        return_slots[i] <= '0;
      end
    end else begin
      for (int i = 0; i < LAST_SLOT; i++) begin
        return_slots[i] <= return_slots[i + 1];
        if (!cfg_up && return_slots[i + 1].to_cfg) begin
          return_slots[i].valid <= 1'b0;
        end
      end
      return_slots[LAST_SLOT] <= '0;
      for (int t = 0; t < 4; t++) begin
        if (booked_tile[t]) begin
          return_slots[LAST_SLOT - 2 * t] <= booking;
        end
      end
    end
  end

  // Launch the access, or a clearing write during the sweep
  access_t     stage [4];
  logic [63:0] stage_data [4];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage[3] <= '0;
    end else begin
      stage[3].valid <= init_run || grant;
      stage[3].init <= init_run;
      stage[3].write <= init_run || (chosen[CFG] && cfg_write);
      stage[3].tile <= chosen_tile;
      stage[3].row <= init_run ? init_addr : chosen_row;
      stage[3].half <= chosen_half;
    end
  end

  always_ff @(posedge clk) begin
    stage_data[3] <= init_run ? '0 : cfg_data;
  end

  // Carry the access west, one hop a tile
  for (genvar t = 3; t > 0; t--) begin : g_hop
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        stage[t-1] <= '0;
      end else begin
        stage[t-1] <= stage[t];
        stage[t-1].valid <= stage[t].valid && (stage[t].init || stage[t].tile < 2'(t));
      end
    end

    always_ff @(posedge clk) begin
      stage_data[t-1] <= stage_data[t];
    end
  end

  // Access each macro and carry its result east. The booked return slot, not
  // a valid bit, tells the east end which cycle holds a result.
  logic [3:0][31:0] result_data;

  for (genvar t = 0; t < 4; t++) begin : g_tile
    logic        access;
    logic [63:0] read_data;
    logic [2:0]  reading;
    logic [2:0]  half;
    logic [31:0] chain_data;

    if (t == 0) begin : g_j1
      assign access = stage[0].valid && (stage[0].init ? !stage[0].row[9] : stage[0].tile == 2'd0);

      tpoh_trace_ram #(.ADDR_WIDTH(9)) u_ram (
        .clk(clk),
        .rst_n(rst_n),
        .access(access),
        .write(stage[0].write),
        .addr(stage[0].row[8:0]),
        .write_data(stage_data[0]),
        .read_data(read_data)
      );

      assign chain_data = '0;
    end else begin : g_j2
      assign access = stage[t].valid && (stage[t].init || stage[t].tile == 2'(t));

      tpoh_trace_ram #(.ADDR_WIDTH(10)) u_ram (
        .clk(clk),
        .rst_n(rst_n),
        .access(access),
        .write(stage[t].write),
        .addr(stage[t].row),
        .write_data(stage_data[t]),
        .read_data(read_data)
      );

      assign chain_data = result_data[t-1];
    end

    // Follow the read through the macro to its DOUT register
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        reading <= '0;
      end else begin
        reading <= {reading[1:0], access && !stage[t].write};
      end
    end

    always_ff @(posedge clk) begin
      half <= {half[1:0], stage[t].half};
    end

    always_ff @(posedge clk) begin
      if (reading[2]) begin
        result_data[t] <= half[2] ? read_data[31:0] : read_data[63:32];
      end else begin
        result_data[t] <= chain_data;
      end
    end
  end

  // Send the result to its lane or to the decoder
  return_slot_t arriving;
  logic [7:0]   selected_byte;

  assign arriving = return_slots[0];

  always_comb begin
    case (arriving.byte_index)
      2'd0: selected_byte = result_data[3][31:24];
      2'd1: selected_byte = result_data[3][23:16];
      2'd2: selected_byte = result_data[3][15:8];
      default: selected_byte = result_data[3][7:0];
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reply_valid <= 1'b0;
      answer_valid <= 1'b0;
    end else begin
      reply_valid <= arriving.valid && !arriving.to_cfg;
      answer_valid <= arriving.valid && arriving.to_cfg;
    end
  end

  always_ff @(posedge clk) begin
    reply_lane <= arriving.lane;
    reply_j1 <= arriving.j1;
    reply_addr <= arriving.addr;
    reply_index <= arriving.byte_index;
    reply_byte <= selected_byte;
    answer_tag <= arriving.tag;
    answer_data <= result_data[3];
  end

endmodule
