#!/usr/bin/env python3
# Outside the build since release 2.0; it runs with the Makefile of commit 7941a70 (make eco2-moves).
# ECO 2's wire edit: at each place that the non-default spacing check lists, the one
# straight piece of the other net's wire that stands too near to the clock's shapes
# moves sideways, away from the clock, by whole tracks of its layer. Each end of the
# piece is joined again on the layer below: where nothing else of the net meets the
# end, its via moves with it (and the wire below is drawn on to the new place if it
# does not reach it); where the net goes on from the end, the via there stays and a new
# via and a short wire below bridge to the moved piece. Nothing else changes.
#
# One DEF is written for each offset of up to SHIFTS tracks to either side, nearest
# first, so that the stage can take the first that the rule checks pass.
#   eco2_wire.py TECH_LEF PLACES DEF OUT_DIR [SHIFTS]
import os
import re
import sys


def fail(text):
    print(f"eco2_wire: {text}", file=sys.stderr)
    sys.exit(1)


if len(sys.argv) not in (5, 6):
    fail("usage: eco2_wire.py TECH_LEF PLACES DEF OUT_DIR [SHIFTS]")
lef_path, places_path, def_path, out_dir = sys.argv[1:5]
shifts = int(sys.argv[5]) if len(sys.argv) == 6 else 4


# Technology: direction, pitch and width of each routing layer in microns, and the
# metal layers of each fixed via
def read_lef(path):
    layers, vias, order = {}, {}, []
    block = None
    with open(path) as lef:
        for raw in lef:
            words = raw.split("#", 1)[0].replace(";", " ").split()
            if not words:
                continue
            if block is None:
                if words[0] in ("LAYER", "VIA") and len(words) > 1:
                    block = (words[0], words[1])
                    if words[0] == "LAYER" and words[1] not in layers:
                        layers[words[1]] = {}
                        order.append(words[1])
                    if words[0] == "VIA":
                        vias[words[1]] = []
                elif words[0] in ("VIARULE", "SITE", "MACRO", "UNITS", "PROPERTYDEFINITIONS"):
                    block = ("skip", words[1] if len(words) > 1 else words[0])
                continue
            kind, name = block
            if words[0] == "END" and (len(words) == 1 or words[1] == name):
                block = None
            elif kind == "LAYER" and words[0] in ("TYPE", "DIRECTION", "PITCH", "WIDTH") and words[0] not in layers[name]:
                layers[name][words[0]] = words[1]
            elif kind == "VIA" and words[0] == "LAYER":
                vias[name].append(words[1])
    return layers, vias, order


layers, vias, order = read_lef(lef_path)
routing = [name for name in order if layers[name].get("TYPE") == "ROUTING"]

places = []
pattern = re.compile(r"^ndr_spacing: place (\S+) (\S+) beside (\S+): gap (\d+) nm against (\d+) nm, .*"
                     r"rule shapes \(([-\d.]+) ([-\d.]+)\) \(([-\d.]+) ([-\d.]+)\)$")
with open(places_path) as handle:
    for line in handle:
        match = pattern.match(line.rstrip("\n"))
        if match:
            rule_net, layer, other, gap, spacing = match.group(1, 2, 3, 4, 5)
            box = tuple(float(value) for value in match.group(6, 7, 8, 9))
            places.append((rule_net, layer, other, int(spacing), box))
        elif line.startswith("ndr_spacing: place "):
            fail(f"place not read: {line.strip()}")
if not places:
    fail(f"{places_path} lists no place")

with open(def_path) as handle:
    lines = handle.read().split("\n")
units = None
for line in lines[:50]:
    match = re.match(r"^UNITS DISTANCE MICRONS (\d+) ;", line)
    if match:
        units = int(match.group(1))
if units is None:
    fail(f"{def_path} gives no units")

POINT = r"\( (-?\d+|\*) (-?\d+|\*) \)"
SEGMENT = re.compile(r"^(\s*)(\+ ROUTED|NEW) (\w+) " + POINT + " " + POINT + r"(\s*;?)\s*$")
VIA = re.compile(r"^(\s*)(\+ ROUTED|NEW) (\w+) " + POINT + r" (\w+)(\s*;?)\s*$")


