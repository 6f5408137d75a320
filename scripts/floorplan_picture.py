#!/usr/bin/env python3
# =============================================================================
# floorplan_picture.py : floorplan picture with cells coloured by unit
# =============================================================================

import argparse
import hashlib
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

import matplotlib
import matplotlib.pyplot as plt
import numpy as np
from matplotlib.collections import PatchCollection
from matplotlib.patches import FancyArrow, Patch, Rectangle

# Units in the order of the data flow, with their instance names in
# rtl/fast_decoder.sv.
UNITS = [
    ("west",   "ingress, gap tracker, distributor", "#1f77b4", ("u_ingress", "u_gap_tracker", "u_distributor")),
    ("lane 0", "decode lane 0",                     "#2ca02c", ("gen_lane[0]",)),
    ("lane 1", "decode lane 1",                     "#ff7f0e", ("gen_lane[1]",)),
    ("lane 2", "decode lane 2",                     "#9467bd", ("gen_lane[2]",)),
    ("egress", "egress packer",                     "#d62728", ("u_egress",)),
    ("reseed", "re-seed stage",                     "#17becf", ("u_reseed",)),
    ("apb",    "APB bridge, control, resets",       "#e377c2",
     ("u_apb_bridge", "u_control", "u_core_reset", "u_apb_reset")),
]
OTHER = ("other", "clock tree, hold, repair and port buffers", "#8c8c8c")
UNIT_OF_HEAD = {head: key for key, _, _, heads in UNITS for head in heads}
COLOUR = {key: colour for key, _, colour, _ in UNITS} | {OTHER[0]: OTHER[2]}

