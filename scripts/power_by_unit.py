#!/usr/bin/env python3
# =============================================================================
# power_by_unit.py : standard-cell power of a sign-off run by unit
# =============================================================================

import argparse
import json
import math
import re
import sys
from pathlib import Path

HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
KIT_CELL = re.compile(r"_ASAP7_75t_(L|R|SL|SRAM)$")
MACROS = ("fakeregfile_128x64", "fakeram7_128x64")
FLOP = re.compile(r"^(SDF|DFF|DHL|DLL|ASYNC_DFF)")
CLOCK_GATE = re.compile(r"^ICG")

PHYSICAL = re.compile(r"^(FILLER|TAP|PHY_EDGE|DECAP)")

# Instance names, first match wins. Synthesis keeps the hierarchy only in
# register and clock-gate names, so its logic gates stay without a unit.
UNITS = [
    (re.compile(r"^clkbuf_"), "clock tree buffers"),
    (re.compile(r"^hold\d+$"), "hold buffers"),
    (re.compile(r"^(rebuffer|remap|load_slew|split|wire|max_length|max_cap)\d+$"),
     "timing and design-rule repair"),
    (re.compile(r"^(input|output)\d+$|^scan_(en|mode)_port\d+$"), "port buffers"),
    (re.compile(r"^scan_"), "scan lockup latch"),
    (re.compile(r"^u_ingress\."), "ingress stage"),
    (re.compile(r"^u_gap_tracker\."), "gap tracker"),
    (re.compile(r"^u_distributor\."), "distributor"),
    (re.compile(r"^gen_lane\[0\]\."), "decode lane 0"),
    (re.compile(r"^gen_lane\[1\]\."), "decode lane 1"),
    (re.compile(r"^gen_lane\[2\]\."), "decode lane 2"),
    (re.compile(r"^gen_lane\[3\]\."), "decode lane 3"),
    (re.compile(r"^u_egress\."), "egress packer"),
    (re.compile(r"^u_reseed\."), "re-seed stage"),
    (re.compile(r"^(u_apb_bridge|u_control)\."), "APB bridge and control registers"),
    (re.compile(r"^(u_core_reset|u_apb_reset)\."), "reset synchronizers"),
    (re.compile(r"^_\d+_$"), "synthesized gates without a unit name"),
]
OTHER = "other"


# -----------------------------------------------------------------------------
# Instances
# -----------------------------------------------------------------------------

def read_instances(path, macros):
    """Rows of the sign-off power table; a row that cannot be read is an error."""
    rows = []
    with open(path) as stream:
        header = stream.readline().rstrip("\n").split("\t")
        if header != HEADER:
            raise ValueError(f"{path} line 1: header is not {' '.join(HEADER)}")
        for number, line in enumerate(stream, start=2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != len(HEADER) or not fields[0] or not fields[1]:
                    raise ValueError
                internal, switching, leakage, total = (float(value) for value in fields[2:])
                values = (internal, switching, leakage, total)
                if not all(math.isfinite(value) and value >= 0.0 for value in values):
                    raise ValueError
                if abs(total - internal - switching - leakage) > 1e-9 + 1e-6 * total:
                    raise ValueError
            except ValueError:
                raise ValueError(f"{path} line {number}: cannot read the row '{line.rstrip()}'") from None
            instance, cell = fields[0], fields[1]
            if not KIT_CELL.search(cell) and cell not in macros:
                raise ValueError(f"{path} line {number}: {cell} is neither a kit cell nor a listed macro")
            rows.append((instance, cell, internal, switching, leakage, total))
    if not rows:
        raise ValueError(f"{path}: no instances")
    return rows


def unit_of(instance):
    for pattern, unit in UNITS:
        if pattern.search(instance):
            return unit
    return OTHER


def kind_of(instance, cell):
    base = KIT_CELL.sub("", cell)
    if instance.startswith("clkbuf_"):
        return "clock tree buffers"
    if CLOCK_GATE.match(base):
        return "clock gates"
    if FLOP.match(base):
        return "flip-flops and latches"
    if re.match(r"^(BUF|HB|INV)", base):
        return "buffers and inverters"
    if base.startswith("TIE"):
        return "tie cells"
    return "logic gates"


# -----------------------------------------------------------------------------
# Tables
# -----------------------------------------------------------------------------

def add(table, key, row):
    entry = table.setdefault(key, [0, 0, 0.0])
    entry[0] += 1
    entry[1] += bool(FLOP.match(KIT_CELL.sub("", row[1])))
    entry[2] += row[5]


def rst_table(rows, total_w, first):
    widths = (38, 7, 9, 9, 6)
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(text.ljust(width) for text, width in
                            zip((first, "Cells", "Registers", "Power", "Share"), widths)).rstrip(), rule]
    for name, (cells, flops, power_w) in rows:
        share = 100.0 * power_w / total_w if total_w else 0.0
        values = (name, f"{cells:,}", f"{flops:,}", f"{power_w * 1e3:.2f} mW", f"{share:.1f}%")
        lines.append(" ".join(text.ljust(width) for text, width in zip(values, widths)).rstrip())
    lines.append(rule)
    return lines


