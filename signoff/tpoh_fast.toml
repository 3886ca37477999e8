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
reason = "the fast grade reaches 120 MHz by timing ECO on the routed base, which keeps the netlist function, ports, placed cells and pins; round 2 takes 62 buffers out of the base and legalizes 35 resized cells a few sites aside, as its own report lists (build/fast/reports/round2_changes.txt)"

# Base cells that round 2 takes out or moves
# The first list is the buffers taken off the control trunks and off late paths, the second the
# resized cells that legalization moved. The project's ECO check counts the moved cells in the
# instance budget.
except = [
  "rebuffer2564", "rebuffer2599", "rebuffer2600", "rebuffer2606", "rebuffer2607", "rebuffer2610",
  "rebuffer2714", "rebuffer8861", "rebuffer8908", "rebuffer8912", "rebuffer8963", "rebuffer8980",
  "rebuffer9219", "rebuffer9418", "rebuffer9437", "rebuffer11461", "rebuffer11503",
  "rebuffer11505", "rebuffer11506", "load_slew14675", "load_slew14677", "load_slew14678",
  "load_slew14762", "load_slew14821", "load_slew14822", "load_slew14937", "load_slew15073",
  "load_slew15103", "rebuffer17143", "rebuffer18163", "rebuffer18165", "rebuffer18193",
  "rebuffer18222", "load_slew18633", "load_slew18634", "load_slew18636", "load_slew18642",
  "load_slew18645", "load_slew18647", "load_slew18649", "load_slew18650", "load_slew18718",
  "load_slew18723", "load_slew18732", "load_slew18735", "load_slew18739", "load_slew18763",
  "load_slew18764", "load_slew18765", "load_slew18766", "load_slew18768", "load_slew18769",
  "load_slew18770", "load_slew18771", "load_slew18773", "load_slew18777", "load_slew18778",
  "load_slew18782", "load_slew18792", "load_slew18793", "load_slew18797", "load_slew18805",
  "_28152_", "_49459_", "_49790_", "rebuffer2705", "rebuffer5928", "rebuffer11261",
  "rebuffer11262", "rebuffer11263", "rebuffer11266", "rebuffer11268", "rebuffer11270",
  "rebuffer11272", "rebuffer11273", "max_cap14439", "max_cap14441", "max_cap14444", "max_cap14447",
  "max_cap14448", "max_cap14449", "max_cap14450", "max_cap14452", "max_cap14454", "max_cap14455",
  "max_cap14456", "max_cap14458", "max_cap14459", "max_cap14460",
  "u_trace.g_tile\\[3\\].g_j2.u_ram.g_1024x64.u_macro_15386",
  "u_trace.g_tile\\[3\\].g_j2.u_ram.g_1024x64.u_macro_15401",
  "u_trace.g_tile\\[3\\].g_j2.u_ram.g_1024x64.u_macro_16867", "rebuffer17146", "rebuffer17147",
  "rebuffer17148", "hold19026", "fanout20463"
]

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
