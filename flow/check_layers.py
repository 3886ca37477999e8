# TopMetal2 shapes in the GDS

import sys

import klayout.db as db

# Count every shape on each TopMetal2 datatype, in the macros too
gds = sys.argv[1]
layout = db.Layout()
layout.read(gds)
top = layout.top_cell()
found = 0
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.layer != 134:
        continue
    count = 0
    shapes = top.begin_shapes_rec(index)
    while not shapes.at_end():
        count += 1
        shapes.next()
    print(f"layers: {count} shapes on TopMetal2 ({info.layer}/{info.datatype}) in {gds}")
    found += count
layers = len(layout.layer_indexes())
if layers == 0:
    print(f"layers: FAIL no layers read from {gds}")
    sys.exit(1)
if found:
    print(f"layers: FAIL {found} shapes on TopMetal2, which belongs to the chip")
    sys.exit(1)
print(f"layers: PASS no TopMetal2 shape in {gds} ({layers} layers read)")