def net_lines(name):
    for start, line in enumerate(lines):
        if line.startswith(f"    - {name} "):
            end = start
            while not lines[end].rstrip().endswith(";"):
                end += 1
            return start, end
    fail(f"net {name} is not in {def_path}")


def segments(start, end):
    found = []
    for index in range(start, end + 1):
        match = SEGMENT.match(lines[index])
        if match:
            layer = match.group(3)
            x1, y1 = int(match.group(4)), int(match.group(5))
            x2 = x1 if match.group(6) == "*" else int(match.group(6))
            y2 = y1 if match.group(7) == "*" else int(match.group(7))
            found.append((index, layer, x1, y1, x2, y2))
    return found


def via_statements(start, end):
    found = []
    for index in range(start, end + 1):
        match = VIA.match(lines[index])
        if match and match.group(6) in vias:
            found.append((index, match.group(3), int(match.group(4)), int(match.group(5)), match.group(6)))
    return found


def gap(a, b):
    dx = max(a[0] - b[2], b[0] - a[2], 0)
    dy = max(a[1] - b[3], b[1] - a[3], 0)
    return (dx * dx + dy * dy) ** 0.5


edits = []   # (place, start, end, piece, layer below, via name, pitch, away)
for rule_net, layer, other, spacing, box in places:
    if layer not in routing:
        fail(f"{layer} is no routing layer")
    below = routing[routing.index(layer) - 1] if routing.index(layer) > 0 else None
    if below is None:
        fail(f"{layer} has no routing layer below it")
    width = round(float(layers[layer]["WIDTH"]) * units)
    pitch = round(float(layers[layer]["PITCH"]) * units)
    half = width // 2
    rule_box = tuple(round(value * units) for value in box)
    start, end = net_lines(other)
    near = []
    for index, seg_layer, x1, y1, x2, y2 in segments(start, end):
        if seg_layer != layer:
            continue
        shape = (min(x1, x2) - half, min(y1, y2) - half, max(x1, x2) + half, max(y1, y2) + half)
        if gap(shape, rule_box) < spacing * units / 1000:
            near.append((index, x1, y1, x2, y2))
    if len(near) != 1:
        fail(f"{other} has {len(near)} straight pieces on {layer} too near {rule_net}; this edit moves one")
    index, x1, y1, x2, y2 = near[0]
    vertical = x1 == x2
    if not vertical and y1 != y2:
        fail(f"{other}: the piece at line {index + 1} is not straight")
    if layers[layer].get("DIRECTION") != ("VERTICAL" if vertical else "HORIZONTAL"):
        fail(f"{other}: the piece on {layer} runs against the layer's direction")
    across = x1 if vertical else y1
    centre = (rule_box[0] + rule_box[2]) / 2 if vertical else (rule_box[1] + rule_box[3]) / 2
    away = -1 if centre > across else 1
    edits.append((rule_net, layer, other, start, end, near[0], below, pitch, away, vertical, rule_box, spacing, half))

# Offsets in tracks, nearest first and the side away from the clock first at equal
# distance. An offset that leaves the piece too near the clock's shapes is skipped.
def too_near(edit, tracks):
    rule_net, layer, other, start, end, piece, below, pitch, away, vertical, rule_box, spacing, half = edit
    index, x1, y1, x2, y2 = piece
    offset = tracks * pitch
    if vertical:
        shape = (x1 + offset - half, min(y1, y2) - half, x1 + offset + half, max(y1, y2) + half)
    else:
        shape = (min(x1, x2) - half, y1 + offset - half, max(x1, x2) + half, y1 + offset + half)
    return gap(shape, rule_box) < spacing * units / 1000


candidates = []
for distance in range(1, shifts + 1):
    for sign in (1, -1):
        tracks = [edit[8] * sign * distance for edit in edits]
        if not any(too_near(edit, track) for edit, track in zip(edits, tracks)):
            candidates.append(tracks)

