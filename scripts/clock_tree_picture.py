#!/usr/bin/env python3
# =============================================================================
# clock_tree_picture.py : picture of the core_clk tree on the die
# =============================================================================

import argparse
import csv
import sys

import matplotlib

matplotlib.use("Agg")
import matplotlib.pyplot as plt  # noqa: E402

DIE = (421.2, 70.2)
LEVEL_COLOURS = ["#000000", "#c0392b", "#d35400", "#b7950b", "#1e8449",
                 "#117a65", "#1f618d", "#6c3483", "#7f8c8d", "#aab7b8", "#d5dbdb"]


def read_tree(path):
    rows = {}
    with open(path, newline="") as handle:
        reader = csv.DictReader(handle, delimiter="\t")
        for number, row in enumerate(reader, start=2):
            try:
                rows[row["buffer"]] = {
                    "level": int(row["level"]),
                    "x": float(row["x_um"]),
                    "y": float(row["y_um"]),
                    "parent": row["parent"],
                    "arrival": None if row["arrival_ps"] == "-" else float(row["arrival_ps"]),
                    "sinks": int(row["sinks"]),
                    "ndr": row["ndr"],
                }
            except (KeyError, TypeError, ValueError) as error:
                sys.exit(f"{path}:{number}: cannot read the row ({error})")
    if not rows:
        sys.exit(f"{path}: no buffers")
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tree", required=True, help="table of clock_tree_report.tcl")
    parser.add_argument("--out", required=True)
    parser.add_argument("--title", required=True)
    parser.add_argument("--label-levels", type=int, default=4)
    args = parser.parse_args()

    rows = read_tree(args.tree)
    deepest = max(row["level"] for row in rows.values())

    figure, axes = plt.subplots(figsize=(14, 3.6), dpi=110)
    axes.add_patch(plt.Rectangle((0, 0), DIE[0], DIE[1], fill=False, linewidth=1.0, edgecolor="#555555"))

    # Parent to child as an L: along the strip first, then across it
    for name, row in sorted(rows.items(), key=lambda item: -item[1]["level"]):
        parent = rows.get(row["parent"])
        if parent is None:
            continue
        level = row["level"]
        colour = LEVEL_COLOURS[min(level, len(LEVEL_COLOURS) - 1)]
        width = 2.6 if row["ndr"] != "-" else 0.7
        axes.plot([parent["x"], row["x"], row["x"]], [parent["y"], parent["y"], row["y"]],
                  color=colour, linewidth=width, solid_capstyle="butt", zorder=deepest - level + 2)

    # Labels of one level alternate above and below their buffers
    rank = {}
    for level in range(1, args.label_levels + 1):
        placed = sorted((row["x"], name) for name, row in rows.items() if row["level"] == level)
        for index, (_, name) in enumerate(placed):
            rank[name] = index

    for name, row in rows.items():
        level = row["level"]
        colour = LEVEL_COLOURS[min(level, len(LEVEL_COLOURS) - 1)]
        marker = "s" if level == 0 else "o"
        size = 40 if level <= args.label_levels else 6
        axes.scatter([row["x"]], [row["y"]], s=size, color=colour, marker=marker,
                     zorder=deepest + 3, edgecolors="white" if level <= args.label_levels else "none",
                     linewidths=0.5)
        if 0 < level <= args.label_levels and row["arrival"] is not None:
            above = (rank[name] + level) % 2 == 0
            axes.annotate(f"L{level} {row['arrival']:.0f} ps", (row["x"], row["y"]),
                          textcoords="offset points", xytext=(-14, 8 if above else -14),
                          fontsize=7, color=colour, zorder=deepest + 4,
                          bbox={"boxstyle": "square,pad=0.1", "facecolor": "white",
                                "edgecolor": "none", "alpha": 0.8})

    handles = [plt.Line2D([], [], color=LEVEL_COLOURS[min(level, len(LEVEL_COLOURS) - 1)],
                          linewidth=2, label=f"level {level}") for level in range(1, deepest + 1)]
    handles.append(plt.Line2D([], [], color="#333333", linewidth=2.6, label="trunk rule"))
    handles.append(plt.Line2D([], [], color="#333333", linewidth=0.7, label="default rule"))
    axes.legend(handles=handles, loc="upper center", bbox_to_anchor=(0.5, -0.16), ncol=7,
                fontsize=7, frameon=False)
    axes.set_xlim(-5, DIE[0] + 5)
    axes.set_ylim(-3, DIE[1] + 3)
    axes.set_aspect("equal")
    axes.set_xlabel("x (um)", fontsize=8)
    axes.set_ylabel("y (um)", fontsize=8)
    axes.tick_params(labelsize=7)
    axes.set_title(args.title, fontsize=9)
    figure.tight_layout()
    figure.savefig(args.out, metadata={"Software": "scripts/clock_tree_picture.py"})


if __name__ == "__main__":
    main()
