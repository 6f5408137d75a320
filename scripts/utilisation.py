#!/usr/bin/env python3
# =============================================================================
# utilisation.py : cells, taps and macros over the core of a DEF
# =============================================================================

import argparse
import re
import sys
from pathlib import Path

TARGET_PCT = 52.0


def lef_sizes(paths):
    """Width, height and class of each LEF macro."""
    sizes = {}
    for path in paths:
        text = Path(path).read_text(errors="replace")
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.M | re.S):
            body = match.group(2)
            size = re.search(r"\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            kind = re.search(r"\bCLASS\s+([A-Z]+(?:\s+[A-Z]+)?)\s*;", body)
            if size:
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)),
                                         kind.group(1) if kind else "CORE")
    return sizes


def read_def(path):
    text = Path(path).read_text(errors="replace")
    units = int(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    rows = []
    for match in re.finditer(r"^\s*ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)"
                             r"\s+STEP\s+(\d+)\s+(\d+)", text, re.M):
        x, y, count_x, count_y, step_x, step_y = (int(value) for value in match.groups())
        rows.append((x, y, count_x, count_y, step_x, step_y))
    section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END\s+COMPONENTS", text, re.M | re.S)
    components = re.findall(r"^\s*-\s+(\S+)\s+(\S+)", section.group(1), re.M) if section else []
    return units, rows, components


def main():
    parser = argparse.ArgumentParser(description="utilisation of a placed or routed DEF")
    parser.add_argument("def_file", type=Path)
    parser.add_argument("--lef", type=Path, nargs="+", required=True)
    parser.add_argument("--figure", type=Path)
    args = parser.parse_args()

    def fail(text):
        figure = f"fast_decoder_utilisation  FAIL  {text}"
        print(figure)
        if args.figure:
            args.figure.parent.mkdir(parents=True, exist_ok=True)
            args.figure.write_text(figure + "\n")
        return 1

    if not args.def_file.exists():
        return fail(f"{args.def_file} missing")
    sizes = lef_sizes(args.lef)
    units, rows, components = read_def(args.def_file)
    if not rows or not components:
        return fail(f"no rows or components in {args.def_file}")

    # The core is the box around the rows.
    core_x0 = min(x for x, *_ in rows) / units
    core_y0 = min(y for _, y, *_ in rows) / units
    heights = sorted({y for _, y, *_ in rows})
    if len(heights) < 2:
        return fail(f"fewer than two rows in {args.def_file}")
    row_height = min(b - a for a, b in zip(heights, heights[1:])) / units
    core_x1 = max(x + count_x * step_x for x, _, count_x, _, step_x, _ in rows) / units
    core_y1 = max(y for _, y, *_ in rows) / units + row_height
    core_area = (core_x1 - core_x0) * (core_y1 - core_y0)

    area = {"cells": 0.0, "taps": 0.0, "macros": 0.0}
    unknown = set()
    for _, master in components:
        if master not in sizes:
            unknown.add(master)
            continue
        width, height, kind = sizes[master]
        if kind.startswith("BLOCK"):
            area["macros"] += width * height
        elif kind == "CORE WELLTAP":
            area["taps"] += width * height
        elif kind != "CORE SPACER":
            area["cells"] += width * height
    if unknown:
        return fail(f"no LEF size for {len(unknown)} masters, such as {sorted(unknown)[0]}")

    # The specification gives 52% in whole percent, so the figure is judged
    # to that precision.
    share = 100.0 * sum(area.values()) / core_area
    passed = round(share) == round(TARGET_PCT)
    figure = (f"fast_decoder_utilisation  {'PASS' if passed else 'FAIL'}  {share:.1f}% of the "
              f"{core_area:.1f} um2 core (cells {area['cells']:.0f}, taps {area['taps']:.0f}, "
              f"macros {area['macros']:.0f} um2; target {TARGET_PCT:g}%) in {args.def_file}")
    print(figure)
    if args.figure:
        args.figure.parent.mkdir(parents=True, exist_ok=True)
        args.figure.write_text(figure + "\n")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