SKIPPED_MASTERS = ("FILLER", "DECAP", "TAPCELL")
ANONYMOUS = re.compile(r"^_\d+_$")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
PLACEMENT = re.compile(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
STRIPE = re.compile(r"(?:ROUTED|NEW)\s+(M\d+)\s+(\d+)\s+\+\s+SHAPE\s+STRIPE\s+"
                    r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(\S+)\s+(\S+)\s*\)")
STRAP_LAYERS = ("M7", "M8", "M9")

# Clock and scan pins join cells of different units (scan chains are
# stitched by location), so they are no evidence of a cell's unit; nor are
# nets as wide as a reset or an enable.
IGNORED_PINS = {"CLK", "SE", "SI", "GCLK"}
WIDEST_NET = 40
PIXELS_PER_UM = 8


# -----------------------------------------------------------------------------
# LEF sizes
# -----------------------------------------------------------------------------

def lef_sizes(paths):
    sizes = {}
    blocks = set()
    for path in paths:
        name = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if words[:1] == ["MACRO"]:
                name = words[1]
            elif words[:1] == ["SIZE"] and name:
                sizes[name] = (float(words[1]), float(words[3]))
            elif words[:2] == ["CLASS", "BLOCK"] and name:
                blocks.add(name)
    return sizes, blocks


# -----------------------------------------------------------------------------
# DEF, read once
# -----------------------------------------------------------------------------

def unit_of(name):
    name = name.replace("\\", "")
    if ANONYMOUS.match(name):
        return None
    return UNIT_OF_HEAD.get(name.split(".")[0], OTHER[0])


class Layout:
    def __init__(self):
        self.units = None
        self.die = None
        self.cells = {}
        self.macros = []
        self.pins = []
        self.straps = []
        self.nets = []
        self.checksum = ""


def read_def(path, sizes, blocks):
    layout = Layout()
    digest = hashlib.sha256()
    section = None
    statement = ""
    number = 0
    net = None
    collecting = False

    def fail(text):
        raise ValueError(f"{path} line {number}: {text}")

    def place(text):
        match = PLACEMENT.search(text)
        if not match:
            fail(f"no placement in '{text.strip()[:120]}'")
        x, y, orient = match.groups()
        return int(x) / layout.units, int(y) / layout.units, orient

    with open(path, "rb") as stream:
        for raw in stream:
            digest.update(raw)
            number += 1
            line = raw.decode("ascii", errors="replace")
            words = line.split()
            if not words:
                continue

            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section is None:
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    layout.units = float(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                    layout.die = ((numbers[2] - numbers[0]) / layout.units,
                                  (numbers[3] - numbers[1]) / layout.units)
                elif words[0] in ("COMPONENTS", "PINS", "SPECIALNETS", "NETS"):
                    section = words[0]
                    statement = ""
                continue

            # Components and pins: one statement up to its semicolon.
            if section in ("COMPONENTS", "PINS"):
                statement += line
                if not line.rstrip().endswith(";"):
                    continue
                text, statement = statement, ""
                fields = text.split()
                if fields[0] != "-":
                    fail(f"cannot read '{text.strip()[:120]}'")
                if section == "PINS":
                    if "USE POWER" in text or "USE GROUND" in text:
                        continue
                    x, y, _ = place(text)
                    layout.pins.append((fields[1], x, y))
                    continue
                name, master = fields[1], fields[2]
                if master.startswith(SKIPPED_MASTERS):
                    continue
                if master not in sizes:
                    fail(f"no LEF size for {master}")
                x, y, orient = place(text)
                width, height = sizes[master]
                if orient in ("E", "W", "FE", "FW"):
                    width, height = height, width
                if master in blocks:
                    layout.macros.append((name.replace("\\", ""), x, y, width, height))
                else:
                    layout.cells[name] = (unit_of(name), x, y, width, height)
                continue

            # Power straps: straight stripe segments on the upper layers.
            if section == "SPECIALNETS":
                match = STRIPE.search(line)
                if match and match.group(1) in STRAP_LAYERS:
                    _, width, x0, y0, x1, y1 = match.groups()
                    x0, y0 = int(x0), int(y0)
                    x1 = x0 if x1 == "*" else int(x1)
                    y1 = y0 if y1 == "*" else int(y1)
                    half = int(width) // 2
                    if x0 == x1:
                        box = (x0 - half, min(y0, y1), x0 + half, max(y0, y1))
                    else:
                        box = (min(x0, x1), y0 - half, max(x0, x1), y0 + half)
                    layout.straps.append(tuple(value / layout.units for value in box))
                continue

            # Signal nets: the connections before the first property.
            if section == "NETS":
                if words[0] == "-":
                    net = []
                    layout.nets.append(net)
                    collecting = True
                    text = line.split("-", 1)[1]
                elif collecting and words[0].startswith("("):
                    text = line
                else:
                    collecting = False
                    continue
                head, plus, _ = text.partition("+")
                net.extend(CONNECTION.findall(head))
                collecting = not plus and not line.rstrip().endswith(";")

    if section is not None or not layout.units or not layout.die:
        raise ValueError(f"{path}: ends inside {section or 'its header'}")
    if not layout.cells or not layout.macros:
        raise ValueError(f"{path}: no placed cells or no macros")
    layout.checksum = digest.hexdigest()
    return layout


# -----------------------------------------------------------------------------
# Units of the cells that synthesis named by number
# -----------------------------------------------------------------------------

def infer_units(layout):
    """Give each unnamed cell the unit most of its neighbours carry, round by
    round, starting from the named cells. Returns the number of cells inferred."""
    cell_nets = defaultdict(list)
    net_cells = []
    for connections in layout.nets:
        members = sorted({cell for cell, pin in connections
                          if cell != "PIN" and pin not in IGNORED_PINS and cell in layout.cells})
        if 2 <= len(members) <= WIDEST_NET:
            index = len(net_cells)
            net_cells.append(members)
            for cell in members:
                cell_nets[cell].append(index)

    # Buffers keep their grey colour but pass a unit on to their neighbours.
    label = {name: unit for name, (unit, *_rest) in layout.cells.items() if unit not in (None, OTHER[0])}
    open_cells = sorted(name for name in layout.cells if name not in label)
    while open_cells:
        found = {}
        for name in open_cells:
            votes = Counter(label[other] for net in cell_nets[name] for other in net_cells[net]
                            if other in label)
            if votes:
                found[name] = min(votes.items(), key=lambda item: (-item[1], item[0]))[0]
        if not found:
            break
        label.update(found)
        open_cells = [name for name in open_cells if name not in found]

    inferred = 0
    for name, (unit, *rest) in list(layout.cells.items()):
        if unit is None:
            layout.cells[name] = (label.get(name, OTHER[0]), *rest)
            inferred += name in label
    return inferred


# -----------------------------------------------------------------------------
# Picture
# -----------------------------------------------------------------------------

def macro_label(name):
    lane = re.match(r"gen_lane\[(\d+)\]", name)
    bank = re.search(r"gen_bank\[(\d+)\]", name)
    if lane and bank:
        return "lane " + lane.group(1), f"lane {lane.group(1)}\nbank {bank.group(1)}"
    if lane and "u_template_store" in name:
        return "lane " + lane.group(1), f"lane {lane.group(1)}\ntemplates"
    if "u_gap_table" in name:
        return "west", "gap\ntable"
    return OTHER[0], name


def pin_groups(pins, die):
    """Pin counts by port prefix on the west and east edges."""
    edges = {"west": Counter(), "east": Counter()}
    for name, x, _ in pins:
        if name.endswith(("_clk", "_rst_n")):
            prefix = "clocks and resets"
        else:
            prefix = name.split("_")[0] + "_*" if "_" in name else name
        edges["west" if x < die[0] / 2 else "east"][prefix] += 1
    return edges


def draw(path, layout, run, inferred):
    die = layout.die
    columns = int(die[0] * PIXELS_PER_UM) + 1
    rows = int(die[1] * PIXELS_PER_UM) + 1
    image = np.ones((rows, columns, 3))
    rgb = {key: matplotlib.colors.to_rgb(colour) for key, colour in COLOUR.items()}
    counts = Counter()
    for name in sorted(layout.cells):
        unit, x, y, width, height = layout.cells[name]
        counts[unit] += 1
        x0, y0 = int(x * PIXELS_PER_UM), int(y * PIXELS_PER_UM)
        x1 = max(x0 + 1, int((x + width) * PIXELS_PER_UM))
        y1 = max(y0 + 1, int((y + height) * PIXELS_PER_UM))
        image[y0:y1, x0:x1] = rgb[unit]

    figure = plt.figure(figsize=(16.0, 4.9), dpi=150)
    axes = figure.add_axes((0.03, 0.27, 0.94, 0.56))
    axes.imshow(image, origin="lower", extent=(0, columns / PIXELS_PER_UM, 0, rows / PIXELS_PER_UM),
                interpolation="antialiased")

    straps = [Rectangle((x0, y0), x1 - x0, y1 - y0) for x0, y0, x1, y1 in layout.straps]
    axes.add_collection(PatchCollection(straps, facecolor="#303030", edgecolor="none", alpha=0.08))

    for name, x, y, width, height in layout.macros:
        unit, text = macro_label(name)
        axes.add_patch(Rectangle((x, y), width, height, facecolor="#eceff3", edgecolor=COLOUR[unit],
                                 linewidth=1.6))
        axes.text(x + width / 2, y + height / 2, text, ha="center", va="center", fontsize=6.5,
                  linespacing=1.0, color="#202020")

    for name, x, y in layout.pins:
        inside = 1.2 if x < die[0] / 2 else -1.2
        axes.plot([x, x - inside], [y, y], color="black", linewidth=0.3)

    axes.add_patch(Rectangle((0, 0), die[0], die[1], fill=False, edgecolor="black", linewidth=1.0))
    axes.set_xlim(-3, die[0] + 3)
    axes.set_ylim(0, die[1])
    axes.set_aspect("equal")
    axes.set_xticks(range(0, int(die[0]) + 1, 50))
    axes.set_yticks([0, 35, 70])
    axes.tick_params(labelsize=7)
    axes.set_xlabel("x (um)", fontsize=7, labelpad=1)

    # Data flow and edges below the die.
    edges = pin_groups(layout.pins, die)
    for side, x, align in (("west", 0.03, "left"), ("east", 0.97, "right")):
        ports = ", ".join(f"{prefix} {count}" for prefix, count in sorted(edges[side].items(),
                                                                           key=lambda item: -item[1]))
        figure.text(x, 0.165, f"{side} edge, {sum(edges[side].values())} pins: {ports}",
                    ha=align, fontsize=7.5)
    figure.patches.append(FancyArrow(0.30, 0.175, 0.40, 0.0, width=0.012, head_width=0.035,
                                     head_length=0.012, length_includes_head=True,
                                     transform=figure.transFigure, color="#404040"))
    figure.text(0.50, 0.115, "data flow, west to east: packets enter on ing_* at the west edge, the distributor "
                "hands them to lanes 0 to 2, and fields leave on egr_* at the east edge", ha="center", fontsize=8)

    handles = [Patch(facecolor=colour, edgecolor="none", label=f"{text} ({counts[key]:,})")
               for key, text, colour, _ in UNITS]
    handles.append(Patch(facecolor=OTHER[2], edgecolor="none", label=f"{OTHER[1]} ({counts[OTHER[0]]:,})"))
    handles.append(Patch(facecolor="#eceff3", edgecolor="#404040", label="SRAM macro, edge in its unit's colour"))
    handles.append(Patch(facecolor="#303030", alpha=0.25, edgecolor="none", label="power straps M7 to M9"))
    figure.legend(handles=handles, loc="lower center", bbox_to_anchor=(0.5, 0.0), ncol=5, fontsize=7.5,
                  frameon=False, handlelength=1.4, columnspacing=1.6)

    total = sum(counts.values())
    figure.text(0.03, 0.97, "fast_decoder floorplan, standard cells by unit", ha="left", va="top",
                fontsize=12, fontweight="bold")
    figure.text(0.03, 0.925,
                f"Final DEF of run {run} (sha256 {layout.checksum[:12]}), {die[0]:.2f} x {die[1]:.2f} um, "
                f"{total:,} cells without fill and taps, {len(layout.macros)} SRAM macros. "
                f"Cells named by unit keep it; the {inferred:,} cells that synthesis named by number take "
                f"the unit that most of their\nconnected cells carry (clock and scan pins left out). "
                f"The flow places only the macros by zone, and the placer spreads the cells of the lanes, the "
                f"egress packer and the re-seed stage along the strip. Drawn by scripts/floorplan_picture.py.",
                ha="left", va="top", fontsize=7.5, linespacing=1.4)

    figure.savefig(path, metadata={"Software": "scripts/floorplan_picture.py",
                                   "Title": "fast_decoder floorplan, standard cells by unit",
                                   "Source": f"final DEF of run {run}, sha256 {layout.checksum}"})
    plt.close(figure)
    return counts


def frame_routed(image_path, def_file, run, out):
    """The routed-wire picture with a title that names its run."""
    digest = hashlib.sha256()
    with open(def_file, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    image = plt.imread(image_path)
    height, width = image.shape[:2]
    dpi = 150
    top = 70
    figure = plt.figure(figsize=(width / dpi, (height + top) / dpi), dpi=dpi)
    axes = figure.add_axes((0, 0, 1, height / (height + top)))
    axes.imshow(image, interpolation="none")
    axes.set_axis_off()
    title = "fast_decoder routed signal wires on M6 and M7, with the SRAM macros"
    figure.text(0.01, 1 - 12 / (height + top), title, ha="left", va="top", fontsize=9, fontweight="bold")
    figure.text(0.01, 1 - 38 / (height + top),
                f"Final DEF of run {run} (sha256 {digest.hexdigest()[:12]}), drawn by OpenROAD "
                f"(flow/picture.tcl) and titled by scripts/floorplan_picture.py.",
                ha="left", va="top", fontsize=6.5)
    figure.savefig(out, dpi=dpi, metadata={"Software": "flow/picture.tcl, scripts/floorplan_picture.py",
                                           "Title": title,
                                           "Source": f"final DEF of run {run}, sha256 {digest.hexdigest()}"})
    plt.close(figure)


def main():
    parser = argparse.ArgumentParser(description="floorplan picture from the final DEF, cells by unit")
    parser.add_argument("--def", dest="def_file", type=Path, required=True)
    parser.add_argument("--run", required=True, help="name of the run that made the DEF")
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--lef", type=Path, nargs="+", help="cell and macro LEFs")
    parser.add_argument("--routed", type=Path, help="title this routed-wire picture instead")
    args = parser.parse_args()
    args.out.parent.mkdir(parents=True, exist_ok=True)
    matplotlib.use("Agg")

    if args.routed:
        try:
            frame_routed(args.routed, args.def_file, args.run, args.out)
        except OSError as error:
            print(f"routed picture: {error}")
            return 1
        print(f"{args.out}: {args.routed} titled")
        return 0

    if not args.lef:
        parser.error("--lef is needed for the floorplan")
    try:
        sizes, blocks = lef_sizes(args.lef)
        layout = read_def(args.def_file, sizes, blocks)
    except (OSError, ValueError) as error:
        print(f"floorplan picture: {error}")
        return 1
    inferred = infer_units(layout)
    counts = draw(args.out, layout, args.run, inferred)
    print(f"{args.out}: {sum(counts.values())} cells, {inferred} by connection, {len(layout.macros)} macros")
    for key, text, _, _ in UNITS + [OTHER + ((),)]:
        print(f"  {text:<42} {counts[key]:>7}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
