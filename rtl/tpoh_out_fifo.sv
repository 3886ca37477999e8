// Lane output FIFO

module tpoh_out_fifo (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,
  input  logic       in_take,
  input  logic       word_valid,
  input  logic [7:0] word_data,
  input  logic       word_sof,
  input  logic       out_ready,
  output logic       out_valid,
  output logic [7:0] out_data,
  output logic       out_sof,
  output logic       room_ok
);

  localparam int DEPTH = 16;

  logic [4:0]            wr_ptr;
  logic [4:0]            rd_ptr;
  logic [4:0]            words;
  logic [4:0]            words_next;
  logic [DEPTH-1:0][8:0] entry;
  logic                  head_valid;
  logic                  push;
  logic                  leave;

  // Hold R7 here only when the framer has not taken it
  assign head_valid = (wr_ptr != rd_ptr);
  assign push = word_valid & (head_valid | !out_ready);
  assign leave = out_valid & out_ready;

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic       gclk;
    logic [8:0] word_q;

    tpoh_clock_gate u_gate (
      .clk     (clk),
      .enable  (push && wr_ptr[3:0] == 4'(i)),
      .scan_en (scan_en),
      .gclk    (gclk)
    );

    always_ff @(posedge gclk) begin
      word_q <= {word_sof, word_data};
    end

    assign entry[i] = word_q;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_ptr <= 5'd0;
      rd_ptr <= 5'd0;
    end else begin
      if (push) begin
        wr_ptr <= wr_ptr + 5'd1;
      end
      if (head_valid && out_ready) begin
        rd_ptr <= rd_ptr + 5'd1;
      end
    end
  end

  // Drive the FIFO head, else R7
  assign out_valid = head_valid | word_valid;
  assign {out_sof, out_data} = head_valid ? entry[rd_ptr[3:0]] : {word_sof, word_data};

  // Count words from R0 to the FIFO head
  assign words_next = words + {4'd0, in_take} - {4'd0, leave};

  // Keep room for two more words, which the ready round trip can still admit
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      words <= 5'd0;
      room_ok <= 1'b0;
    end else begin
      words <= words_next;
      room_ok <= (words_next <= 5'(DEPTH - 2));
    end
  end

endmodule
