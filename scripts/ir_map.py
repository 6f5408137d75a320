#!/usr/bin/env python3
# =============================================================================
# ir_map.py : IR drop map at 1.25 times peak power
# =============================================================================

import argparse
import csv
import json
import math
import re
import sys
import tomllib
from pathlib import Path

SCALE = 1.25
# The typical corner's supply, at which the sign-off drop is computed. The
# report's rounded share and millivolts would give it only to three digits.
SUPPLY_V = 0.70
LIMIT_PCT = 3.0
RAILS = ("VDD", "VSS")
ITEM = re.compile(r"^([-\d.eE+]+) % \(at most [-\d.eE+]+\), ([-\d.eE+]+) mV at (\S+) \(([-\d.eE+]+), ([-\d.eE+]+)\)")
COLUMNS = ("X location", "Y location", "Voltage")
BIN_UM = 1.0
BUMP_REACH_UM = 10.0


# -----------------------------------------------------------------------------
# Sign-off figures
# -----------------------------------------------------------------------------

def rail_drops(run):
    """Worst drop of each rail from the sign-off report: share, mV, instance, x, y."""
    report = json.loads((run / "report.json").read_text())
    check = report.get("checks", {}).get("ir")
    if not check:
        raise LookupError(f"the ir check did not run in {run}")
    items = {item["name"]: item["text"] for item in check.get("items", [])}
    drops = {}
    for rail in RAILS:
        text = items.get(f"drop/{rail}")
        match = ITEM.match(text or "")
        if not match:
            raise LookupError(f"no drop figure for {rail} in {run / 'report.json'}: {text or 'no item'}")
        share, millivolts, instance, x, y = match.groups()
        drops[rail] = (float(share), float(millivolts), instance, float(x), float(y))
    return drops


def run_facts(run):
    """Peak power and the final DEF's checksum, as the report gives them."""
    report = json.loads((run / "report.json").read_text())
    power = report.get("checks", {}).get("power", {}).get("figures", {}).get("power_mw", {})
    checksum = next((value for name, value in report.get("inputs", {}).items()
                     if name.endswith(".def")), "")
    return power.get("value"), checksum[:12]


def voltages(path):
    """Every pin of the rail as (x, y, volts); a row that cannot be read is an error."""
    points = []
    with open(path, newline="") as stream:
        reader = csv.reader(stream)
        header = next(reader, None)
        if not header or not set(COLUMNS) <= set(header):
            raise ValueError(f"{path} line 1: no header with the columns {', '.join(COLUMNS)}")
        columns = [header.index(name) for name in COLUMNS]
        for row in reader:
            try:
                if len(row) != len(header):
                    raise ValueError
                point = tuple(float(row[column]) for column in columns)
                if not all(math.isfinite(value) for value in point):
                    raise ValueError
            except ValueError:
                raise ValueError(f"{path} line {reader.line_num}: cannot read the row "
                                 f"'{','.join(row)}'") from None
            points.append(point)
    return points


# -----------------------------------------------------------------------------
# Layout: die, SRAM outlines and bumps
# -----------------------------------------------------------------------------

def macro_sizes(lefs):
    sizes = {}
    for lef in lefs:
        name = None
        for line in Path(lef).read_text().splitlines():
            words = line.split()
            if words[:1] == ["MACRO"]:
                name = words[1]
            elif words[:1] == ["SIZE"] and name:
                sizes[name] = (float(words[1]), float(words[3]))
    if not sizes:
        raise LookupError(f"no macro size in {' '.join(map(str, lefs))}")
    return sizes


def macro_label(instance):
    name = instance.replace("\\", "")
    lane = re.match(r"gen_lane\[(\d+)\]", name)
    bank = re.search(r"gen_bank\[(\d+)\]", name)
    if lane and bank:
        return f"lane {lane.group(1)} bank {bank.group(1)}"
    if lane and "u_template_store" in name:
        return f"lane {lane.group(1)} templates"
    if "u_gap_table" in name:
        return "gap table"
    return name


