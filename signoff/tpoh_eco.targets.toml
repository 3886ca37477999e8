# Hatchetfish-TPOH targets of the 104 MHz revision

# clk_core at 104 MHz in functional mode
# The setup uncertainty stays at the 0.3 ns of the specification's clk_core
# limit, which is more than 3% of 9.615 ns (0.288 ns).
[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 9.615
uncertainty_ns = [0.05, 0.3]

[[goal]]
figure = "period_ns"
max = 9.615

# Instance budget of all ECO rounds together
# 3% of the base's 55,652 instances, which are every placed instance but
# fill cells and spares (standard cells, antenna diodes and the eight
# SRAMs). The rounds leave the spares untouched. The
# frozen check compares netlists, so it counts added and resized cells. The
# project's own ECO check adds the moved ones to the same budget.
[[goal]]
figure = "eco_instances_touched"
value = "cells_added + cells_resized"
max = 1669
