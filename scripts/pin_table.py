#!/usr/bin/env python3
# =============================================================================
# pin_table.py : signal pins of a DEF by bus, edge and layer
# =============================================================================

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from generated_block import replace_block  # noqa: E402

ENTRY = re.compile(r"^-\s+(\S+)\s+\+\s+NET\s+(\S+)(.*)$")
SHAPE = re.compile(r"^LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)$")
PLACE = re.compile(r"^(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(N|S|E|W|FN|FS|FE|FW)$")
BIT = re.compile(r"^(.*)\[(\d+)\]$")
EDGES = ("west", "east", "south", "north")


class DefError(Exception):
    pass


# -----------------------------------------------------------------------------
# DEF reading
# -----------------------------------------------------------------------------

def turn(box, orient):
    """A pin shape's box turned by the pin's orientation, about its origin."""
    x0, y0, x1, y1 = box
    corners = [(x0, y0), (x1, y1)]
    maps = {
        "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y),
        "E": lambda x, y: (y, -x), "W": lambda x, y: (-y, x),
        "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
        "FE": lambda x, y: (y, x), "FW": lambda x, y: (-y, -x),
    }
    points = [maps[orient](x, y) for x, y in corners]
    xs, ys = [p[0] for p in points], [p[1] for p in points]
    return min(xs), min(ys), max(xs), max(ys)


def read_pins(path):
    if not path.is_file():
        raise DefError(f"{path} missing")
    text = path.read_text(errors="replace")

    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    die = re.search(r"^\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;", text, re.M)
    section = re.search(r"^PINS\s+(\d+)\s*;(.*?)^END\s+PINS", text, re.M | re.S)
    if not units or not die or not section:
        raise DefError(f"no UNITS, DIEAREA or PINS section in {path}")
    scale = int(units.group(1))
    die_box = tuple(int(value) for value in die.groups())

    # Each entry ends with a semicolon and holds one or more ports, each a
    # shape followed by its placement.
    pins = []
    for chunk in section.group(2).split(";"):
        entry = " ".join(chunk.split())
        if not entry:
            continue
        match = ENTRY.match(entry)
        if not match:
            raise DefError(f"unparsed pin entry in {path}: {entry[:80]}")
        name, rest = match.group(1), match.group(3)
        fields = [field.strip() for field in rest.split("+") if field.strip()]
        direction = use = None
        ports, shape = [], None
        for field in fields:
            words = field.split()
            if words[0] == "DIRECTION":
                direction = words[1]
            elif words[0] == "USE":
                use = words[1]
            elif words[0] in ("SPECIAL", "PORT"):
                continue
            elif words[0] == "LAYER":
                layer = SHAPE.match(" ".join(words))
                if not layer:
                    raise DefError(f"unparsed shape of {name} in {path}: {field}")
                shape = (layer.group(1), tuple(int(value) for value in layer.groups()[1:]))
            elif words[0] in ("PLACED", "FIXED", "COVER"):
                place = PLACE.match(" ".join(words))
                if not place or shape is None:
                    raise DefError(f"unparsed placement of {name} in {path}: {field}")
                x, y, orient = int(place.group(2)), int(place.group(3)), place.group(4)
                box = turn(shape[1], orient)
                ports.append((shape[0], (box[0] + x, box[1] + y, box[2] + x, box[3] + y)))
                shape = None
            else:
                raise DefError(f"unknown field of {name} in {path}: {field}")
        if not ports:
            raise DefError(f"pin {name} has no placed shape in {path}")
        pins.append({"name": name, "direction": direction, "use": use or "SIGNAL", "ports": ports})

    if len(pins) != int(section.group(1)):
        raise DefError(f"{path}: PINS gives {section.group(1)} pins, {len(pins)} read")
    return scale, die_box, pins


def edge_of(box, die_box):
    x0, y0, x1, y1 = box
    touches = {"west": x0 <= die_box[0], "east": x1 >= die_box[2],
               "south": y0 <= die_box[1], "north": y1 >= die_box[3]}
    found = [edge for edge in EDGES if touches[edge]]
    return found[0] if len(found) == 1 else None


# -----------------------------------------------------------------------------
# Table
# -----------------------------------------------------------------------------

def group(scale, die_box, pins):
    buses = defaultdict(lambda: {"bits": [], "layers": defaultdict(int), "low": None, "high": None})
    for pin in pins:
        if pin["use"] != "SIGNAL":
            continue
        if len(pin["ports"]) != 1:
            raise DefError(f"signal pin {pin['name']} has {len(pin['ports'])} shapes")
        layer, box = pin["ports"][0]
        edge = edge_of(box, die_box)
        if edge is None:
            raise DefError(f"pin {pin['name']} does not lie on exactly one die edge")
        bit = BIT.match(pin["name"])
        bus_name = bit.group(1) if bit else pin["name"]
        entry = buses[(edge, bus_name, pin["direction"])]
        entry["bits"].append(int(bit.group(2)) if bit else None)
        entry["layers"][layer] += 1
        along = (box[1], box[3]) if edge in ("west", "east") else (box[0], box[2])
        entry["low"] = along[0] if entry["low"] is None else min(entry["low"], along[0])
        entry["high"] = along[1] if entry["high"] is None else max(entry["high"], along[1])

    rows = []
    for (edge, bus_name, direction), entry in buses.items():
        bits = entry["bits"]
        label = bus_name if bits == [None] else f"{bus_name}[{max(bits)}:{min(bits)}]"
        layers = ", ".join(f"{layer} {count}" for layer, count in sorted(entry["layers"].items()))
        span = f"{entry['low'] / scale:.3f} to {entry['high'] / scale:.3f}"
        rows.append((EDGES.index(edge), entry["low"], edge, label, direction.lower(), len(bits), layers, span))
    rows.sort()
    return [row[2:] for row in rows]


def rst_table(rows, header):
    widths = [max(len(str(row[i])) for row in rows + [header]) for i in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    line = lambda row: " ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip()
    return "\n".join([rule, line(header), rule] + [line(row) for row in rows] + [rule])


def main():
    parser = argparse.ArgumentParser(description="signal pins of a DEF by bus, edge and layer")
    parser.add_argument("def_file", type=Path)
    parser.add_argument("--doc", type=Path, help="rewrite the pin_table block of this document")
    args = parser.parse_args()

    try:
        scale, die_box, pins = read_pins(args.def_file)
        rows = group(scale, die_box, pins)
    except DefError as error:
        print(f"pin_table: FAIL {error}")
        return 1
    if not rows:
        print(f"pin_table: FAIL no signal pins in {args.def_file}")
        return 1

    header = ("Edge", "Bus", "Dir", "Pins", "Layers (pins)", "Span along the edge (um)")
    table = rst_table([(edge, f"``{label}``", direction, count, layers, span)
                       for edge, label, direction, count, layers, span in rows], header)
    totals = defaultdict(int)
    for edge, _, _, count, _, _ in rows:
        totals[edge] += count
    summary = ", ".join(f"{edge} {totals[edge]}" for edge in EDGES if totals[edge])
    print(table)
    print(f"pin_table: {sum(totals.values())} signal pins ({summary}) in {args.def_file}")

    if args.doc:
        try:
            replace_block(args.doc, "pin_table", f"scripts/pin_table.py {args.def_file}", table)
        except ValueError as error:
            print(f"pin_table: FAIL {error}")
            return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
