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

# Faults of the REI logic
# Each inverts one bit of a received REI total where a lane reads it, in a copy of the RTL, and the
# frame-locked part of rei_totals must fail on it: bit 5 of lane 3 slot 23's G1 select, and bit 1 of
# lane 2's V5 total.
[[fault]]
patch = "tests/cases/rei_g1_lane3_slot23_bit5.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/rei_v5_lane2_bit1.patch"
fails = "bench"
