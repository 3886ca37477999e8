# Tpoh GDS merge

import os
import sys

import pya

kit = os.path.join(pdk_root, "ihp-sg13g2")
cell_views = os.path.join(kit, "libs.ref", "sg13g2_stdcell")
memory_views = os.path.join(kit, "libs.ref", "sg13g2_sram")
memories = macros.split()

# Read the DEF on the kit's layer map
# Cells are left empty here and filled from the kit's layouts below, so no LEF shape reaches the GDS.
options = pya.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.map_file = os.path.join(kit, "libs.tech", "klayout", "tech", "sg13g2.map")
lefdef.read_lef_with_def = False
lefdef.macro_resolution_mode = 2
lefdef.lef_files = [
    os.path.join(cell_views, "lef", "sg13g2_tech.lef"),
    os.path.join(cell_views, "lef", "sg13g2_stdcell.lef"),
] + [os.path.join(memory_views, "lef", name + ".lef") for name in memories]
layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()
print(f"gds: read {def_file}, top cell {top.name}")

# Fill the cells from the kit's layouts
missing = {cell.name for cell in layout.each_cell() if cell.is_ghost_cell()}
sources = [os.path.join(cell_views, "gds", "sg13g2_stdcell.gds")]
sources += [os.path.join(memory_views, "gds", name + ".gds") for name in memories]
for path in sources:
    library = pya.Layout()
    library.read(path)
    filled = 0
    for name in sorted(missing):
        if library.has_cell(name):
            target = layout.cell(name)
            target.copy_tree(library.cell(name))
            missing.discard(name)
            filled += 1
    print(f"gds: {filled} cells from {os.path.basename(path)}")

# Stop on cells that no layout has
if missing:
    print(f"gds: no layout for {len(missing)} cells: {' '.join(sorted(missing))}")
    sys.exit(1)

layout.write(gds_file)
print(f"gds: written {gds_file}")
