# Hatchetfish-TPOH sign-off, 104 MHz revision by timing ECO

include = ["signoff/tpoh.limits.toml", "signoff/tpoh_eco.targets.toml", "signoff/tpoh_block.toml", "signoff/tpoh_power.toml"]
name = "tpoh_eco"
design = "build/eco/design.json"

# Time-outs, as in the base
patience = 2

# The layout to judge
# The ECO round also has the routed base timed under this configuration, with -D eco_def.
[vars]
eco_def = "build/eco/final.def"

[files]
synth = "build/synth/tpoh.v"
def = "$eco_def"
gds = "build/eco/final.gds"

# Modes
# The revision's clk_core period reaches the functional constraints through the environment, and
# the second file keeps the base's setup uncertainty at the shorter period.
[[mode]]
name = "func"
sdc = ["constraints/func.sdc", "eco/uncertainty.sdc"]
vars = { CORE_PERIOD_NS = "9.615" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Frozen since the routed base
# The start is the routed base's netlist. The command refuses a start DEF that equals the final
# one byte for byte, which is what a round that changes no cell leaves. Pins, pin order, the
# outline and moved cells are compared by the project's own ECO check on the two DEFs.
[frozen]
start = "build/flow/final.v"
keep = ["ports", "logic", "netlist", "clock_tree"]
reason = "the revision reaches 104 MHz by timing ECO on the routed base, which keeps the netlist function, ports and clock tree"

# Fault of the REI logic
# Bit 2 of lane 1 slot 10's received G1 REI total inverted where the G1 select reads it, the change
# of the fast grade's mutant 27, in a copy of the RTL: the bench must fail on it at 9.615 ns too.
[[fault]]
patch = "tests/cases/rei_g1_lane1_slot10_bit2.patch"
fails = "bench"

# Faults of the force timing, as in the base, at 9.615 ns
[[fault]]
patch = "tests/cases/k4_force_at_output.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/cfg_queued_behind_trace.patch"
fails = "bench"
