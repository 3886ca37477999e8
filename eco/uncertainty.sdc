# Setup uncertainty of the 104 MHz revision

# Keep 0.3 ns on clk_core
# 3% of 9.615 ns is 0.288 ns, below the 0.3 ns that the specification's clk_core limit asks for,
# so the base's value stays.
set_clock_uncertainty -setup 0.3 [get_clocks clk_core]
