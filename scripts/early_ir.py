#!/usr/bin/env python3
# =============================================================================
# early_ir.py : inputs, figures and map of the early IR run
# =============================================================================

import argparse
import csv
import math
import re
import struct
import sys
import zlib
from pathlib import Path

from flow_settings import read_settings, tcl_list

SETTINGS = ["macro_liberty", "bump_pitch", "bump_offset", "bump_landing", "m9_strap",
            "supply_volts", "ir_limit_pct"]


# -----------------------------------------------------------------------------
# Inputs
# -----------------------------------------------------------------------------

def strip_internal_power(text):
    """The Liberty text without its internal_power groups."""
    kept = []
    position = 0
    for match in re.finditer(r"internal_power\s*\(\s*\)\s*\{", text):
        if match.start() < position:
            continue
        depth = 1
        index = match.end()
        while depth:
            depth += {"{": 1, "}": -1}.get(text[index], 0)
            index += 1
        kept.append(text[position:match.start()])
        position = index
    kept.append(text[position:])
    return "".join(kept)


def bumps(settings, die):
    pitch = float(settings["bump_pitch"])
    offset = float(settings["bump_offset"])
    width, height = die
    found = []
    j = 0
    while offset + j * pitch < height:
        i = 0
        while offset + i * pitch < width:
            net = "VDD" if (i + j) % 2 == 0 else "VSS"
            found.append((net, offset + i * pitch, offset + j * pitch))
            i += 1
        j += 1
    return found


def landing_width(settings):
    width, spacing = (float(v) for v in tcl_list(settings["m9_strap"]))
    straps = int((float(settings["bump_landing"]) + spacing) / (width + spacing))
    return straps * (width + spacing) - spacing


def die_size(def_file):
    text = Path(def_file).read_text(errors="replace")[:20000]
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    x0, y0, x1, y1 = (int(v) for v in re.search(
        r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups())
    return (x1 - x0) / units, (y1 - y0) / units


def prepare(out, def_file):
    settings = read_settings(SETTINGS)
    out.mkdir(parents=True, exist_ok=True)

    # Run-time copies of the SRAM views without their placeholder power.
    copies = []
    for source in tcl_list(settings["macro_liberty"]):
        copy = out / Path(source).name
        copy.write_text(strip_internal_power(Path(source).read_text()))
        copies.append(str(copy))
    (out / "macro_liberty.txt").write_text(" ".join(copies) + "\n")

    # One source a bump, the size of its M9 landing, at the supply voltage.
    size = landing_width(settings)
    volts = float(settings["supply_volts"])
    for net in ("VDD", "VSS"):
        lines = [f"{x:.3f}, {y:.3f}, {size:.3f}, {volts if net == 'VDD' else 0.0:.3f}"
                 for bump_net, x, y in bumps(settings, die_size(def_file)) if bump_net == net]
        (out / f"{net}.sources").write_text("\n".join(lines) + "\n")


# -----------------------------------------------------------------------------
# Figures
# -----------------------------------------------------------------------------

def read_voltages(path):
    """Every pin as (x, y, volts) after the header; a row that cannot be read is an error."""
    points = []
    with open(path, newline="") as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if not header or header[-3:] != ["X location", "Y location", "Voltage"]:
            raise ValueError(f"{path} line 1: no header ending in X location, Y location, Voltage")
        for row in reader:
            try:
                if len(row) != len(header):
                    raise ValueError
                point = (float(row[-3]), float(row[-2]), float(row[-1]))
                if not all(math.isfinite(value) for value in point):
                    raise ValueError
            except ValueError:
                raise ValueError(f"{path} line {reader.line_num}: cannot read the row "
                                 f"'{','.join(row)}'") from None
            points.append(point)
    return points


def write_png(path, pixels, width, height):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))
    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))
    Path(path).write_bytes(b"\x89PNG\r\n\x1a\n"
                           + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
                           + chunk(b"IDAT", zlib.compress(rows, 9)) + chunk(b"IEND", b""))


def colour(share):
    """Blue through green and yellow to red, for 0 to 1 of the limit."""
    share = min(max(share, 0.0), 1.0)
    stops = [(0.0, (20, 40, 160)), (0.33, (30, 170, 80)), (0.66, (240, 220, 40)), (1.0, (220, 30, 30))]
    for (a, ca), (b, cb) in zip(stops, stops[1:]):
        if share <= b:
            t = (share - a) / (b - a)
            return tuple(int(ca[k] + t * (cb[k] - ca[k])) for k in range(3))
    return stops[-1][1]


