# Layout with one TopMetal2 shape

import sys

import klayout.db as db

# Draw one strap on TopMetal2 and one on TopMetal1
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("tpoh")
top.shapes(layout.layer(126, 0)).insert(db.Box(0, 0, 8000, 100000))
top.shapes(layout.layer(134, 0)).insert(db.Box(0, 0, 10000, 100000))
layout.write(sys.argv[1])
print(f"case: wrote {sys.argv[1]}")