def layout(def_file, sizes):
    """Die size and the SRAM outlines (label, x, y, width, height) in um."""
    units, die, macros = None, None, []
    with open(def_file) as stream:
        for line in stream:
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = float(words[3])
            elif words[:1] == ["DIEAREA"]:
                die = (float(words[6]) - float(words[2]), float(words[7]) - float(words[3]))
            elif words[:2] == ["END", "COMPONENTS"]:
                break
            elif words[:1] == ["-"] and len(words) > 2 and words[2] in sizes:
                place = words.index("(")
                x, y = float(words[place + 1]) / units, float(words[place + 2]) / units
                width, height = sizes[words[2]]
                if words[place + 4] in ("E", "W", "FE", "FW"):
                    width, height = height, width
                macros.append((macro_label(words[1]), x, y, width, height))
    if not units or not die:
        raise LookupError(f"no units or die area in {def_file}")
    return (die[0] / units, die[1] / units), macros


def bumps(config, rail):
    """The rail's sign-off sources, grouped into bumps: (x0, y0, x1, y1)."""
    sources = tomllib.loads(Path(config).read_text())["power"]["sources"][rail]
    groups = []
    for _, x, y in sorted(sources, key=lambda source: (source[1], source[2])):
        for group in groups:
            if any(math.hypot(x - gx, y - gy) <= BUMP_REACH_UM for gx, gy in group):
                group.append((x, y))
                break
        else:
            groups.append([(x, y)])
    # Each source is a 2 um square around its point.
    return [(min(x for x, _ in group) - 1, min(y for _, y in group) - 1,
             max(x for x, _ in group) + 1, max(y for _, y in group) + 1)
            for group in groups]


# -----------------------------------------------------------------------------
# Map
# -----------------------------------------------------------------------------

