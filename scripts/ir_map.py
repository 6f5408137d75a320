#!/usr/bin/env python3
# =============================================================================
# ir_map.py : IR drop map at 1.25 times peak power
# =============================================================================

import argparse
import csv
import json
import re
import struct
import sys
import zlib
from pathlib import Path

SCALE = 1.25
# The typical corner's supply, at which the sign-off drop is computed. The
# report's rounded share and millivolts would give it only to three digits.
SUPPLY_V = 0.70
LIMIT_PCT = 3.0
RAILS = ("VDD", "VSS")
ITEM = re.compile(r"^([-\d.eE+]+) % \(at most [-\d.eE+]+\), ([-\d.eE+]+) mV at (\S+) \(([-\d.eE+]+), ([-\d.eE+]+)\)")
BIN_UM = 2.0
PIXELS_PER_UM = 3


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


def voltages(path):
    points = []
    with open(path) as stream:
        for row in csv.DictReader(stream):
            try:
                points.append((float(row["X location"]), float(row["Y location"]), float(row["Voltage"])))
            except (KeyError, TypeError, ValueError):
                continue
    return points


# -----------------------------------------------------------------------------
# Map
# -----------------------------------------------------------------------------

def colour(share):
    """Blue through green and yellow to red, for none to all of the limit."""
    share = min(max(share, 0.0), 1.0)
    stops = [(0.0, (30, 50, 170)), (0.4, (40, 170, 90)), (0.7, (235, 210, 40)), (1.0, (215, 30, 30))]
    for (low, low_rgb), (high, high_rgb) in zip(stops, stops[1:]):
        if share <= high:
            t = (share - low) / (high - low)
            return bytes(int(a + t * (b - a)) for a, b in zip(low_rgb, high_rgb))
    return bytes(stops[-1][1])


def write_png(path, rows, width):
    raw = b"".join(b"\x00" + bytes(row) for row in rows)

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))

    path.write_bytes(b"\x89PNG\r\n\x1a\n"
                     + chunk(b"IHDR", struct.pack(">IIBBBBB", width, len(rows), 8, 2, 0, 0, 0))
                     + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def draw(path, maps, limit_mv):
    """One panel a rail, VDD above VSS: the worst scaled drop in each 2 um bin."""
    width_um = max(x for points in maps.values() for x, _, _ in points) + BIN_UM
    height_um = max(y for points in maps.values() for _, y, _ in points) + BIN_UM
    width = int(width_um * PIXELS_PER_UM)
    panel = int(height_um * PIXELS_PER_UM)
    gap = 8
    rows = [bytearray(b"\xff" * width * 3) for _ in range(len(maps) * (panel + gap) - gap)]
    step = int(BIN_UM * PIXELS_PER_UM)
    for index, (rail, points) in enumerate(maps.items()):
        worst = {}
        for x, y, drop in points:
            key = (int(x / BIN_UM), int(y / BIN_UM))
            worst[key] = max(worst.get(key, 0.0), drop)
        top = index * (panel + gap)
        for (column, row), drop in worst.items():
            rgb = colour(drop / limit_mv)
            for py in range(row * step, min((row + 1) * step, panel)):
                line = rows[top + panel - 1 - py]
                for px in range(column * step, min((column + 1) * step, width)):
                    line[px * 3:px * 3 + 3] = rgb
    write_png(path, rows, width)


# -----------------------------------------------------------------------------
# Check
# -----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="IR drop at 1.25 times peak power from a sign-off run")
    parser.add_argument("--run", type=Path, required=True, help="the sign-off run's folder")
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()
    args.out.mkdir(parents=True, exist_ok=True)

    def finish(verdict, text):
        figure = f"fast_decoder_ir_map  {verdict}  {text}"
        print(figure)
        (args.out / "figure.txt").write_text(figure + "\n")
        return 0 if verdict == "PASS" else 1

    try:
        drops = rail_drops(args.run)
    except (OSError, ValueError, LookupError) as error:
        return finish("FAIL", f"no sign-off drop at peak power: {error}")

    # Static drop is linear in the current, so the sign-off drop at peak
    # power is scaled by 1.25; each rail's supply follows from its figures.
    lines = []
    maps = {}
    over = []
    for rail, (share, millivolts, instance, x, y) in drops.items():
        supply = SUPPLY_V
        scaled_share = SCALE * share
        scaled_mv = SCALE * millivolts
        lines.append(f"{rail} {scaled_share:.2f}% ({scaled_mv:.1f} mV) at {instance} ({x:g}, {y:g})")
        if scaled_share > LIMIT_PCT:
            over.append(f"{rail} {scaled_share:.2f}% over the {LIMIT_PCT:g}% limit")
        path = args.run / "ir" / f"{rail}.voltage.csv"
        points = voltages(path) if path.exists() else []
        if not points:
            return finish("FAIL", f"no voltages in {path}")
        nominal = supply if rail == "VDD" else 0.0
        maps[rail] = [(px, py, SCALE * abs(volts - nominal) * 1e3) for px, py, volts in points]
        worst_mapped = max(drop for _, _, drop in maps[rail])
        if worst_mapped < 0.99 * scaled_mv:
            return finish("FAIL", f"{path} holds {worst_mapped:.1f} mV at most, the report {scaled_mv:.1f} mV")

    limit_mv = LIMIT_PCT * 10.0 * supply
    draw(args.out / "ir_map.png", maps, limit_mv)
    summary = "; ".join(lines)
    if over:
        return finish("FAIL", f"at {SCALE:g} times peak power: {summary}; " + "; ".join(over))
    return finish("PASS", f"at {SCALE:g} times peak power: {summary}; limit {LIMIT_PCT:g}%, "
                          f"map {args.out / 'ir_map.png'}")


if __name__ == "__main__":
    sys.exit(main())
