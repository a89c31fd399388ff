# Small picture of the final layout for the README (make picture writes doc/layout.png)
import glob
import os

import klayout.db as db
import klayout.lay as lay

# kit, def and out come from klayout's -rd options
kit_dir = os.path.abspath(globals()["kit"])
def_file = os.path.abspath(globals()["def"])
out_file = os.path.abspath(globals()["out"])
width, height = (int(side) for side in globals().get("size", "1200x380").split("x"))

technology = db.Technology()
technology.load(os.path.join(kit_dir, "rules", "asap7.lyt"))
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = [os.path.join(kit_dir, "lef", "tech.lef")] + sorted(
    glob.glob(os.path.join(kit_dir, "lef", "cells_*.lef")) + glob.glob(os.path.join(kit_dir, "mem", "*.lef"))
)
lefdef.produce_placement_blockages = False
lefdef.produce_regions = False

view = lay.LayoutView()
view.load_layout(def_file, options, technology.name)
view.max_hier()

# Cells on M1, the memories by their M4 stripes and pins, and the top mesh
shown = {"M1", "M4", "M9"}
for layer in view.each_layer():
    name = layer.source.split("@")[0].split(" ")[0]
    base = name.split("/")[0].split(".")[0]
    layer.visible = base in shown or "OUTLINE" in name.upper() or "boundary" in name.lower()

view.set_config("background-color", "#ffffff")
view.set_config("text-visible", "false")
view.zoom_fit()
view.save_image(out_file, width, height)
print(f"picture: wrote {out_file}")
