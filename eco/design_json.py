#!/usr/bin/env python3
# Design description of the 104 MHz revision

import json
import sys

base_file, period = sys.argv[1], float(sys.argv[2])
with open(base_file) as handle:
    design = json.load(handle)

# Move clk_core and the claimed period to the revision's
for clock in design["clocks"]:
    if clock["port"] == "clk_core":
        clock["period_ns"] = period
        clock["target_ns"] = period
design["goal"]["claimed"] = period

json.dump(design, sys.stdout, indent=2)
print()
