# Layers whose shapes differ between two GDS files of one design, layer by layer
#   klayout -zz -r scripts/gds_layers.py -rd a=OLD.gds -rd b=NEW.gds [-rd lyt=TECH.lyt]
# Shapes drawn in the top cell are compared as merged regions; an instance that one
# file has and the other lacks (a via or a cell, by name and placement) counts for
# every layer that its cell draws on. Names come from the technology's layer map.
import re
import sys

import klayout.db as db

path_a = globals().get("a")
path_b = globals().get("b")
lyt = globals().get("lyt")
if not path_a or not path_b:
    print("gds_layers: usage: -rd a=OLD.gds -rd b=NEW.gds [-rd lyt=TECH.lyt]", file=sys.stderr)
    sys.exit(2)

names = {}
if lyt:
    text = open(lyt).read()
    for name, layer, datatype in re.findall(r"'([\w.]+) : (\d+)/(\d+)'", text):
        names[(int(layer), int(datatype))] = name


def load(path):
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        print(f"gds_layers: {path} has {len(tops)} top cells", file=sys.stderr)
        sys.exit(2)
    return layout, tops[0]


layout_a, top_a = load(path_a)
layout_b, top_b = load(path_b)


def layers_of(layout):
    return {(info.layer, info.datatype): index for index, info in
            ((index, layout.get_info(index)) for index in layout.layer_indexes())}


def instances(layout, top):
    found = {}
    for inst in top.each_inst():
        cell = layout.cell(inst.cell_index)
        key = (cell.name, str(inst.cplx_trans), inst.na, inst.nb, str(inst.a), str(inst.b))
        found[key] = found.get(key, 0) + 1
    return found


def cell_layers(layout, name):
    cell = layout.cell(name)
    drawn = set()
    for index in layout.layer_indexes():
        if not cell.bbox_per_layer(index).empty():
            info = layout.get_info(index)
            drawn.add((info.layer, info.datatype))
    return drawn


layers_a = layers_of(layout_a)
layers_b = layers_of(layout_b)
changed = {}

# Top-cell shapes
for key in sorted(set(layers_a) | set(layers_b)):
    region_a = db.Region(top_a.shapes(layers_a[key])) if key in layers_a else db.Region()
    region_b = db.Region(top_b.shapes(layers_b[key])) if key in layers_b else db.Region()
    only_a = region_a - region_b
    only_b = region_b - region_a
    if not only_a.is_empty() or not only_b.is_empty():
        changed.setdefault(key, []).append(
            f"top-cell shapes: {only_a.area() / 1e6:.6f} um2 only in a, {only_b.area() / 1e6:.6f} um2 only in b")

# Instances
inst_a = instances(layout_a, top_a)
inst_b = instances(layout_b, top_b)
differing = {}
for key in set(inst_a) | set(inst_b):
    if inst_a.get(key, 0) != inst_b.get(key, 0):
        side = "a" if inst_a.get(key, 0) > inst_b.get(key, 0) else "b"
        differing.setdefault((key[0], side), 0)
        differing[(key[0], side)] += abs(inst_a.get(key, 0) - inst_b.get(key, 0))
for (cell_name, side), count in sorted(differing.items()):
    layout = layout_a if side == "a" else layout_b
    for key in cell_layers(layout, cell_name):
        changed.setdefault(key, []).append(f"{count} instances of {cell_name} only in {side}")

print(f"gds_layers: a {path_a}, b {path_b}: {len(inst_a)} and {len(inst_b)} kinds of placed instance")
for key in sorted(set(layers_a) | set(layers_b)):
    name = names.get(key, "?")
    if key in changed:
        print(f"gds_layers: {name} {key[0]}/{key[1]} differs: " + "; ".join(changed[key]))
    else:
        print(f"gds_layers: {name} {key[0]}/{key[1]} same")
listed = sorted(names.get(key, f"{key[0]}/{key[1]}") for key in changed)
print(f"gds_layers: {len(changed)} layers differ: {' '.join(listed) if listed else 'none'}")
