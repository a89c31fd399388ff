#!/usr/bin/env python3
# Size, pin edges and pin layers of the block's LEF abstract
#   lef_pins.py LEF WIDTH HEIGHT
import decimal
import re
import sys

KEY = "lef_pins"
LIMIT = 0
TOLERANCE = decimal.Decimal("0.001")
SHOWN = 20

# Edge and layer of each link's pins. The first pattern that matches a signal pin counts.
SIGNAL_RULES = [
    (r"hdr_", "south", "M5"),
    (r"res_", "north", "M5"),
    (r"(miss|inst)_", "east", "M4"),
    (r"", "west", "M4"),
]
SUPPLY_LAYER = "M9"
SUPPLIES = ("VDD", "VSS")


class LefError(Exception):
    pass


def cannot(text):
    print(f"{KEY}: {text}")
    print(f"OWN {KEY} none {LIMIT} FAIL")
    sys.exit(2)


def number(token, line):
    try:
        value = decimal.Decimal(token)
    except decimal.InvalidOperation:
        raise LefError(f"line {line}: '{token}' is no number")
    if not value.is_finite():
        raise LefError(f"line {line}: '{token}' is no number")
    return value


# Tokens with their line numbers, without comments
def tokens(text):
    found = []
    for line_number, line in enumerate(text.splitlines(), 1):
        for token in re.findall(r'"[^"]*"|;|#.*|[^\s;"#]+', line):
            if token.startswith("#"):
                break
            found.append((token, line_number))
    return found


class Reader:
    def __init__(self, text):
        self.items = tokens(text)
        self.index = 0

    def line(self):
        return self.items[min(self.index, len(self.items) - 1)][1] if self.items else 0

    def peek(self):
        return self.items[self.index][0] if self.index < len(self.items) else None

    def next(self):
        if self.index >= len(self.items):
            raise LefError("the file ends inside a statement or block")
        self.index += 1
        return self.items[self.index - 1][0]

    def statement(self):
        words = []
        while (token := self.next()) != ";":
            words.append(token)
        return words

    # The END of a block, with the block's name where it has one
    def close(self, name):
        self.next()
        if name is not None and self.next() != name:
            raise LefError(f"line {self.line()}: END of {name} expected")


