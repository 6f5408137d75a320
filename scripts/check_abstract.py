#!/usr/bin/env python3
# =============================================================================
# check_abstract.py : LEF abstract of the block against its final DEF
# =============================================================================

import argparse
import re
import sys
from pathlib import Path

# Coordinates are compared on the DEF's database grid.
GRID = 1000


class Unreadable(Exception):
    pass


# -----------------------------------------------------------------------------
# LEF
# -----------------------------------------------------------------------------

def lef_statements(path):
    """Statements of a LEF file as word lists, comments left out."""
    text = Path(path).read_text()
    text = re.sub(r"#[^\n]*", "", text)
    return [words.split() for words in re.split(r";|\n", text) if words.split()]


def read_abstract(path):
    """Size, pins and obstructions of the one macro in an abstract."""
    macro = None
    pins = {}
    obstructions = {}
    pin = None
    shapes = None
    layer = None
    ended = False
    for words in lef_statements(path):
        key = words[0]
        if key == "MACRO":
            if macro:
                raise Unreadable(f"{path}: a second macro {words[1]}")
            macro = {"name": words[1], "size": None, "class": None, "origin": (0, 0)}
        elif macro is None:
            continue
        elif key == "SIZE" and pin is None and shapes is None:
            macro["size"] = (to_grid(words[1]), to_grid(words[3]))
        elif key == "CLASS" and pin is None:
            macro["class"] = words[1]
        elif key == "ORIGIN":
            macro["origin"] = (to_grid(words[1]), to_grid(words[2]))
        elif key == "PIN":
            pin = words[1]
            pins[pin] = {"direction": None, "use": "SIGNAL", "shapes": set()}
            shapes = pins[pin]["shapes"]
        elif key == "DIRECTION" and pin:
            pins[pin]["direction"] = words[1]
        elif key == "USE" and pin:
            pins[pin]["use"] = words[1]
        elif key == "OBS":
            pin = None
            shapes = "obs"
        elif key == "LAYER" and shapes is not None:
            layer = words[1]
        elif key == "RECT" and shapes is not None:
            if layer is None:
                raise Unreadable(f"{path}: RECT without a layer")
            numbers = [w for w in words[1:] if w != "MASK"]
            box = tuple(to_grid(v) for v in numbers[-4:])
            box = (min(box[0], box[2]), min(box[1], box[3]), max(box[0], box[2]), max(box[1], box[3]))
            if shapes == "obs":
                obstructions.setdefault(layer, []).append(box)
            else:
                shapes.add((layer, box))
        elif key in ("POLYGON", "PATH"):
            raise Unreadable(f"{path}: {key} shapes are not read")
        elif key == "END" and len(words) > 1:
            if words[1] == pin:
                pin, shapes, layer = None, None, None
            elif words[1] == macro["name"]:
                ended = True
                shapes, layer = None, None
        elif key == "END" and shapes == "obs":
            shapes, layer = None, None
    if not macro or not ended or macro["size"] is None:
        raise Unreadable(f"{path}: no complete MACRO with a SIZE")
    return macro, pins, obstructions


def read_layer_types(path):
    types = {}
    layer = None
    for words in lef_statements(path):
        if words[0] == "LAYER" and len(words) == 2:
            layer = words[1]
        elif words[0] == "TYPE" and layer:
            types[layer] = words[1]
        elif words[0] == "END" and len(words) > 1 and words[1] == layer:
            layer = None
    if not types:
        raise Unreadable(f"{path}: no layers")
    return types


def read_masters(paths):
    """Size and drawn layers of each cell or macro in the LEF files."""
    masters = {}
    for path in paths:
        name = None
        for words in lef_statements(path):
            if words[0] == "MACRO":
                name = words[1]
                masters[name] = {"size": (0, 0), "layers": set()}
            elif name and words[0] == "SIZE":
                masters[name]["size"] = (to_grid(words[1]), to_grid(words[3]))
            elif name and words[0] == "LAYER":
                masters[name]["layers"].add(words[1])
            elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
    return masters


def to_grid(value):
    try:
        return round(float(value) * GRID)
    except ValueError:
        raise Unreadable(f"'{value}' is not a number") from None


# -----------------------------------------------------------------------------
# DEF
# -----------------------------------------------------------------------------

ORIENT = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}


def section(lines, name):
    """Lines of one DEF section, from its head to its END."""
    start = next((i for i, line in enumerate(lines) if line.startswith(f"{name} ")), None)
    if start is None:
        raise Unreadable(f"no {name} section")
    end = next((i for i in range(start + 1, len(lines)) if lines[i].startswith(f"END {name}")), None)
    if end is None:
        raise Unreadable(f"{name} section has no END")
    return lines[start + 1:end]


def statements(lines):
    text = " ".join(lines)
    return [s.split() for s in text.split(";") if s.strip().startswith("-")]


