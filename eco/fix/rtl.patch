--- a/rtl/tpoh_inserter.sv
+++ b/rtl/tpoh_inserter.sv
@@ -32,12 +32,18 @@
   logic        invert_bip2;
   logic        force_g1_rdi;
   logic        force_v5_rdi;
+  logic [2:0]  k4_erdi;
 
   // Carry the slot's insert controls to R3
   always_ff @(posedge clk) begin
     cfg_r3 <= slot_cfg;
   end
 
+  // Send remote defect in K4 while V5 RDI is forced
+  // K4 bit 3 must equal V5 RDI in every enhanced RDI code, so the forced code is the one
+  // that the G1 force also sends.
+  assign k4_erdi = cfg_r3[10] ? 3'b100 : erdi;
+
   // Form the overhead byte
   assign plain = !(j1 | b3 | c2 | g1 | v5 | j2 | k4);
 
@@ -48,7 +54,7 @@
                | ({8{g1}} & {g1_rei, g1_rdi, data[0]})
                | ({8{v5}} & {bip2, v5_rei, data[4], label, rdi})
                | ({8{j2}} & trace_byte)
-               | ({8{k4}} & {data[7:4], erdi, data[0]});
+               | ({8{k4}} & {data[7:4], k4_erdi, data[0]});
 
   always_ff @(posedge clk) begin
     value_r4 <= value;