def main():
    parser = argparse.ArgumentParser(description="Standard-cell power of a sign-off run by unit")
    parser.add_argument("--run", type=Path, help="sign-off run folder (power/instances.tsv, report.json)")
    parser.add_argument("--instances", type=Path, help="power table (default: the run's)")
    parser.add_argument("--macro", action="append", help="macro cell names (default: the SRAMs)")
    parser.add_argument("--out", type=Path)
    args = parser.parse_args()
    if not args.run and not args.instances:
        parser.error("give --run or --instances")
    instances = args.instances or args.run / "power" / "instances.tsv"
    macros = set(args.macro or MACROS)

    try:
        rows = read_instances(instances, macros)
    except (OSError, ValueError) as error:
        print(f"power_by_unit: FAIL: {error}")
        return 1

    # Standard cells and macros
    units, kinds, physical = {}, {}, {}
    macro_w = 0.0
    for row in rows:
        if row[1] in macros:
            macro_w += row[5]
        elif PHYSICAL.match(row[0]):
            add(physical, "physical", row)
        else:
            add(units, unit_of(row[0]), row)
            add(kinds, kind_of(row[0], row[1]), row)
    fill_cells, _, fill_w = physical.get("physical", [0, 0, 0.0])
    cells_w = sum(entry[2] for entry in units.values())
    order = [unit for _, unit in UNITS] + [OTHER]
    unit_rows = [(unit, units[unit]) for unit in order if unit in units]
    kind_rows = sorted(kinds.items(), key=lambda item: -item[1][2])
    total = ("standard cells", [sum(entry[index] for entry in units.values()) for index in range(3)])

    lines = [f"Standard-cell power from {instances}", "", "By unit (instance name):", ""]
    lines += rst_table(unit_rows + [total], cells_w, "Unit")
    lines += ["", "By kind (cell name):", ""]
    lines += rst_table(kind_rows + [total], cells_w, "Kind")
    lines += ["", f"fill, tap and end cells: {fill_cells:,}, {fill_w * 1e3:.3f} mW (not in the tables)",
              f"SRAM macros in the table: {macro_w * 1e3:.3f} mW (Liberty leakage and pin power)"]
    cells_w += fill_w

    # The sign-off figures must agree with the sum of the rows
    if args.run:
        try:
            report = json.loads((args.run / "report.json").read_text())
            figures = report["checks"]["power"]["figures"]
            power_mw = figures["power_mw"]["value"]
            macro_mw = figures["macro_power_mw"]["value"]
            window_ns = figures["workload_ns"]["value"]
        except (OSError, ValueError, KeyError, TypeError) as error:
            print("\n".join(lines))
            print(f"power_by_unit: FAIL: no power figures in {args.run / 'report.json'}: {error!r}")
            return 1
        stated = power_mw - macro_mw
        lines += [f"sign-off: {power_mw:.2f} mW in all, {macro_mw:.2f} mW of macros, "
                  f"{stated:.3f} mW of standard cells over {window_ns:g} ns"]
        if abs(stated - cells_w * 1e3) > 0.01:
            print("\n".join(lines))
            print(f"power_by_unit: FAIL: the rows give {cells_w * 1e3:.3f} mW of standard cells, "
                  f"the report {stated:.3f} mW")
            return 1

    text = "\n".join(lines)
    print(text)
    if args.out:
        args.out.parent.mkdir(parents=True, exist_ok=True)
        args.out.write_text(text + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
