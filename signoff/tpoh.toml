# Hatchetfish-TPOH sign-off, base revision at 100 MHz

include = ["signoff/tpoh.limits.toml", "signoff/tpoh_block.toml", "signoff/tpoh_power.toml"]
design = "design.json"

# Time-outs
# The mutant proof stops at its bound on time frames, not on time: at 20 it gave the same
# verdicts as at 1. Twice the stock time-outs leave room for a slower machine at 34,000 cells.
patience = 2

[files]
synth = "build/synth/tpoh.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
