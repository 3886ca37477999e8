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

# Faults of the K4 force
# The mutant draw may miss the one line that forces K4, so three copies of the RTL plant a fault
# there and the bench must fail on each: the force undone, the forced code sent as 000, and the
# force's select inverted.
[[fault]]
patch = "tests/cases/k4_force_undone.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/k4_force_code_000.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/k4_force_select_inverted.patch"
fails = "bench"

# Faults of the force timing
# A copy of the RTL that looks the K4 force up again for a byte held in the output FIFO, and one
# that holds an HO_CFG write 24 cycles after the last trace access: the held and the queued writes
# of vt_force must fail on them.
[[fault]]
patch = "tests/cases/k4_force_at_output.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/cfg_queued_behind_trace.patch"
fails = "bench"
