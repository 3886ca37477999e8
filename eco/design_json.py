#!/usr/bin/env python3
# Design description of a revision

import json
import sys

base_file, period = sys.argv[1], float(sys.argv[2])
sources = sys.argv[3] if len(sys.argv) > 3 else None
with open(base_file) as handle:
    design = json.load(handle)

# Move clk_core and the claimed period to the revision's
for clock in design["clocks"]:
    if clock["port"] == "clk_core":
        clock["period_ns"] = period
        clock["target_ns"] = period
design["goal"]["claimed"] = period

# Point at a patched copy of the RTL, model and bench
# Only files under rtl/ and tb/ are copied and patched.
def moved(path):
    return f"{sources}/{path}" if sources and path.startswith(("rtl/", "tb/")) else path

design["files"] = [moved(path) for path in design["files"]]
design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
design["model"] = moved(design["model"])

json.dump(design, sys.stdout, indent=2)
print()