def draw(path, maps, worst, die, macros, rail_bumps, limit_mv, caption):
    """One panel a rail, VDD above VSS: the worst scaled drop in each 1 um bin."""
    import matplotlib
    matplotlib.use("Agg")
    import matplotlib.pyplot as plt
    import numpy as np
    from matplotlib.patches import Rectangle

    columns = math.ceil(die[0] / BIN_UM)
    rows = math.ceil(die[1] / BIN_UM)
    figure = plt.figure(figsize=(13.0, 6.4), dpi=150)
    grid = figure.add_gridspec(len(maps) + 1, 1, height_ratios=(12,) * len(maps) + (1,), left=0.05,
                               right=0.98, top=0.84, bottom=0.08, hspace=0.45)
    colours = plt.get_cmap("turbo").copy()
    colours.set_bad("white")

    for index, (rail, points) in enumerate(maps.items()):
        axes = figure.add_subplot(grid[index])
        image = np.full((rows, columns), np.nan)
        for x, y, drop in points:
            row = min(max(int(y / BIN_UM), 0), rows - 1)
            column = min(max(int(x / BIN_UM), 0), columns - 1)
            if not drop <= image[row, column]:
                image[row, column] = drop
        mapped = axes.imshow(image, origin="lower", extent=(0, columns * BIN_UM, 0, rows * BIN_UM),
                             cmap=colours, vmin=0.0, vmax=limit_mv, interpolation="nearest")

        for label, x, y, width, height in macros:
            axes.add_patch(Rectangle((x, y), width, height, facecolor="0.93", edgecolor="0.3",
                                     linewidth=0.8))
            axes.text(x + width / 2, y + height / 2, label, ha="center", va="center", fontsize=6,
                      color="0.1", bbox=dict(boxstyle="square,pad=0.15", facecolor="white",
                                             edgecolor="none", alpha=0.85))
        for x0, y0, x1, y1 in rail_bumps[rail]:
            axes.add_patch(Rectangle((x0, y0), x1 - x0, y1 - y0, fill=False, edgecolor="white",
                                     linewidth=1.6))
            axes.add_patch(Rectangle((x0, y0), x1 - x0, y1 - y0, fill=False, edgecolor="black",
                                     linewidth=0.8))
            axes.text((x0 + x1) / 2, y1 + 0.8, f"{rail} bump", ha="center",
                      va="bottom", fontsize=6, color="black",
                      bbox=dict(boxstyle="square,pad=0.1", facecolor="white", edgecolor="none",
                                alpha=0.8))

        millivolts, share, instance, x, y = worst[rail]
        axes.plot([x], [y], marker="o", markersize=8, markerfacecolor="none",
                  markeredgecolor="red", markeredgewidth=1.8, zorder=5)
        east = x > die[0] * 0.75
        axes.annotate(f"worst {millivolts:.2f} mV ({share:.2f}%)\nat {macro_label(instance)}",
                      (x, y), xytext=(-40, -30) if east else (60, -14), textcoords="offset points",
                      ha="right" if east else "left", va="top", fontsize=7, color="red",
                      bbox=dict(boxstyle="square,pad=0.2", facecolor="white", edgecolor="red",
                                linewidth=0.6),
                      arrowprops=dict(arrowstyle="-", color="red", linewidth=0.8))

        axes.set_xlim(0, die[0])
        axes.set_ylim(0, die[1])
        axes.set_aspect("equal")
        axes.set_xticks(range(0, int(die[0]) + 1, 50))
        axes.set_yticks([0, 35, 70])
        axes.tick_params(labelsize=7)
        axes.set_ylabel("y (um)", fontsize=7)
        axes.set_title(f"{rail}   worst {millivolts:.2f} mV, {share:.2f}% of {SUPPLY_V:g} V",
                       loc="left", fontsize=9, fontweight="bold")
        axes.set_xlabel("x (um), west to east", fontsize=7)

    # Scale under the maps, millivolts below and share of the supply above.
    place = grid[-1].get_position(figure)
    scale_axes = figure.add_axes((place.x0 + place.width * 0.3, place.y0, place.width * 0.4, place.height))
    scale = figure.colorbar(mapped, cax=scale_axes, orientation="horizontal")
    scale.set_ticks([3.0 * step for step in range(int(limit_mv / 3.0) + 1)])
    scale.ax.tick_params(labelsize=7)
    share_axis = scale.ax.secondary_xaxis("top", functions=(lambda mv: mv / (SUPPLY_V * 10.0),
                                                            lambda pct: pct * SUPPLY_V * 10.0))
    share_axis.set_ticks([0.0, 0.5, 1.0, 1.5, 2.0, 2.5, 3.0])
    share_axis.tick_params(labelsize=7)
    scale.ax.text(-0.02, 1.0, f"% of {SUPPLY_V:g} V", transform=scale.ax.transAxes, ha="right",
                  va="bottom", fontsize=8)
    scale.ax.text(-0.02, 0.0, "mV", transform=scale.ax.transAxes, ha="right", va="top", fontsize=8)
    scale.ax.text(1.02, 0.5, f"the scale ends at the {LIMIT_PCT:g}% limit", transform=scale.ax.transAxes,
                  ha="left", va="center", fontsize=8)

    figure.text(0.05, 0.965, caption[0], ha="left", va="top", fontsize=11, fontweight="bold")
    figure.text(0.05, 0.925, caption[1], ha="left", va="top", fontsize=7.5, linespacing=1.4)
    figure.savefig(path, metadata={"Software": "scripts/ir_map.py", "Title": caption[0],
                                   "Description": caption[1]})
    plt.close(figure)