def grow(boxes, layer, box):
    old = boxes.get(layer)
    boxes[layer] = box if old is None else (min(old[0], box[0]), min(old[1], box[1]),
                                            max(old[2], box[2]), max(old[3], box[3]))


def read_design(path, masters):
    lines = Path(path).read_text().splitlines()
    head = "\n".join(lines[:20])
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", head)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", head)
    design = re.search(r"^DESIGN (\S+)", head, re.M)
    if not (units and die and design):
        raise Unreadable(f"{path}: no DESIGN, UNITS or DIEAREA")
    scale = GRID / int(units.group(1))
    die = tuple(round(int(v) * scale) for v in die.groups())

    pins = {}
    for words in statements(section(lines, "PINS")):
        name = words[1]
        text = " ".join(words)
        direction = re.search(r"\+ DIRECTION (\S+)", text)
        use = re.search(r"\+ USE (\S+)", text)
        shapes = set()
        for port in re.split(r"\+ PORT", text):
            layers = re.findall(r"\+ LAYER (\S+)(?: [A-Z]+ \d+)* \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port)
            place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", port)
            if layers and not place:
                raise Unreadable(f"{path}: pin {name} has a shape but no placement")
            for layer, *corners in layers:
                x, y, orient = int(place.group(1)), int(place.group(2)), place.group(3)
                a = ORIENT[orient](int(corners[0]), int(corners[1]))
                b = ORIENT[orient](int(corners[2]), int(corners[3]))
                box = tuple(round(v * scale) for v in (x + min(a[0], b[0]), y + min(a[1], b[1]),
                                                        x + max(a[0], b[0]), y + max(a[1], b[1])))
                shapes.add((layer, box))
        pins[name] = {"direction": direction.group(1) if direction else None,
                      "use": use.group(1) if use else "SIGNAL", "shapes": shapes}

    # Layers in use: the placed masters' own, and every wire.
    used = {}
    for words in statements(section(lines, "COMPONENTS")):
        master = masters.get(words[2])
        if master is None:
            raise Unreadable(f"{path}: no LEF for master {words[2]}")
        text = " ".join(words)
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", text)
        if not place:
            continue
        x, y = int(place.group(1)), int(place.group(2))
        width, height = master["size"]
        if place.group(3) in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = (round(x * scale), round(y * scale), round(x * scale) + width, round(y * scale) + height)
        for layer in master["layers"]:
            grow(used, layer, box)

    point = re.compile(r"\( (-?\d+|\*) (-?\d+|\*)(?: -?\d+)? \)")
    wire = re.compile(r"(?:ROUTED|FIXED|COVER|NEW|SHIELD \S+) (\S+)(?: \d+)?(?: \+ \S+ \S+)*((?: \( [^)]*\))+)")
    for name in ("SPECIALNETS", "NETS"):
        for line in section(lines, name):
            for layer, coordinates in wire.findall(line):
                x = y = None
                for px, py in point.findall(coordinates):
                    x = x if px == "*" else int(px)
                    y = y if py == "*" else int(py)
                    if x is None or y is None:
                        raise Unreadable(f"{path}: a wire point with no value: {line.strip()[:80]}")
                    grow(used, layer, (round(x * scale), round(y * scale), round(x * scale), round(y * scale)))
    return design.group(1), die, pins, used


# -----------------------------------------------------------------------------
# Geometry
# -----------------------------------------------------------------------------

def sides(shapes, size):
    """Die edges that a pin's shapes touch."""
    width, height = size
    found = set()
    for _, (x0, y0, x1, y1) in shapes:
        found |= {side for side, touches in (("west", x0 <= 0), ("east", x1 >= width),
                                             ("south", y0 <= 0), ("north", y1 >= height)) if touches}
    return found or {"inside"}


def uncovered(box, rects):
    """Parts of a box that no rectangle covers."""
    left = [box]
    for rx0, ry0, rx1, ry1 in rects:
        pieces = []
        for x0, y0, x1, y1 in left:
            if rx0 >= x1 or rx1 <= x0 or ry0 >= y1 or ry1 <= y0:
                pieces.append((x0, y0, x1, y1))
                continue
            if x0 < rx0:
                pieces.append((x0, y0, rx0, y1))
            if rx1 < x1:
                pieces.append((rx1, y0, x1, y1))
            cx0, cx1 = max(x0, rx0), min(x1, rx1)
            if y0 < ry0:
                pieces.append((cx0, y0, cx1, ry0))
            if ry1 < y1:
                pieces.append((cx0, ry1, cx1, y1))
        left = pieces
    return left


def microns(value):
    return f"{value / GRID:g}"


# -----------------------------------------------------------------------------
# Check
# -----------------------------------------------------------------------------

class Report:
    def __init__(self):
        self.failed = 0

    def result(self, name, ok, text):
        print(f"{'PASS' if ok else 'FAIL'} {name}: {text}")
        self.failed += not ok


def listed(names, most=5):
    names = sorted(names)
    more = f" and {len(names) - most} more" if len(names) > most else ""
    return ", ".join(names[:most]) + more


def main():
    parser = argparse.ArgumentParser(description="LEF abstract of a block against its DEF")
    parser.add_argument("--lef", required=True, help="the abstract")
    parser.add_argument("--def", dest="def_path", required=True, help="the final DEF")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--cell-lef", nargs="+", default=[], help="LEF of every placed master")
    args = parser.parse_args()

    try:
        for path in [args.lef, args.def_path, args.tech_lef, *args.cell_lef]:
            if not Path(path).is_file() or Path(path).stat().st_size == 0:
                raise Unreadable(f"missing input {path}")
        types = read_layer_types(args.tech_lef)
        macro, lef_pins, obstructions = read_abstract(args.lef)
        top, die, def_pins, used = read_design(args.def_path, read_masters(args.cell_lef))
    except (OSError, Unreadable, KeyError, IndexError) as error:
        print(f"FAIL input: {error}")
        print("abstract not checked")
        return 1

    report = Report()

    # Outline
    size = (die[2] - die[0], die[3] - die[1])
    report.result("macro", macro["name"] == top and macro["class"] == "BLOCK",
                  f"MACRO {macro['name']} CLASS {macro['class']} for design {top}")
    report.result("size", macro["size"] == size and macro["origin"] == (0, 0) and die[:2] == (0, 0),
                  f"{microns(macro['size'][0])} x {microns(macro['size'][1])} um, "
                  f"die {microns(size[0])} x {microns(size[1])} um")

    # Pins
    missing = set(def_pins) - set(lef_pins)
    extra = set(lef_pins) - set(def_pins)
    report.result("pin names", not missing and not extra,
                  f"{len(lef_pins)} in the abstract, {len(def_pins)} in the DEF"
                  + (f"; missing {listed(missing)}" if missing else "")
                  + (f"; not in the DEF {listed(extra)}" if extra else ""))

    common = sorted(set(def_pins) & set(lef_pins))
    wrong = {"direction": [], "use": [], "side": [], "layer": [], "shape": []}
    edges = {}
    for name in common:
        lef, design = lef_pins[name], def_pins[name]
        if lef["direction"] != design["direction"]:
            wrong["direction"].append(f"{name} {lef['direction']} for {design['direction']}")
        if lef["use"] != design["use"]:
            wrong["use"].append(f"{name} {lef['use']} for {design['use']}")
        lef_sides, def_sides = sides(lef["shapes"], size), sides(design["shapes"], size)
        if lef_sides != def_sides:
            wrong["side"].append(f"{name} {'/'.join(sorted(lef_sides))} for {'/'.join(sorted(def_sides))}")
        for side in def_sides:
            edges[side] = edges.get(side, 0) + 1
        lef_layers = {layer for layer, _ in lef["shapes"]}
        def_layers = {layer for layer, _ in design["shapes"]}
        if lef_layers != def_layers:
            wrong["layer"].append(f"{name} {'/'.join(sorted(lef_layers)) or 'none'} "
                                  f"for {'/'.join(sorted(def_layers)) or 'none'}")
        elif lef["shapes"] != design["shapes"]:
            wrong["shape"].append(name)
    counts = ", ".join(f"{count} {side}" for side, count in sorted(edges.items()))
    for kind, found in wrong.items():
        report.result(f"pin {kind}", not found,
                      f"{len(found)} of {len(common)} pins differ" + (f": {listed(found)}" if found else "")
                      + (f" ({counts})" if kind == "side" else ""))

    # Obstructions: every layer that the block draws on, cut layers aside,
    # is blocked over all that the block draws there.
    needed = sorted(layer for layer in used if types.get(layer) not in ("CUT", None))
    unknown = sorted(layer for layer in used if layer not in types)
    open_layers = []
    for layer in needed:
        x0, y0, x1, y1 = used[layer]
        box = (x0, y0, max(x1, x0 + 1), max(y1, y0 + 1))
        if uncovered(box, obstructions.get(layer, [])):
            open_layers.append(layer if layer in obstructions else f"{layer} (none)")
    report.result("obstructions", not open_layers and not unknown,
                  f"{len(needed)} layers in use, {len(obstructions)} obstructed"
                  + (f"; not covered: {', '.join(open_layers)}" if open_layers else "")
                  + (f"; not in the technology: {', '.join(unknown)}" if unknown else ""))

    if report.failed:
        print(f"abstract differs from the DEF in {report.failed} of its checks")
        return 1
    print("abstract matches the DEF")
    return 0


if __name__ == "__main__":
    sys.exit(main())
