# Hatchetfish-TPOH limits of the specification

kind = "block"
kit = "ihp-sg13g2"

# Twice the estimate of about 31,000 cells, because synthesis settings alone
# move the count by half. The design is sized to the estimate by MERGE_DEPTH.
cells = 62000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# Clocks. Mode names are fixed: "func" (functional) and "shift" (scan shift).
# Setup uncertainty is 3% of the period, hold uncertainty 50 ps.

[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = ["clk_rx"]
modes = ["func"]
period_ns = 12.86
uncertainty_ns = [0.05, 0.386]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# Port budgets, as shares of the period of the clock that each delay names.

# Payload stream: inputs 40%, outputs 45% of the clk_core period.
[[timing.port]]
name = ["pay_in_*", "pay_out_*"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 45.0]
driver = "sg13g2_buf_4"
load_ff = 20.0

# Receive link inputs 55%, return link and receive-link handshake outputs 50%
# of the clk_rx period.
[[timing.port]]
name = ["rx_*", "ret_*"]
modes = ["func"]
input_pct = [0.0, 55.0]
output_pct = [0.0, 50.0]
driver = "sg13g2_buf_4"
load_ff = 20.0

# Clocks, resets and scan in both modes, and every port in scan shift.
[[timing.port]]
name = ["*"]
modes = ["func", "shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 45.0]
driver = "sg13g2_buf_4"
load_ff = 20.0

# Sustained throughput: one full frame of 9,720 words passes within 12,500
# clk_core cycles (FIGURE frame_cycles from the workload run).
[[goal]]
figure = "bench_frame_cycles"
max = 12500

# Fixed pass-through latency of 7 clk_core cycles, port register to port
# register, in every run that measures it (FIGURE latency_cycles).
[[goal]]
figure = "bench_max_latency_cycles"
max = 7

[[goal]]
figure = "bench_min_latency_cycles"
min = 7

# Outline at RTL freeze: the strip that a 53% starting utilization gives,
# die 4,421.76 x 1,118.88 um (4,947,419 um2). Later work keeps it.
[[goal]]
figure = "die_area_um2"
max = 4950000