def draw_map(path, drops, die, limit_mv, bump_list):
    """Both rails stacked, VDD above VSS, in 2 um bins coloured by the worst
    drop against the limit; bumps are black squares."""
    scale = 3
    bin_um = 2.0
    width = int(die[0] * scale) + 1
    panel = int(die[1] * scale) + 1
    gap = 6
    height = 2 * panel + gap
    pixels = bytearray([255] * width * height * 3)

    def paint(top, px, py, rgb):
        if 0 <= px < width and 0 <= py < panel:
            at = ((top + panel - 1 - py) * width + px) * 3
            pixels[at:at + 3] = bytes(rgb)

    for index, net in enumerate(("VDD", "VSS")):
        top = index * (panel + gap)
        worst = {}
        for x, y, drop in drops[net]:
            key = (int(x / bin_um), int(y / bin_um))
            worst[key] = max(worst.get(key, 0.0), drop)
        step = int(bin_um * scale)
        for (bx, by), drop in worst.items():
            rgb = colour(drop / limit_mv)
            for px in range(bx * step, (bx + 1) * step):
                for py in range(by * step, (by + 1) * step):
                    paint(top, px, py, rgb)
        for bump_net, x, y in bump_list:
            if bump_net != net:
                continue
            for d in range(-4, 5):
                for px, py in ((int(x * scale) + d, int(y * scale) - 4), (int(x * scale) + d, int(y * scale) + 4),
                               (int(x * scale) - 4, int(y * scale) + d), (int(x * scale) + 4, int(y * scale) + d)):
                    paint(top, px, py, (0, 0, 0))
    write_png(path, pixels, width, height)


def report(out, def_file):
    settings = read_settings(SETTINGS)
    volts = float(settings["supply_volts"])
    limit_pct = float(settings["ir_limit_pct"])
    limit_mv = volts * limit_pct * 10.0
    die = die_size(def_file)

    drops = {}
    lines = []
    worst_pct = 0.0
    for net in ("VDD", "VSS"):
        try:
            points = read_voltages(out / f"{net}.voltage.csv")
        except (OSError, ValueError) as error:
            print(f"FAIL {error}")
            return 1
        if not points:
            print(f"no voltages for {net} in {out}")
            return 1
        if net == "VDD":
            drops[net] = [(x, y, (volts - v) * 1e3) for x, y, v in points]
        else:
            drops[net] = [(x, y, v * 1e3) for x, y, v in points]
        worst = max(drops[net], key=lambda point: point[2])
        pct = worst[2] / volts / 10.0
        worst_pct = max(worst_pct, pct)
        lines.append(f"{net:<4} {worst[2]:8.2f} mV {pct:6.2f} %   at ({worst[0]:7.1f}, {worst[1]:5.1f}) um"
                     f"   {len(points)} pins")

    # The timer's power holds the SRAMs' leakage, which their fixed figure
    # replaces in the drop, so it is taken off the standard cells' share.
    power = (out / "power.rpt").read_text()
    total = re.search(r"^Total\s+\S+\s+\S+\s+\S+\s+(\S+)", power, re.M)
    macro = re.search(r"^Macro\s+\S+\s+\S+\s+\S+\s+(\S+)", power, re.M)
    if not total or not macro:
        print(f"no power figures in {out / 'power.rpt'}")
        return 1
    cells_mw = (float(total.group(1)) - float(macro.group(1))) * 1e3
    macro_mw = float((out / "macro_power.txt").read_text())
    summary = ["rail  worst drop   share   place", *lines,
               f"limit {limit_mv:.2f} mV ({limit_pct:g} % of {volts:g} V)",
               f"power: standard cells {cells_mw:.1f} mW, SRAMs {macro_mw:.1f} mW",
               "PASS" if worst_pct <= limit_pct else "FAIL"]
    (out / "summary.txt").write_text("\n".join(summary) + "\n")
    print("\n".join(summary))

    draw_map(out / "ir_map.png", drops, die, limit_mv, bumps(settings, die))
    return 0


def main():
    parser = argparse.ArgumentParser(description="early IR run: prepare inputs or report figures")
    parser.add_argument("step", choices=["prepare", "report"])
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    args = parser.parse_args()
    if args.step == "prepare":
        prepare(args.out, args.def_file)
        return 0
    return report(args.out, args.def_file)


if __name__ == "__main__":
    sys.exit(main())