# -----------------------------------------------------------------------------
# Check
# -----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="IR drop at 1.25 times peak power from a sign-off run")
    parser.add_argument("--run", type=Path, required=True, help="the sign-off run's folder")
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--config", type=Path, required=True, help="sign-off configuration with the sources")
    parser.add_argument("--lef", type=Path, nargs="+", required=True, help="SRAM abstracts")
    parser.add_argument("--def", dest="def_file", type=Path, help="layout (default: the run's final DEF)")
    parser.add_argument("--name", help="name of the run for the map (default: its folder)")
    args = parser.parse_args()
    args.out.mkdir(parents=True, exist_ok=True)
    def_file = args.def_file or args.run / "layout" / "final.def"
    name = args.name or str(args.run)

    def finish(verdict, text):
        figure = f"fast_decoder_ir_map  {verdict}  {text}"
        print(figure)
        (args.out / "figure.txt").write_text(figure + "\n")
        return 0 if verdict == "PASS" else 1

    try:
        drops = rail_drops(args.run)
        peak_mw, checksum = run_facts(args.run)
    except (OSError, ValueError, LookupError) as error:
        return finish("FAIL", f"no sign-off drop at peak power: {error}")

    # Static drop is linear in the current, so the sign-off drop at peak
    # power is scaled by 1.25.
    lines = []
    maps = {}
    worst = {}
    over = []
    for rail, (share, millivolts, instance, x, y) in drops.items():
        scaled_share = SCALE * share
        scaled_mv = SCALE * millivolts
        lines.append(f"{rail} {scaled_share:.2f}% ({scaled_mv:.1f} mV) at {instance} ({x:g}, {y:g})")
        worst[rail] = (scaled_mv, scaled_share, instance, x, y)
        if scaled_share > LIMIT_PCT:
            over.append(f"{rail} {scaled_share:.2f}% over the {LIMIT_PCT:g}% limit")
        path = args.run / "ir" / f"{rail}.voltage.csv"
        try:
            points = voltages(path)
        except (OSError, ValueError) as error:
            return finish("FAIL", str(error))
        if not points:
            return finish("FAIL", f"no voltages in {path}")
        nominal = SUPPLY_V if rail == "VDD" else 0.0
        maps[rail] = [(px, py, SCALE * abs(volts - nominal) * 1e3) for px, py, volts in points]
        worst_mapped = max(drop for _, _, drop in maps[rail])
        if worst_mapped < 0.99 * scaled_mv:
            return finish("FAIL", f"{path} holds {worst_mapped:.1f} mV at most, the report {scaled_mv:.1f} mV")

    try:
        die, macros = layout(def_file, macro_sizes(args.lef))
        rail_bumps = {rail: bumps(args.config, rail) for rail in RAILS}
    except (OSError, ValueError, LookupError, IndexError, KeyError, tomllib.TOMLDecodeError) as error:
        return finish("FAIL", f"no layout for the map: {error}")
    if not macros or not all(rail_bumps.values()):
        return finish("FAIL", f"no SRAM in {def_file} or no source in {args.config}")

    power = f" ({SCALE * peak_mw:.1f} mW)" if peak_mw else ""
    caption = (f"Static IR drop at {SCALE:g} times peak power{power}, estimate",
               f"Sign-off run {name}, final DEF sha256 {checksum or 'not given'}.\n"
               f"The sign-off solution at peak power scaled by {SCALE:g}, worst pin drop in each "
               f"{BIN_UM:g} um bin. Each bump is drawn round its sign-off sources. SRAM power is the abstract "
               f"views' placeholder. Drawn by scripts/ir_map.py.")
    try:
        draw(args.out / "ir_map.png", maps, worst, die, macros, rail_bumps, LIMIT_PCT * 10.0 * SUPPLY_V, caption)
    except ImportError as error:
        return finish("FAIL", f"no map: {error} (pip install -r requirements.txt)")
    summary = "; ".join(lines)
    if over:
        return finish("FAIL", f"at {SCALE:g} times peak power: {summary}; " + "; ".join(over))
    return finish("PASS", f"at {SCALE:g} times peak power: {summary}; limit {LIMIT_PCT:g}%, "
                          f"map {args.out / 'ir_map.png'}")


if __name__ == "__main__":
    sys.exit(main())
