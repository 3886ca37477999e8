// High-order path context

module tpoh_ho_ctx (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        upd_valid,
  input  logic [1:0]  upd_op,
  input  logic [3:0]  upd_slot,
  input  logic [17:0] upd_data,
  output logic        rd_valid,
  output logic [31:0] rd_data,
  input  logic        j1_reply,
  input  logic [3:0]  j1_reply_slot,
  input  logic [7:0]  j1_reply_byte,
  input  logic [3:0]  look_slot,
  output logic [11:0] look_cfg,
  input  logic [3:0]  slot,
  input  logic        g1,
  input  logic        j1,
  input  logic        j1_request,
  output logic [3:0]  g1_rei,
  output logic [2:0]  g1_rdi,
  output logic [7:0]  j1_byte,
  output logic [5:0]  j1_index,
  output logic        j1_pending,
  output logic [7:0]  b3,
  input  logic        count,
  input  logic [3:0]  count_slot,
  input  logic        count_first,
  input  logic [7:0]  count_byte,
  output logic [7:0]  fold_partial,
  input  logic [7:0]  fold_rest
);

  localparam int SLOTS = 12;

  localparam logic [1:0] OP_REMOTE = 2'd1;
  localparam logic [1:0] OP_CFG_WRITE = 2'd2;
  localparam logic [1:0] OP_CFG_READ = 2'd3;

  logic [SLOTS-1:0][17:0] cfg;
  logic [SLOTS-1:0][7:0]  rcvd;
  logic [SLOTS-1:0]       known;
  logic [SLOTS-1:0][2:0]  rdi;
  logic [SLOTS-1:0][7:0]  sent;
  logic [SLOTS-1:0]       sync;
  logic [SLOTS-1:0][7:0]  bip_prev;
  logic [SLOTS-1:0][5:0]  index;
  logic [SLOTS-1:0]       pending;
  logic [SLOTS-1:0][7:0]  trace_byte;

  logic [SLOTS-1:0] sel;
  logic [17:0]      sel_cfg;
  logic [7:0]       sel_rcvd;
  logic             sel_known;
  logic [7:0]       sel_sent;
  logic             sel_sync;
  logic [7:0]       diff;
  logic             backlog;
  logic [7:0]       sent_next;
  logic             sync_next;
  logic [5:0]       index_next;
  logic [SLOTS-1:0] look_member;
  logic [SLOTS-1:0] member_r2;
  logic             sts48c_r2;
  logic [7:0]       member_sum;
  logic [7:0]       fold_sum;
  logic [17:0]      look_word;
  logic [17:0]      read_word;

  // Select the R3 slot
  always_comb begin
    for (int k = 0; k < SLOTS; k++) begin
      sel[k] = (slot == 4'(k));
    end
  end

  always_comb begin
    sel_cfg = '0;
    sel_rcvd = '0;
    sel_known = 1'b0;
    sel_sent = '0;
    sel_sync = 1'b0;
    g1_rdi = '0;
    j1_byte = '0;
    j1_index = '0;
    j1_pending = 1'b0;
    for (int k = 0; k < SLOTS; k++) begin
      sel_cfg = sel_cfg | ({18{sel[k]}} & cfg[k]);
      sel_rcvd = sel_rcvd | ({8{sel[k]}} & rcvd[k]);
      sel_known = sel_known | (sel[k] & known[k]);
      sel_sent = sel_sent | ({8{sel[k]}} & sent[k]);
      sel_sync = sel_sync | (sel[k] & sync[k]);
      g1_rdi = g1_rdi | ({3{sel[k]}} & rdi[k]);
      j1_byte = j1_byte | ({8{sel[k]}} & trace_byte[k]);
      j1_index = j1_index | ({6{sel[k]}} & index[k]);
      j1_pending = j1_pending | (sel[k] & pending[k]);
    end
  end

  // Send min(8, d) and advance the sent total
  assign diff = sel_rcvd - sel_sent;
  assign backlog = |diff[7:3];
  assign g1_rei = !(sel_known && sel_sync) ? 4'd0 : backlog ? 4'd8 : diff[3:0];
  assign sent_next = !sel_known ? sel_sent : (sel_sync && backlog) ? {sel_sent[7:3] + 5'd1, sel_sent[2:0]} : sel_rcvd;
  assign sync_next = sel_sync | sel_known;

  // Advance the J1 index, modulo 64 or 16
  assign index_next = sel_cfg[13] ? j1_index + 6'd1 : {2'b00, j1_index[3:0] + 4'd1};

  // Form B3 from the finished BIP-8 of the path's slots
  // Read the R1 slot's path members, its own sts48c bit and this lane's fold partial on the edge
  // that reads its insert controls, so that one B3 never mixes the old and the new value of an
  // HO_CFG write. The other lanes' partials each enter the fold once.
  always_comb begin
    member_sum = '0;
    fold_sum = '0;
    for (int k = 0; k < SLOTS; k++) begin
      look_member[k] = !cfg[k][4] && cfg[k][3:0] == look_slot;
      if (member_r2[k]) begin
        member_sum = member_sum ^ bip_prev[k];
      end
      if (cfg[k][4]) begin
        fold_sum = fold_sum ^ bip_prev[k];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fold_partial <= '0;
    end else begin
      fold_partial <= fold_sum;
    end
  end

  always_ff @(posedge clk) begin
    member_r2 <= look_member;
    sts48c_r2 <= look_word[4];
    b3 <= sts48c_r2 ? (fold_rest ^ fold_partial) : member_sum;
  end

  // Slot registers, one clock gate for each group and writer
  // Every gate is held open during reset. A simulation that starts with the
  // reset already low sees no falling edge, and resets these flops only on a
  // clock edge.
  for (genvar k = 0; k < SLOTS; k++) begin : g_slot
    logic        cfg_clk;
    logic        remote_clk;
    logic        rei_clk;
    logic        run_clk;
    logic        prev_clk;
    logic        index_clk;
    logic        byte_clk;
    logic [17:0] cfg_q;
    logic [7:0]  rcvd_q;
    logic        known_q;
    logic [2:0]  rdi_q;
    logic [7:0]  sent_q;
    logic        sync_q;
    logic [7:0]  run_q;
    logic [7:0]  prev_q;
    logic [5:0]  index_q;
    logic        pending_q;
    logic [7:0]  byte_q;
    logic        count_here;

    assign count_here = count && count_slot == 4'(k);

    tpoh_clock_gate u_cfg_gate (
      .clk     (clk),
      .enable  ((upd_valid && upd_op == OP_CFG_WRITE && upd_slot == 4'(k)) || !rst_n),
      .scan_en (scan_en),
      .gclk    (cfg_clk)
    );

    always_ff @(posedge cfg_clk or negedge rst_n) begin
      if (!rst_n) begin
        cfg_q <= {14'd0, 4'(k)};
      end else begin
        cfg_q <= upd_data;
      end
    end

    tpoh_clock_gate u_remote_gate (
      .clk     (clk),
      .enable  ((upd_valid && upd_op == OP_REMOTE && upd_slot == 4'(k)) || !rst_n),
      .scan_en (scan_en),
      .gclk    (remote_clk)
    );

    always_ff @(posedge remote_clk or negedge rst_n) begin
      if (!rst_n) begin
        rcvd_q <= '0;
        rdi_q <= '0;
        known_q <= 1'b0;
      end else begin
        rcvd_q <= upd_data[7:0];
        rdi_q <= upd_data[10:8];
        known_q <= 1'b1;
      end
    end

    tpoh_clock_gate u_rei_gate (
      .clk     (clk),
      .enable  ((g1 && sel[k]) || !rst_n),
      .scan_en (scan_en),
      .gclk    (rei_clk)
    );

    always_ff @(posedge rei_clk or negedge rst_n) begin
      if (!rst_n) begin
        sent_q <= '0;
        sync_q <= 1'b0;
      end else begin
        sent_q <= sent_next;
        sync_q <= sync_next;
      end
    end

    tpoh_clock_gate u_run_gate (
      .clk     (clk),
      .enable  (count_here || !rst_n),
      .scan_en (scan_en),
      .gclk    (run_clk)
    );

    always_ff @(posedge run_clk or negedge rst_n) begin
      if (!rst_n) begin
        run_q <= '0;
      end else begin
        run_q <= count_first ? count_byte : (run_q ^ count_byte);
      end
    end

    tpoh_clock_gate u_prev_gate (
      .clk     (clk),
      .enable  ((count_here && count_first) || !rst_n),
      .scan_en (scan_en),
      .gclk    (prev_clk)
    );

    always_ff @(posedge prev_clk or negedge rst_n) begin
      if (!rst_n) begin
        prev_q <= '0;
      end else begin
        prev_q <= run_q;
      end
    end

    tpoh_clock_gate u_index_gate (
      .clk     (clk),
      .enable  (((j1 || j1_request) && sel[k]) || !rst_n),
      .scan_en (scan_en),
      .gclk    (index_clk)
    );

    always_ff @(posedge index_clk or negedge rst_n) begin
      if (!rst_n) begin
        index_q <= '0;
        pending_q <= 1'b1;
      end else begin
        index_q <= j1 ? index_next : index_q;
        pending_q <= j1;
      end
    end

    tpoh_clock_gate u_byte_gate (
      .clk     (clk),
      .enable  ((j1_reply && j1_reply_slot == 4'(k)) || !rst_n),
      .scan_en (scan_en),
      .gclk    (byte_clk)
    );

    always_ff @(posedge byte_clk or negedge rst_n) begin
      if (!rst_n) begin
        byte_q <= '0;
      end else begin
        byte_q <= j1_reply_byte;
      end
    end

    assign cfg[k] = cfg_q;
    assign rcvd[k] = rcvd_q;
    assign known[k] = known_q;
    assign rdi[k] = rdi_q;
    assign sent[k] = sent_q;
    assign sync[k] = sync_q;
    assign bip_prev[k] = prev_q;
    assign index[k] = index_q;
    assign pending[k] = pending_q;
    assign trace_byte[k] = byte_q;
  end

  // Read the R1 slot's insert controls into R2
  always_comb begin
    look_word = '0;
    read_word = '0;
    for (int k = 0; k < SLOTS; k++) begin
      look_word = look_word | ({18{look_slot == 4'(k)}} & cfg[k]);
      read_word = read_word | ({18{upd_slot == 4'(k)}} & cfg[k]);
    end
  end

  always_ff @(posedge clk) begin
    look_cfg <= {look_word[17:14], look_word[12:5]};
  end

  // Answer configuration reads, zero when idle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_valid <= 1'b0;
      rd_data <= '0;
    end else begin
      rd_valid <= upd_valid && upd_op == OP_CFG_READ;
      rd_data <= (upd_valid && upd_op == OP_CFG_READ) ? {14'd0, read_word} : 32'd0;
    end
  end

endmodule
