# Read-back of the hand-off GDS against the DEF's die, pins and memories
from collections import Counter
import os

import klayout.db as db

# gds, pins, instances, top and masters come from klayout's -rd options
gds_file = globals()["gds"]
pins_file = globals()["pins"]
instances_file = globals()["instances"]
top_name = globals()["top"]
masters_file = globals()["masters"]

misses = []


def miss(text):
    misses.append(text)
    print(f"handoff_check: miss {text}")


for path in (gds_file, pins_file, instances_file, masters_file):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        raise SystemExit(f"handoff_check: {path} is missing or empty")

die = None
ports = set()
with open(pins_file) as listing:
    for line in listing:
        fields = line.split()
        if fields[0] == "die":
            die = [float(value) for value in fields[1:5]]
        else:
            ports.add(fields[1])
with open(masters_file) as listing:
    memories = set(listing.read().split())
with open(instances_file) as listing:
    in_layout = Counter(line.split()[1] for line in listing if line.strip())

layout = db.Layout()
layout.read(gds_file)
tops = [cell.name for cell in layout.top_cells()]
if tops != [top_name]:
    raise SystemExit(f"handoff_check: top cells {tops}, expected {top_name} alone")
top = layout.top_cells()[0]

# Outline: the pins reach every edge of the die
box = top.dbbox()
outline = [box.left, box.bottom, box.right, box.top]
if max(abs(a - b) for a, b in zip(outline, die)) > 0.001:
    miss(f"outline {outline}, the DEF's die is {die}")
else:
    print(f"handoff_check: ok outline {box.width():.3f} by {box.height():.3f} um")

# A label for every port of the DEF
labels = set()
for layer in layout.layer_indexes():
    for shape in top.shapes(layer).each(db.Shapes.STexts):
        labels.add(shape.text.string)
for port in sorted(ports - labels)[:10]:
    miss(f"{port} has no label")
if ports <= labels:
    print(f"handoff_check: ok {len(ports)} port labels")

# Only the memories are empty cells, and they are placed as in the layout
empty = {cell.name for cell in layout.each_cell() if cell.is_empty()}
for name in sorted(empty - memories):
    miss(f"{name} is an empty cell")
placed = Counter(layout.cell(instance.cell_index).name for instance in top.each_inst())
for name in sorted(memories):
    if placed[name] != in_layout[name]:
        miss(f"{name} placed {placed[name]} times, {in_layout[name]} in the DEF")
    else:
        print(f"handoff_check: ok {name} placed {placed[name]} times, with no layout of its own")

if misses:
    print(f"handoff_check: gds FAIL, {len(misses)} misses")
    raise SystemExit(1)
print("handoff_check: gds PASS")
