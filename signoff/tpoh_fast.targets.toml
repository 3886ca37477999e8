# Hatchetfish-TPOH targets of the 120 MHz fast grade

# clk_core at 120 MHz in functional mode
# The setup uncertainty stays at the 0.3 ns of the specification's clk_core
# limit, which is more than 3% of 8.333 ns (0.250 ns).
[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 8.333
uncertainty_ns = [0.05, 0.3]

[[goal]]
figure = "period_ns"
max = 8.333

# Instance budget of all the fast grade's rounds together
# 3% of the base's 55,652 function instances (every placed instance but fill
# cells and spares). The project's own ECO check adds moved cells to the same
# budget.
[[goal]]
figure = "eco_instances_touched"
value = "cells_added + cells_resized"
max = 1669
