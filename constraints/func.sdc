# Functional mode of tpoh

# clk_core
# The 104 MHz revision sets CORE_PERIOD_NS in the environment.
set core_period 10.0
if {[info exists ::env(CORE_PERIOD_NS)]} {
  set core_period $::env(CORE_PERIOD_NS)
}
create_clock -name clk_core -period $core_period [get_ports clk_core]
set_clock_uncertainty -setup [expr {0.03 * $core_period}] [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

# clk_rx
# The setup uncertainty is rounded up from 3% of 12.86 ns (0.3858 ns).
set rx_period 12.86
create_clock -name clk_rx -period $rx_period [get_ports clk_rx]
set_clock_uncertainty -setup 0.386 [get_clocks clk_rx]
set_clock_uncertainty -hold 0.05 [get_clocks clk_rx]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Port drive and load
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Count port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk_core]
set rx_clock [at_mean_arrival clk_rx]

# Payload stream
set payload_inputs [get_ports {pay_in_data* pay_in_tag* pay_in_valid pay_out_ready}]
set payload_outputs [get_ports {pay_out_data* pay_out_sof pay_out_valid pay_in_ready}]
set_input_delay {*}$core_clock -max [expr {0.40 * $core_period}] $payload_inputs
set_input_delay {*}$core_clock -min 0.0 $payload_inputs
set_output_delay {*}$core_clock -max [expr {0.45 * $core_period}] $payload_outputs
set_output_delay {*}$core_clock -min 0.0 $payload_outputs

# Receive and return links
set link_inputs [get_ports {rx_data* rx_valid ret_ready}]
set link_outputs [get_ports {ret_data* ret_valid rx_ready}]
set_input_delay {*}$rx_clock -max [expr {0.55 * $rx_period}] $link_inputs
set_input_delay {*}$rx_clock -min 0.0 $link_inputs
set_output_delay {*}$rx_clock -max [expr {0.50 * $rx_period}] $link_outputs
set_output_delay {*}$rx_clock -min 0.0 $link_outputs

# Resets
# At the chip top, drive rst_core_n from clk_core and rst_rx_n from clk_rx, within these input
# delays. Each also reaches the other clock's reset synchronizer, and the set_max_delay bounds at
# the end of this file hold that path inside the block. A timing model carries only the arcs
# against the port's own clock, so the block's sign-off covers the bounded ones.
set_input_delay {*}$core_clock -max [expr {0.40 * $core_period}] [get_ports rst_core_n]
set_input_delay {*}$core_clock -min 0.0 [get_ports rst_core_n]
set_input_delay {*}$rx_clock -max [expr {0.40 * $rx_period}] [get_ports rst_rx_n]
set_input_delay {*}$rx_clock -min 0.0 [get_ports rst_rx_n]

# Test controls
set test_controls [get_ports {scan_en scan_mode}]
set_input_delay {*}$core_clock -max [expr {0.40 * $core_period}] $test_controls
set_input_delay {*}$core_clock -min 0.0 $test_controls

# Scan chains
# Chain 7 is the clk_rx chain.
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_clock -max [expr {0.40 * $core_period}] $core_scan_in
set_input_delay {*}$core_clock -min 0.0 $core_scan_in
set_input_delay {*}$rx_clock -max [expr {0.40 * $rx_period}] [get_ports {scan_in[7]}]
set_input_delay {*}$rx_clock -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$core_clock -max [expr {0.45 * $core_period}] $core_scan_out
set_output_delay {*}$core_clock -min 0.0 $core_scan_out
set_output_delay {*}$rx_clock -max [expr {0.45 * $rx_period}] [get_ports {scan_out[7]}]
set_output_delay {*}$rx_clock -min 0.0 [get_ports {scan_out[7]}]

# Crossings between clk_core and clk_rx
# The clocks are asynchronous. Every path between them ends in a two-flop
# synchronizer (Gray pointers, credit counts, reset releases) or is a FIFO word
# that a synchronized pointer qualifies. The delay bound keeps the bits of one
# pointer within one sampling edge of each other, without clock latency, which
# the two trees do not share.
set crossing_delay [expr {0.8 * $core_period}]

# Bound words and pointers sent from clk_core
set_max_delay $crossing_delay -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_rx]

# Bound words and pointers sent from clk_rx
set_max_delay $crossing_delay -ignore_clock_latency -from [get_clocks clk_rx] -to [get_clocks clk_core]

# Drop hold into clk_rx, whose edges have no fixed phase to clk_core
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_rx]

# Drop hold into clk_core for the same reason
set_false_path -hold -from [get_clocks clk_rx] -to [get_clocks clk_core]

# Bound core-side resets and test controls into clk_rx
# These ports are timed against clk_core and also reach clk_rx registers (both
# sides of each FIFO, the reset bypass). There they are asynchronous inputs,
# and the bound leaves the path inside the block the same crossing delay as a
# register would have.
set_max_delay [expr {$crossing_delay + 0.40 * $core_period}] -ignore_clock_latency -from [get_ports {rst_core_n scan_en scan_mode}] -to [get_clocks clk_rx]

# Bound rst_rx_n into clk_core likewise
set_max_delay [expr {$crossing_delay + 0.40 * $rx_period}] -ignore_clock_latency -from [get_ports rst_rx_n] -to [get_clocks clk_core]
