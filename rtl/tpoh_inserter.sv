// Path overhead byte inserter

module tpoh_inserter (
  input  logic        clk,
  input  logic [11:0] slot_cfg,
  input  logic [7:0]  data,
  input  logic        j1,
  input  logic        b3,
  input  logic        c2,
  input  logic        g1,
  input  logic        v5,
  input  logic        j2,
  input  logic        k4,
  input  logic [7:0]  j1_byte,
  input  logic [7:0]  b3_byte,
  input  logic [3:0]  g1_rei,
  input  logic [2:0]  g1_rdi,
  input  logic [1:0]  bip2,
  input  logic        v5_rei,
  input  logic [2:0]  label,
  input  logic        rdi,
  input  logic [7:0]  trace_byte,
  input  logic [2:0]  erdi,
  output logic [7:0]  byte_out
);

  logic [11:0] cfg_r3;
  logic        plain;
  logic [7:0]  value;
  logic [7:0]  value_r4;
  logic        invert_b3;
  logic        invert_bip2;
  logic        force_g1_rdi;
  logic        force_v5_rdi;
  logic [2:0]  k4_erdi;

  // Carry the slot's insert controls to R3
  always_ff @(posedge clk) begin
    cfg_r3 <= slot_cfg;
  end

  // Send remote defect in K4 while V5 RDI is forced
  // K4 bit 3 must equal V5 RDI in every enhanced RDI code, so the forced code is the one
  // that the G1 force also sends.
  assign k4_erdi = cfg_r3[10] ? 3'b100 : erdi;

  // Form the overhead byte
  assign plain = !(j1 | b3 | c2 | g1 | v5 | j2 | k4);

  assign value = ({8{plain}} & data)
               | ({8{j1}} & j1_byte)
               | ({8{b3}} & b3_byte)
               | ({8{c2}} & cfg_r3[7:0])
               | ({8{g1}} & {g1_rei, g1_rdi, data[0]})
               | ({8{v5}} & {bip2, v5_rei, data[4], label, rdi})
               | ({8{j2}} & trace_byte)
               | ({8{k4}} & {data[7:4], k4_erdi, data[0]});

  always_ff @(posedge clk) begin
    value_r4 <= value;
    invert_b3 <= b3 & cfg_r3[8];
    force_g1_rdi <= g1 & cfg_r3[9];
    force_v5_rdi <= v5 & cfg_r3[10];
    invert_bip2 <= v5 & cfg_r3[11];
  end

  // Apply the forced-insert controls
  always_ff @(posedge clk) begin
    byte_out[7:6] <= value_r4[7:6] ^ {2{invert_b3 | invert_bip2}};
    byte_out[5:4] <= value_r4[5:4] ^ {2{invert_b3}};
    byte_out[3:1] <= force_g1_rdi ? 3'b100 : (value_r4[3:1] ^ {3{invert_b3}});
    byte_out[0] <= (value_r4[0] ^ invert_b3) | force_v5_rdi;
  end

endmodule
