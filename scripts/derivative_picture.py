#!/usr/bin/env python3
# =============================================================================
# derivative_picture.py : four-lane floorplan with lane zones and spares
# =============================================================================

import argparse
import os
import re
import subprocess
import sys
from collections import Counter
from pathlib import Path

import matplotlib
import matplotlib.pyplot as plt
import numpy as np
from matplotlib.collections import PatchCollection
from matplotlib.lines import Line2D
from matplotlib.patches import Patch, Rectangle

sys.path.insert(0, str(Path(__file__).resolve().parent))

from floorplan_picture import (ANONYMOUS, OTHER, PIXELS_PER_UM, UNITS, infer_units, lef_sizes,  # noqa: E402
                               macro_label, pin_groups, read_def)
from flow_settings import read_settings  # noqa: E402

# The release's units with the fourth lane after the third
LANE_3 = ("lane 3", "decode lane 3", "#8c564b", ("gen_lane[3]",))
DERIVATIVE_UNITS = UNITS[:4] + [LANE_3] + UNITS[4:]
UNIT_OF_HEAD = {head: key for key, _, _, heads in DERIVATIVE_UNITS for head in heads}
SPARE = ("spare", "spare cell group and its number", "#ffd400")
COLOUR = {key: colour for key, _, colour, _ in DERIVATIVE_UNITS} | {OTHER[0]: OTHER[2], SPARE[0]: SPARE[2]}