def read_pin(reader, name):
    pin = {"name": name, "use": "SIGNAL", "rects": []}
    while reader.peek() != "END":
        if reader.peek() != "PORT":
            words = reader.statement()
            if words[:1] == ["USE"] and len(words) == 2:
                pin["use"] = words[1]
            continue
        reader.next()
        layer = None
        while reader.peek() != "END":
            line = reader.line()
            words = reader.statement()
            if words[:1] == ["LAYER"] and len(words) >= 2:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                values = words[1:]
                if values[:1] == ["MASK"]:
                    values = values[2:]
                if len(values) != 4 or layer is None:
                    raise LefError(f"line {line}: pin {name}: '{' '.join(words)}' is not read")
                x0, y0, x1, y1 = (number(value, line) for value in values)
                pin["rects"].append((layer, min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
        reader.close(None)
    reader.close(name)
    return pin


def read_macro(reader, name):
    macro = {"name": name, "size": None, "origin": None, "pins": {}}
    while reader.peek() != "END":
        line = reader.line()
        if reader.peek() == "PIN":
            reader.next()
            pin = reader.next()
            if pin in macro["pins"]:
                raise LefError(f"line {line}: pin {pin} appears twice")
            macro["pins"][pin] = read_pin(reader, pin)
        elif reader.peek() in ("OBS", "DENSITY"):
            reader.next()
            while reader.peek() != "END":
                reader.statement()
            reader.close(None)
        else:
            words = reader.statement()
            if words[:1] == ["SIZE"]:
                if len(words) != 4 or words[2] != "BY":
                    raise LefError(f"line {line}: SIZE statement '{' '.join(words)}' is not read")
                macro["size"] = (number(words[1], line), number(words[3], line))
            elif words[:1] == ["ORIGIN"] and len(words) == 3:
                macro["origin"] = (number(words[1], line), number(words[2], line))
    reader.close(name)
    return macro


def read_lef(text):
    reader = Reader(text)
    macros = []
    while reader.peek() is not None:
        keyword = reader.peek()
        if keyword == "MACRO":
            reader.next()
            macros.append(read_macro(reader, reader.next()))
        elif keyword in ("UNITS", "PROPERTYDEFINITIONS"):
            reader.next()
            while reader.peek() != "END":
                reader.statement()
            reader.close(keyword)
        elif keyword == "END":
            reader.close("LIBRARY")
        else:
            reader.statement()
    return macros


def edges_touched(rect, width, height):
    _, x0, y0, x1, y1 = rect
    touched = set()
    if y0 == 0:
        touched.add("south")
    if y1 == height:
        touched.add("north")
    if x0 == 0:
        touched.add("west")
    if x1 == width:
        touched.add("east")
    return touched


def main():
    if len(sys.argv) != 4:
        cannot("usage: lef_pins.py LEF WIDTH HEIGHT")
    path = sys.argv[1]
    try:
        wanted = tuple(decimal.Decimal(value) for value in sys.argv[2:4])
    except decimal.InvalidOperation:
        wanted = ()
    if len(wanted) != 2 or not all(value.is_finite() and value > 0 for value in wanted):
        cannot(f"the wanted size '{sys.argv[2]}' by '{sys.argv[3]}' is no size in um")
    try:
        with open(path, encoding="ascii") as handle:
            macros = read_lef(handle.read())
    except OSError as error:
        cannot(f"{path} can't be read: {error.strerror or error}")
    except UnicodeDecodeError:
        cannot(f"{path} is no text LEF")
    except LefError as error:
        cannot(f"{path}: {error}")

    # What the check needs
    if len(macros) != 1:
        cannot(f"{path} holds {len(macros)} macros, exactly one expected")
    macro = macros[0]
    if macro["size"] is None:
        cannot(f"macro {macro['name']} has no SIZE")
    if macro["origin"] not in (None, (0, 0)):
        cannot(f"macro {macro['name']} has its ORIGIN at {macro['origin'][0]} {macro['origin'][1]}, not 0 0")
    if not macro["pins"]:
        cannot(f"macro {macro['name']} has no PIN")
    bare = [name for name, pin in macro["pins"].items() if not pin["rects"]]
    if bare:
        cannot(f"{len(bare)} pins have no RECT, such as {bare[0]}")

    faults = []
    width, height = macro["size"]
    if abs(width - wanted[0]) > TOLERANCE or abs(height - wanted[1]) > TOLERANCE:
        faults.append(f"SIZE {width} BY {height}, {wanted[0]} BY {wanted[1]} wanted")

    # Pins
    counts = {}
    for name, pin in sorted(macro["pins"].items()):
        layers = sorted({rect[0] for rect in pin["rects"]})
        if pin["use"] in ("POWER", "GROUND") or name in SUPPLIES:
            counts["supply"] = counts.get("supply", 0) + 1
            if layers != [SUPPLY_LAYER]:
                faults.append(f"{name} on {' '.join(layers)}, only {SUPPLY_LAYER} wanted")
            continue
        edge, layer = next((edge, layer) for pattern, edge, layer in SIGNAL_RULES if re.match(pattern, name))
        counts[edge] = counts.get(edge, 0) + 1
        on_edge = [rect for rect in pin["rects"] if edge in edges_touched(rect, width, height)]
        if layers != [layer]:
            faults.append(f"{name} on {' '.join(layers)}, {layer} wanted")
        elif not on_edge:
            touched = sorted(set().union(*(edges_touched(rect, width, height) for rect in pin["rects"])))
            where = f"the {' and '.join(touched)} edge" if touched else "no edge"
            _, x0, y0, x1, y1 = pin["rects"][0]
            faults.append(f"{name} at ({x0} {y0}) ({x1} {y1}) touches {where}, {edge} wanted")
    for supply in SUPPLIES:
        if supply not in macro["pins"]:
            faults.append(f"{supply} has no pin")

    print(f"{KEY}: macro {macro['name']} SIZE {width} BY {height}, {len(macro['pins'])} pins: "
          + ", ".join(f"{counts.get(group, 0)} {group}" for group in ("south", "north", "east", "west", "supply")))
    for fault in faults[:SHOWN]:
        print(f"{KEY}: {fault}")
    if len(faults) > SHOWN:
        print(f"{KEY}: {len(faults) - SHOWN} faults more")
    if faults:
        print(f"OWN {KEY} {len(faults)} {LIMIT} FAIL")
        sys.exit(1)
    print(f"OWN {KEY} 0 {LIMIT} PASS")


if __name__ == "__main__":
    main()