os.makedirs(out_dir, exist_ok=True)
written = []
for number, tracks in enumerate(candidates, start=1):
    shift = number
    new_lines = list(lines)
    inserts = {}   # line index of a net's last line -> statements put before its end
    notes = []
    for edit, track in zip(edits, tracks):
        rule_net, layer, other, start, end, piece, below, pitch, away, vertical, rule_box, spacing, half = edit
        index, x1, y1, x2, y2 = piece
        offset = track * pitch
        nx1, ny1, nx2, ny2 = (x1 + offset, y1, x2 + offset, y2) if vertical else (x1, y1 + offset, x2, y2 + offset)
        match = SEGMENT.match(lines[index])
        lead, kind, _, _, _, px2, py2, tail = match.groups()
        second = f"( {'*' if px2 == '*' else nx2} {'*' if py2 == '*' else ny2} )"
        new_lines[index] = f"{lead}{kind} {layer} ( {nx1} {ny1} ) {second}{tail}"
        added = []
        for old, new in (((x1, y1), (nx1, ny1)), ((x2, y2), (nx2, ny2))):
            # What else of the net meets this end on the layer, and its vias there
            others_here = [s for s in segments(start, end) if s[0] != index and s[1] == layer and
                           ((s[2], s[3]) == old or (s[4], s[5]) == old)]
            vias_here = [v for v in via_statements(start, end) if (v[2], v[3]) == old and layer in vias[v[4]]]
            down = [v for v in vias_here if below in vias[v[4]]]
            up = [v for v in vias_here if below not in vias[v[4]]]
            if len(down) != 1:
                fail(f"{other}: the end ({old[0]} {old[1]}) has {len(down)} vias to {below}; this edit needs one")
            via_index, via_layer, _, _, via_name = down[0]
            # Whether the net's wire below already runs from the old end to the new one
            covered = False
            for s in segments(start, end):
                if s[1] != below:
                    continue
                if vertical and s[3] == s[5] == old[1] and min(s[2], s[4]) <= new[0] <= max(s[2], s[4]) \
                        and min(s[2], s[4]) <= old[0] <= max(s[2], s[4]):
                    covered = True
                if not vertical and s[2] == s[4] == old[0] and min(s[3], s[5]) <= new[1] <= max(s[3], s[5]) \
                        and min(s[3], s[5]) <= old[1] <= max(s[3], s[5]):
                    covered = True
            if others_here or up:
                # The net goes on from here: bridge below, with a new via at the moved end
                added.append(f"      NEW {below} ( {new[0]} {new[1]} ) {via_name}")
                if not covered:
                    added.append(f"      NEW {below} ( {new[0]} {new[1]} ) ( {old[0] if vertical else '*'} "
                                 f"{'*' if vertical else old[1]} )")
                notes.append(f"bridge on {below} at ({old[0]} {old[1]})" + ("" if covered else f", {below} drawn on"))
            else:
                # The piece alone ends here: its via moves with it, and the wire below is
                # drawn on to the new place unless it already passes there
                vmatch = VIA.match(lines[via_index])
                new_lines[via_index] = (f"{vmatch.group(1)}{vmatch.group(2)} {via_layer} ( {new[0]} {new[1]} ) "
                                        f"{via_name}{vmatch.group(7)}")
                if not covered:
                    added.append(f"      NEW {below} ( {new[0]} {new[1]} ) ( {old[0] if vertical else '*'} "
                                 f"{'*' if vertical else old[1]} )")
                notes.append(f"via moved at ({old[0]} {old[1]})" + ("" if covered else f", {below} drawn on"))
        inserts.setdefault(end, []).extend(added)
        notes.insert(0, f"{other} {layer} piece ({x1} {y1}) ({x2} {y2}) moved {track:+d} tracks to "
                        f"({nx1} {ny1}) ({nx2} {ny2}), clear of {rule_net}")
    # New statements go ahead of the net's closing line, which keeps its ';'
    for end in sorted(inserts, reverse=True):
        last = new_lines[end].rstrip()
        if not last.endswith(";"):
            fail("a net's last line has no ';'")
        new_lines[end] = last[:-1].rstrip()
        new_lines[end + 1:end + 1] = inserts[end][:-1] + [inserts[end][-1] + " ;"] if inserts[end] else []
        if not inserts[end]:
            new_lines[end] = last
    path = os.path.join(out_dir, f"candidate_{number}.def")
    with open(path, "w") as out:
        out.write("\n".join(new_lines))
    written.append(path)
    for note in notes:
        print(f"eco2_wire: candidate {number}: {note}")
print(f"eco2_wire: {len(written)} candidates in {out_dir}")