ROW = re.compile(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+\d+\s+STEP\s+(\d+)")
MARKER_UM = 5.0
PAD_UM = 3.0
FIGURE_WIDTH = 16.0


# -----------------------------------------------------------------------------
# Units, core, zones and spare groups
# -----------------------------------------------------------------------------

def relabel(layout, spare):
    """Units as at four lanes, spare cells apart; unnamed cells stay open."""
    for name, (_, *place) in list(layout.cells.items()):
        plain = name.replace("\\", "")
        if spare.match(plain):
            unit = SPARE[0]
        elif ANONYMOUS.match(plain):
            unit = None
        else:
            unit = UNIT_OF_HEAD.get(plain.split(".")[0], OTHER[0])
        layout.cells[name] = (unit, *place)


def core_span(path, units):
    """West and east edges of the core, from the rows ahead of the components."""
    west = east = None
    with open(path, errors="replace") as stream:
        for line in stream:
            if line.startswith("COMPONENTS"):
                break
            match = ROW.match(line)
            if match:
                x, _, count, step = (int(value) for value in match.groups())
                west = x if west is None else min(west, x)
                east = x + count * step if east is None else max(east, x + count * step)
    if west is None:
        raise ValueError(f"{path}: no rows ahead of the components")
    return west / units, east / units


def lane_zones(core, west_zone, east_zone, lanes):
    west, east = core
    width = (east - west - west_zone - east_zone) / lanes
    zones = [("west", west, west + west_zone)]
    for lane in range(lanes):
        low = west + west_zone + lane * width
        zones.append((f"lane {lane}", low, low + width))
    zones.append(("east", east - east_zone, east))
    return zones


def spare_groups(layout, spare):
    """Bounding box and cell count of each group, by group number."""
    boxes = {}
    counts = Counter()
    for name, (_, x, y, width, height) in layout.cells.items():
        match = spare.match(name.replace("\\", ""))
        if not match:
            continue
        group = match.group(1)
        x0, y0, x1, y1 = boxes.get(group, (x, y, x + width, y + height))
        boxes[group] = (min(x0, x), min(y0, y), max(x1, x + width), max(y1, y + height))
        counts[group] += 1
    return {group: (boxes[group], counts[group]) for group in sorted(boxes)}


# -----------------------------------------------------------------------------
# Picture
# -----------------------------------------------------------------------------

def cell_image(layout):
    columns = int(layout.die[0] * PIXELS_PER_UM) + 1
    rows = int(layout.die[1] * PIXELS_PER_UM) + 1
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
    return image, counts


def draw_row(axes, layout, image, zones, groups, x_range):
    low, high = x_range
    die = layout.die
    rows, columns = image.shape[:2]
    axes.imshow(image, origin="lower", extent=(0, columns / PIXELS_PER_UM, 0, rows / PIXELS_PER_UM),
                interpolation="antialiased")

    straps = [Rectangle((x0, y0), x1 - x0, y1 - y0) for x0, y0, x1, y1 in layout.straps]
    axes.add_collection(PatchCollection(straps, facecolor="#303030", edgecolor="none", alpha=0.08))

    for name, x, y, width, height in layout.macros:
        if not low <= x + width / 2 <= high:
            continue
        unit, text = macro_label(name)
        axes.add_patch(Rectangle((x, y), width, height, facecolor="#eceff3", edgecolor=COLOUR[unit],
                                 linewidth=1.6))
        axes.text(x + width / 2, y + height / 2, text, ha="center", va="center", fontsize=8,
                  linespacing=1.0, color="#202020")

    for name, x, y in layout.pins:
        inside = 1.2 if x < die[0] / 2 else -1.2
        axes.plot([x, x - inside], [y, y], color="black", linewidth=0.3)

    # Zone boundaries inside the core; the outer zones end at its edges.
    for name, start, end in zones:
        if name != "west":
            axes.axvline(start, color="black", linestyle=(0, (5, 3)), linewidth=1.0)
        centre = (start + end) / 2
        if low <= centre <= high:
            axes.text(centre, die[1] + 1.2, name, ha="center", va="bottom", fontsize=10, fontweight="bold")

    for group, ((x0, y0, x1, y1), _) in groups.items():
        x, y = (x0 + x1) / 2, (y0 + y1) / 2
        if not low <= x <= high:
            continue
        axes.add_patch(Rectangle((x - MARKER_UM / 2, y - MARKER_UM / 2), MARKER_UM, MARKER_UM,
                                 facecolor=SPARE[2], edgecolor="black", linewidth=0.8, zorder=3))
        axes.text(x, y, group, ha="center", va="center", fontsize=7, fontweight="bold", zorder=4)

    axes.add_patch(Rectangle((0, 0), die[0], die[1], fill=False, edgecolor="black", linewidth=1.0))
    axes.set_xlim(low - PAD_UM, high + PAD_UM)
    axes.set_ylim(0, die[1])
    axes.set_aspect("equal")
    axes.set_xticks(range(int(np.ceil(low / 25)) * 25, int(high) + 1, 25))
    axes.set_yticks([0, 25, 50, 75])
    axes.tick_params(labelsize=8)
    axes.set_xlabel("x (um)", fontsize=8, labelpad=1)


def draw(path, layout, run, inferred, zones, groups, settings_file):
    image, counts = cell_image(layout)
    die = layout.die

    # West half above the east half, split at the middle zone boundary, on
    # one scale; each row keeps its zone labels above it.
    split = zones[len(zones) // 2 - 1][2]
    halves = [(0.0, split), (split, die[0])]
    margin = 0.5
    scale = (FIGURE_WIDTH - 2 * margin) / max(high - low + 2 * PAD_UM for low, high in halves)
    row_height = die[1] * scale
    top, gap, bottom = 1.45, 0.85, 1.2
    height = top + 2 * row_height + gap + bottom
    figure = plt.figure(figsize=(FIGURE_WIDTH, height), dpi=150)

    # Each edge's pins are counted under the half that holds the edge.
    edges = pin_groups(layout.pins, die)
    for index, ((low, high), side) in enumerate(zip(halves, ("west", "east"))):
        width = (high - low + 2 * PAD_UM) * scale
        lowest = height - top - (index + 1) * row_height - index * gap
        axes = figure.add_axes((margin / FIGURE_WIDTH, lowest / height, width / FIGURE_WIDTH,
                                row_height / height))
        draw_row(axes, layout, image, zones, groups, (low, high))
        ports = ", ".join(f"{prefix} {count}" for prefix, count in sorted(edges[side].items(),
                                                                           key=lambda item: -item[1]))
        x, align = (margin, "left") if side == "west" else (margin + width, "right")
        figure.text(x / FIGURE_WIDTH, (lowest - 0.42) / height,
                    f"{side} edge, {sum(edges[side].values())} pins: {ports}", ha=align, fontsize=8)

    spare_cells = sum(count for _, count in groups.values())
    handles = [Patch(facecolor=colour, edgecolor="none", label=f"{text} ({counts[key]:,})")
               for key, text, colour, _ in DERIVATIVE_UNITS]
    handles.append(Patch(facecolor=OTHER[2], edgecolor="none", label=f"{OTHER[1]} ({counts[OTHER[0]]:,})"))
    handles.append(Patch(facecolor="#eceff3", edgecolor="#404040", label="SRAM macro, edge in its unit's colour"))
    handles.append(Patch(facecolor="#303030", alpha=0.25, edgecolor="none", label="power straps M7 to M9"))
    handles.append(Patch(facecolor=SPARE[2], edgecolor="black",
                         label=f"{SPARE[1]} ({len(groups)} groups, {spare_cells:,} cells)"))
    handles.append(Line2D([], [], color="black", linestyle=(0, (5, 3)), linewidth=1.0, label="lane zone boundary"))
    figure.legend(handles=handles, loc="lower center", bbox_to_anchor=(0.5, 0.1 / height), ncol=5, fontsize=8,
                  frameon=False, handlelength=1.6, columnspacing=1.6)

    west, east = zones[0][1], zones[-1][2]
    lane_width = zones[1][2] - zones[1][1]
    total = sum(counts.values())
    title = "fast_decoder_4lane (release 1.3) floorplan: cells by unit, lane zones and spare cell groups"
    figure.text(margin / FIGURE_WIDTH, 1 - 0.2 / height, title, ha="left", va="top", fontsize=12,
                fontweight="bold")
    figure.text(margin / FIGURE_WIDTH, 1 - 0.5 / height,
                f"Final DEF of run {run} (sha256 {layout.checksum[:12]}), {die[0]:.2f} x {die[1]:.2f} um, "
                f"{total:,} cells without fill and taps, {len(layout.macros)} SRAM macros and {len(groups)} spare "
                f"cell groups; the west half is drawn above the east half.\n"
                f"Zones of {settings_file} on the core of the DEF (x = {west:.2f} to {east:.2f} um): "
                f"west {zones[0][2] - west:.1f} um, four lanes of {lane_width:.1f} um, east "
                f"{east - zones[-1][1]:.1f} um. The flow places only the macros by zone.\n"
                f"The {inferred:,} cells that synthesis named by number take the unit that most of their connected "
                f"cells carry (clock and scan pins left out). Each spare marker sits on the centre of its group's "
                f"cells.\nDrawn by scripts/derivative_picture.py.",
                ha="left", va="top", fontsize=8, linespacing=1.4)

    figure.savefig(path, metadata={"Software": "scripts/derivative_picture.py", "Title": title,
                                   "Source": f"final DEF of run {run}, sha256 {layout.checksum}"})
    plt.close(figure)
    return counts


def main():
    parser = argparse.ArgumentParser(description="picture of the derivative's final DEF, zones and spares marked")
    parser.add_argument("--def", dest="def_file", type=Path, required=True, help="final DEF of the derivative")
    parser.add_argument("--lef", type=Path, nargs="+", required=True, help="cell and macro LEFs")
    parser.add_argument("--run", required=True, help="name of the run that made the DEF")
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()
    args.out.parent.mkdir(parents=True, exist_ok=True)
    matplotlib.use("Agg")

    # The zones and the spare prefix come from the file that FLOW_SETTINGS
    # names, read after flow/settings.tcl.
    settings_file = os.environ.get("FLOW_SETTINGS", "")
    if not settings_file:
        print("derivative picture: FLOW_SETTINGS names no settings file")
        return 1
    try:
        settings = read_settings(["west_zone_um", "east_zone_um", "spare_prefix"])
        west_zone, east_zone = float(settings["west_zone_um"]), float(settings["east_zone_um"])
        spare = re.compile(rf"^{re.escape(settings['spare_prefix'])}_(\d+)_(?:\d+|tie)$")
        sizes, blocks = lef_sizes(args.lef)
        layout = read_def(args.def_file, sizes, blocks)
        core = core_span(args.def_file, layout.units)
    except (OSError, ValueError, KeyError, subprocess.CalledProcessError) as error:
        print(f"derivative picture: {error}")
        return 1

    lanes = sum(1 for name, *_ in layout.macros if "u_template_store" in name)
    groups = spare_groups(layout, spare)
    if not lanes or not groups:
        print(f"derivative picture: {lanes} template stores and {len(groups)} spare groups in {args.def_file}")
        return 1
    relabel(layout, spare)
    inferred = infer_units(layout)
    zones = lane_zones(core, west_zone, east_zone, lanes)
    counts = draw(args.out, layout, args.run, inferred, zones, groups, settings_file)

    print(f"{args.out}: {sum(counts.values())} cells, {inferred} by connection, {len(layout.macros)} macros, "
          f"{len(groups)} spare groups")
    for key, text, _, _ in DERIVATIVE_UNITS + [OTHER + ((),), SPARE + ((),)]:
        print(f"  {text:<42} {counts[key]:>7}")
    for name, start, end in zones:
        print(f"  zone {name:<8} {start:8.2f} to {end:8.2f} um")
    return 0


if __name__ == "__main__":
    sys.exit(main())
