# Hatchetfish-TPOH sign-off, fixed 104 MHz revision by timing ECO on the fixed base

include = ["signoff/tpoh.limits.toml", "signoff/tpoh_eco.targets.toml", "signoff/tpoh_block.toml", "signoff/tpoh_power.toml"]
name = "tpoh_eco_fix"
design = "build/eco_fix/design.json"

# Time-outs, as in the base
patience = 2

# The layout to judge
# The ECO round also has the fixed base timed under this configuration, with -D eco_def.
[vars]
eco_def = "build/eco_fix/final.def"

[files]
synth = "build/fix/synth/tpoh.v"
def = "$eco_def"
gds = "build/eco_fix/final.gds"

# Modes, as in the 104 MHz revision
[[mode]]
name = "func"
sdc = ["constraints/func.sdc", "eco/uncertainty.sdc"]
vars = { CORE_PERIOD_NS = "9.615" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Frozen since the fixed base
# The start is the fixed base's netlist, for the reason given in the 104 MHz revision's file.
[frozen]
start = "build/fix/final.v"
keep = ["ports", "logic", "netlist", "clock_tree"]
reason = "the revision reaches 104 MHz by timing ECO on the fixed base, which keeps the netlist function, ports and clock tree"

# Faults of the force timing, as in the fixed base, at 9.615 ns
[[fault]]
patch = "tests/cases/fix_stall_force_at_output.patch"
build = "make fix-sources"
fails = "bench"

[[fault]]
patch = "tests/cases/fix_queue_cfg_behind_trace.patch"
build = "make fix-sources"
fails = "bench"
