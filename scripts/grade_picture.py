#!/usr/bin/env python3
# =============================================================================
# grade_picture.py : 1.1 GHz grade layout with its changed cells
# =============================================================================

import argparse
import sys
from collections import Counter
from pathlib import Path

import matplotlib
import matplotlib.pyplot as plt
from matplotlib.patches import Patch, Rectangle

sys.path.insert(0, str(Path(__file__).resolve().parent))

from floorplan_picture import lef_sizes, macro_label, read_def  # noqa: E402

KINDS = [
    ("swap",   "threshold swap, LVT to SLVT", "#d62728"),
    ("resize", "larger drive in free sites", "#1f77b4"),
    ("buffer", "buffer added", "#2ca02c"),
]
COLOUR = {key: colour for key, _, colour in KINDS}
ZOOM_WIDTH = 60.0
ZOOMS = 3


def read_changes(path):
    """Instance and kind of each change that the ECO stage listed."""
    changes = {}
    lines = path.read_text().splitlines()
    if not lines or lines[0].split("\t")[:2] != ["instance", "change"]:
        raise ValueError(f"{path}: no header line")
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != 4 or fields[1] not in COLOUR:
            raise ValueError(f"{path} line {number}: cannot read '{line}'")
        changes[fields[0]] = fields[1]
    return changes


def busiest_windows(points, width, count):
    """Windows along the strip that hold the most changed cells, apart."""
    windows = []
    for _ in range(count):
        best = None
        for x, _ in points:
            low = max(0.0, x - width / 2)
            if any(low < high and low + width > start for start, high in windows):
                continue
            inside = sum(1 for other, _ in points if low <= other < low + width)
            if best is None or inside > best[1]:
                best = (low, inside)
        if best is None:
            break
        windows.append((best[0], best[0] + width))
    return sorted(windows)


def draw_cells(axes, layout, changed, x_range):
    low, high = x_range
    for name, (_, x, y, width, height) in layout.cells.items():
        if name in changed or not low - 1 <= x <= high + 1:
            continue
        axes.add_patch(Rectangle((x, y), width, height, facecolor="#d9d9d9", edgecolor="none"))
    for name, x, y, width, height in layout.macros:
        if x + width < low or x > high:
            continue
        _, text = macro_label(name)
        axes.add_patch(Rectangle((x, y), width, height, facecolor="#f4f4f4", edgecolor="#606060", linewidth=0.8))
        if low <= x and x + width <= high:
            axes.text(x + width / 2, y + height / 2, text, ha="center", va="center", fontsize=5.5,
                      color="#404040")
    # Changed cells are drawn at least 0.6 um wide, so that single sites show.
    for name, kind in changed.items():
        _, x, y, width, height = layout.cells[name]
        if low - 1 <= x <= high + 1:
            axes.add_patch(Rectangle((x, y), max(width, 0.6), height, facecolor=COLOUR[kind], edgecolor="none"))
    axes.set_xlim(low, high)
    axes.set_ylim(0, layout.die[1])
    axes.set_aspect("equal")
    axes.tick_params(labelsize=6)


def main():
    parser = argparse.ArgumentParser(description="picture of the grade's layout, changed cells marked")
    parser.add_argument("--def", dest="def_file", type=Path, required=True, help="final DEF of the grade")
    parser.add_argument("--changes", type=Path, required=True, help="changes listed by the ECO stage")
    parser.add_argument("--lef", type=Path, nargs="+", required=True)
    parser.add_argument("--run", required=True, help="name of the run that made the DEF")
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()
    matplotlib.use("Agg")

    try:
        sizes, blocks = lef_sizes(args.lef)
        layout = read_def(args.def_file, sizes, blocks)
        listed = read_changes(args.changes)
    except (OSError, ValueError) as error:
        print(f"grade picture: {error}")
        return 1
    cells = {name.replace("\\", ""): name for name in layout.cells}
    missing = [name for name in listed if name not in cells]
    if missing:
        print(f"grade picture: {len(missing)} changed cells are not in {args.def_file}, such as {missing[0]}")
        return 1
    if not listed:
        print("grade picture: no change listed")
        return 1
    changed = {cells[name]: kind for name, kind in listed.items()}
    counts = Counter(changed.values())
    points = [layout.cells[name][1:3] for name in changed]
    zooms = busiest_windows(points, ZOOM_WIDTH, ZOOMS)

    figure = plt.figure(figsize=(16.0, 7.2), dpi=150)
    whole = figure.add_axes((0.03, 0.56, 0.94, 0.30))
    draw_cells(whole, layout, changed, (0.0, layout.die[0]))
    for low, high in zooms:
        whole.add_patch(Rectangle((low, 0), high - low, layout.die[1], fill=False, edgecolor="black",
                                  linestyle="--", linewidth=0.6))
    for index, (low, high) in enumerate(zooms):
        axes = figure.add_axes((0.03 + index * 0.33, 0.10, 0.30, 0.40))
        draw_cells(axes, layout, changed, (low, high))
        inside = sum(1 for x, _ in points if low <= x < high)
        axes.set_title(f"x = {low:.0f} to {high:.0f} um, {inside} changed cells", fontsize=8)

    handles = [Patch(facecolor=colour, edgecolor="none", label=f"{text} ({counts[key]:,})")
               for key, text, colour in KINDS]
    handles.append(Patch(facecolor="#d9d9d9", edgecolor="none", label="release 1.1 cell unchanged"))
    figure.legend(handles=handles, loc="lower center", bbox_to_anchor=(0.5, 0.0), ncol=4, fontsize=7.5,
                  frameon=False)
    figure.text(0.03, 0.97, "fast_decoder 1.1 GHz grade: timing ECO on release 1.1", ha="left", va="top",
                fontsize=12, fontweight="bold")
    figure.text(0.03, 0.925,
                f"Final DEF of the grade of run {args.run} (sha256 {layout.checksum[:12]}): "
                f"{counts['swap']:,} threshold swaps, {counts['resize']:,} cells grown in place and "
                f"{counts['buffer']:,} buffers. The dashed windows, enlarged below, hold the most changes.\n"
                f"Every release cell keeps its place. Fill and taps are left out. "
                f"Drawn by scripts/grade_picture.py.", ha="left", va="top", fontsize=7.5, linespacing=1.4)
    figure.savefig(args.out, metadata={"Software": "scripts/grade_picture.py",
                                       "Title": "fast_decoder 1.1 GHz grade",
                                       "Source": f"grade final DEF of run {args.run}, sha256 {layout.checksum}"})
    plt.close(figure)
    print(f"{args.out}: {', '.join(f'{key} {value}' for key, value in sorted(counts.items()))}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
