# Hatchetfish-TPOH sign-off, 120 MHz fast grade by timing ECO on the routed base

include = ["signoff/tpoh.limits.toml", "signoff/tpoh_fast.targets.toml", "signoff/tpoh_block.toml", "signoff/tpoh_power.toml"]
name = "tpoh_fast"
design = "build/fast/design.json"

# Time-outs, as in the base
patience = 2

# The layout to judge
# Each round also has its start timed under this configuration, with -D fast_def.
[vars]
fast_def = "build/fast/final.def"

[files]
synth = "build/synth/tpoh.v"
def = "$fast_def"
gds = "build/fast/final.gds"

# Modes
# The fast grade's clk_core period reaches the functional constraints through the environment, and
# the second file keeps the base's setup uncertainty at the shorter period.
[[mode]]
name = "func"
sdc = ["constraints/func.sdc", "eco/uncertainty.sdc"]
vars = { CORE_PERIOD_NS = "8.333" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Frozen since the routed base
# The command's clock_tree item compares every cell of the tree, leaf buffers and the cells below
# them too, while the fast grade may resize a leaf buffer and add delay cells below the leaves. The
# tree above the leaves is held by the project's own ECO check instead (make check-eco-fast), which
# also keeps every spare cell as the base has it.
[frozen]
start = "build/flow/final.def"
keep = ["ports", "logic", "placement", "pins", "pin_order", "outline"]
reason = "the fast grade reaches 120 MHz by timing ECO on the routed base, which keeps the netlist function, ports, placed cells and pins"

# Faults at 8.333 ns
# The change of mutant 27, which the release 1.4 bench let through at this period, and the two
# faults of the force timing that the base's file describes.
[[fault]]
patch = "tests/cases/rei_g1_lane1_slot10_bit2.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/k4_force_at_output.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/cfg_queued_behind_trace.patch"
fails = "bench"
