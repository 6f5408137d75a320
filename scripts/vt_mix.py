#!/usr/bin/env python3
# =============================================================================
# vt_mix.py : share of SLVT cells in a netlist
# =============================================================================

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

LIMIT_PCT = 28.0
CELL = re.compile(r"^\s*(\w+)_ASAP7_75t_(SL|L|R|SRAM)\s+(\\\S+|\w+)\s*\(", re.M)
FLAVOURS = {"SL": "SLVT", "L": "LVT", "R": "RVT", "SRAM": "SRAM"}

# Taps, fill and decap carry no logic and are left out of the count.
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def main():
    parser = argparse.ArgumentParser(description="SLVT share of the standard cells in a netlist")
    parser.add_argument("netlist", type=Path)
    parser.add_argument("--figure", type=Path)
    args = parser.parse_args()

    text = args.netlist.read_text() if args.netlist.exists() else ""
    counts = Counter(FLAVOURS[flavour] for base, flavour, _ in CELL.findall(text)
                     if not PHYSICAL.match(base))
    total = sum(counts.values())
    if total == 0:
        figure = f"fast_decoder_vt_mix  FAIL  no standard cells read from {args.netlist}"
        passed = False
    else:
        share = 100.0 * counts["SLVT"] / total
        passed = share <= LIMIT_PCT
        mix = ", ".join(f"{name} {counts[name]}" for name in ("LVT", "SLVT", "RVT", "SRAM") if counts[name])
        figure = (f"fast_decoder_vt_mix  {'PASS' if passed else 'FAIL'}  SLVT {share:.1f}% of {total} cells "
                  f"(limit {LIMIT_PCT:g}%; {mix}) in {args.netlist}")

    print(figure)
    if args.figure:
        args.figure.parent.mkdir(parents=True, exist_ok=True)
        args.figure.write_text(figure + "\n")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
