#!/usr/bin/env python3
# Bad copy of a revision's DEF for the ECO check's fault test

import re
import sys

source, target = sys.argv[1], sys.argv[2]
with open(source) as handle:
    text = handle.read()


# Replace one line, and stop if it is not there
def change(pattern, replacement):
    global text
    text, count = re.subn(pattern, replacement, text, count=1, flags=re.M)
    if count != 1:
        sys.exit(f"bad revision: no line matches {pattern}")


# Make a trunk buffer smaller
change(r"^(\s+- clk_core_trunk_2_buffer )sg13g2_buf_16 ", r"\1sg13g2_buf_8 ")

# Move a spare cell
change(r"^(\s+- spare_0_inv_1_0 \S+ \+ \w+ \( )(\d+) (\d+)", r"\g<1>\2 9999")

# Put a delay cell between the clk_core pin and the root buffer, on nets of the signal type
count = int(re.search(r"^COMPONENTS (\d+) ;", text, re.M).group(1))
change(r"^COMPONENTS \d+ ;", f"COMPONENTS {count + 1} ;\n    - bad_root_delay sg13g2_dlygate4sd3_1 + PLACED ( 30720 510300 ) N ;")
count = int(re.search(r"^NETS (\d+) ;", text, re.M).group(1))
change(r"^NETS \d+ ;", f"NETS {count + 1} ;")
change(r"^(\s+- clk_core) \( PIN clk_core \) \( clk_core_root_buffer A \)",
       r"    - bad_root_net ( bad_root_delay X ) ( clk_core_root_buffer A ) + USE SIGNAL ;\n\1 ( PIN clk_core ) ( bad_root_delay A )")

with open(target, "w") as handle:
    handle.write(text)
print(f"bad revision: {target} written")
