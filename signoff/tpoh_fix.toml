# Hatchetfish-TPOH sign-off, fixed base at 100 MHz
# The K4 code fix is made in metal on the routed base of release 1.2.

include = ["signoff/tpoh.limits.toml", "signoff/tpoh_block.toml", "signoff/tpoh_power.toml"]
name = "tpoh_fix"
design = "build/fix/src/design.json"

# Time-outs, as in the base
patience = 2

# The fixed layout, and the patched RTL's synthesis for equivalence
[files]
synth = "build/fix/synth/tpoh.v"
def = "build/fix/final.def"
gds = "build/fix/final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Frozen since the routed base
# The fix uses spares already placed, so every cell, fill cell, pin and clock tree cell stays where
# the base has it. Its nets route on Metal1 to Metal3 through Via1 and Via2. Via3 and everything
# above it stay as in the base: no new net needs them, and the cut nets and tie nets that are
# routed anew were chosen among those with no wire there.
[frozen]
start = "build/flow/final.def"
keep = ["base_layers", "pins", "pin_order", "outline", "clock_tree"]
layers = ["Via3", "Metal4", "Via4", "Metal5", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "the fixed stepping changes the metal and via masks from Metal1 to Metal3 alone, on the base's cells"

# Faults in the fix's logic
# Each alters the fix's RTL patch in a copy, whose patched sources are then made again, and the
# bench must fail on it: the fix undone, the forced code with its first bit lost, and the force's
# select inverted.
[[fault]]
patch = "tests/cases/fix_k4_undone.patch"
build = "make fix-sources"
fails = "bench"

[[fault]]
patch = "tests/cases/fix_k4_code_000.patch"
build = "make fix-sources"
fails = "bench"

[[fault]]
patch = "tests/cases/fix_k4_select_inverted.patch"
build = "make fix-sources"
fails = "bench"

# Faults of the force timing
# A copy of the fixed RTL that looks the K4 force up again for a byte held in the output FIFO, and
# one that holds an HO_CFG write 24 cycles after the last trace access: the held and the queued
# writes of vt_force must fail on them.
[[fault]]
patch = "tests/cases/fix_stall_force_at_output.patch"
build = "make fix-sources"
fails = "bench"

[[fault]]
patch = "tests/cases/fix_queue_cfg_behind_trace.patch"
build = "make fix-sources"
fails = "bench"
