# GDS of the final DEF with the kit's cell layouts
import glob
import os
import re
import sys

import klayout.db as db

# kit, def and out come from klayout's -rd options
kit_dir = os.path.abspath(globals()["kit"])
def_file = os.path.abspath(globals()["def"])
out_file = os.path.abspath(globals()["out"])

# The memories have no layout in the kit. They stay empty cells, which sign-off treats
# as black boxes.
allowed_empty = re.compile(r"^(fakeram|fakeregfile)_")

# Layer map and reader settings of the platform. Its LEF paths count from the DEF's
# folder and would lose the vias here, so every LEF is given by its full path.
technology = db.Technology()
technology.load(os.path.join(kit_dir, "rules", "asap7.lyt"))
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = [os.path.join(kit_dir, "lef", "tech.lef")] + sorted(
    glob.glob(os.path.join(kit_dir, "lef", "cells_*.lef")) + glob.glob(os.path.join(kit_dir, "mem", "*.lef"))
)
# Blockages and regions steer placement only and have no mask layer.
lefdef.produce_placement_blockages = False
lefdef.produce_regions = False

layout = db.Layout()
layout.dbu = technology.dbu
layout.read(def_file, options)
top = layout.top_cell()

# Cell layouts
# The cells keep their names and stay instances. Their abstracts from the LEF are
# cleared first, so the GDS views fill them; the DEF's vias keep their own cells.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
for gds in sorted(glob.glob(os.path.join(kit_dir, "gds", "*.gds"))):
    layout.read(gds)

missing = []
for cell in layout.each_cell():
    if cell.cell_index() == top.cell_index() or cell.name.startswith("VIA"):
        continue
    if cell.is_empty() and cell.parent_cells() > 0:
        if allowed_empty.match(cell.name):
            print(f"gds: {cell.name} has no layout and stays a black box")
        else:
            missing.append(cell.name)
if missing:
    print(f"gds: no layout for {len(missing)} cells: {' '.join(sorted(missing)[:20])}", file=sys.stderr)
    sys.exit(1)

# Cells that came with the libraries but are not placed
unused = [cell.cell_index() for cell in layout.each_cell() if cell.cell_index() != top.cell_index() and cell.parent_cells() == 0]
layout.delete_cells(unused)

save = db.SaveLayoutOptions()
save.gds2_write_timestamps = False
layout.write(out_file, save)
print(f"gds: wrote {out_file} with top {top.name}, {len(list(top.each_inst()))} instances")
