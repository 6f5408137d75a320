#!/usr/bin/env python3
# =============================================================================
# eco_picture.py : ECO layout with its added and removed cells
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

# Added cells by where their names come from: the copied cones and new
# registers (eco_gate_*, the patched synthesis's register names), and the
# buffers that repair added (every other new name).
KINDS = [
    ("register", "new register", "#d62728"),
    ("gate",     "gate of a copied cone", "#1f77b4"),
    ("repair",   "buffer or hold cell added by repair", "#2ca02c"),
]
COLOUR = {key: colour for key, _, colour in KINDS}
REMOVED = "#ff9f1c"
ZOOMS = [("counter at the control registers", 0.0, 70.0), ("event register beside the slot registers", 255.0, 325.0)]


def kind_of(name, registers):
    if name.replace("\\", "") in registers:
        return "register"
    if name.startswith("eco_gate_"):
        return "gate"
    return "repair"


def draw_cells(axes, layout, start, added, removed, registers, x_range):
    low, high = x_range
    for name, (_, x, y, width, height) in layout.cells.items():
        if name in added or not low - 1 <= x <= high + 1:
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
    for name in removed:
        _, x, y, width, height = start.cells[name]
        if low - 1 <= x <= high + 1:
            axes.add_patch(Rectangle((x, y), width, height, facecolor="none", edgecolor=REMOVED, linewidth=0.6))
    for name in added:
        _, x, y, width, height = layout.cells[name]
        if low - 1 <= x <= high + 1:
            axes.add_patch(Rectangle((x, y), width, height, facecolor=COLOUR[kind_of(name, registers)],
                                     edgecolor="none"))
    axes.set_xlim(low, high)
    axes.set_ylim(0, layout.die[1])
    axes.set_aspect("equal")
    axes.tick_params(labelsize=6)


def main():
    parser = argparse.ArgumentParser(description="picture of the ECO layout, added and removed cells marked")
    parser.add_argument("--def", dest="def_file", type=Path, required=True, help="final DEF of the ECO")
    parser.add_argument("--start", type=Path, required=True, help="final DEF of the release")
    parser.add_argument("--cones", type=Path, required=True, help="patch description of the cone transfer")
    parser.add_argument("--lef", type=Path, nargs="+", required=True)
    parser.add_argument("--run", required=True, help="name of the run that made the DEF")
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()
    matplotlib.use("Agg")

    try:
        sizes, blocks = lef_sizes(args.lef)
        layout = read_def(args.def_file, sizes, blocks)
        start = read_def(args.start, sizes, blocks)
        registers = {line.split("\t")[1] for line in args.cones.read_text().splitlines()
                     if line.startswith("register\t")}
    except (OSError, ValueError, IndexError) as error:
        print(f"ECO picture: {error}")
        return 1
    added = sorted(set(layout.cells) - set(start.cells))
    removed = sorted(set(start.cells) - set(layout.cells))
    moved = [name for name in layout.cells if name in start.cells and layout.cells[name][1:3] != start.cells[name][1:3]]
    counts = Counter(kind_of(name, registers) for name in added)
    if not added:
        print("ECO picture: no cell of the ECO DEF is new")
        return 1

    figure = plt.figure(figsize=(16.0, 7.2), dpi=150)
    whole = figure.add_axes((0.03, 0.56, 0.94, 0.30))
    draw_cells(whole, layout, start, added, removed, registers, (0.0, layout.die[0]))
    for low, high in [(low, high) for _, low, high in ZOOMS]:
        whole.add_patch(Rectangle((low, 0), high - low, layout.die[1], fill=False, edgecolor="black",
                                  linestyle="--", linewidth=0.6))
    for index, (title, low, high) in enumerate(ZOOMS):
        axes = figure.add_axes((0.03 + index * 0.49, 0.10, 0.45, 0.40))
        draw_cells(axes, layout, start, added, removed, registers, (low, high))
        axes.set_title(f"{title}, x = {low:.0f} to {high:.0f} um", fontsize=8)

    handles = [Patch(facecolor=colour, edgecolor="none", label=f"{text} ({counts[key]:,})")
               for key, text, colour in KINDS]
    handles.append(Patch(facecolor="none", edgecolor=REMOVED, label=f"release cell removed ({len(removed):,})"))
    handles.append(Patch(facecolor="#d9d9d9", edgecolor="none", label="release cell in its place"))
    figure.legend(handles=handles, loc="lower center", bbox_to_anchor=(0.5, 0.0), ncol=5, fontsize=7.5,
                  frameon=False)
    figure.text(0.03, 0.97, "fast_decoder POISON_COUNT ECO on the release layout", ha="left", va="top",
                fontsize=12, fontweight="bold")
    figure.text(0.03, 0.925,
                f"Final DEF of the ECO of run {args.run} (sha256 {layout.checksum[:12]}) against the release's "
                f"(sha256 {start.checksum[:12]}): {len(added):,} cells added, {len(removed):,} removed, "
                f"{len(moved):,} release cells moved. The counter sits at the control registers (west end) and "
                f"its event register beside the egress packer's slot registers.\nFill and taps are left out. "
                f"Drawn by scripts/eco_picture.py.", ha="left", va="top", fontsize=7.5, linespacing=1.4)
    figure.savefig(args.out, metadata={"Software": "scripts/eco_picture.py",
                                       "Title": "fast_decoder POISON_COUNT ECO",
                                       "Source": f"ECO final DEF of run {args.run}, sha256 {layout.checksum}"})
    plt.close(figure)
    print(f"{args.out}: {len(added)} added ({', '.join(f'{k} {v}' for k, v in sorted(counts.items()))}), "
          f"{len(removed)} removed, {len(moved)} moved")
    return 0


if __name__ == "__main__":
    sys.exit(main())
