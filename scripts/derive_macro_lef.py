#!/usr/bin/env python3
# =============================================================================
# derive_macro_lef.py : SRAM abstracts with clear M4 pin edges
# =============================================================================

"""Write a copy of a kit SRAM abstract whose M4 supply strips and M4
obstruction keep clear of the signal pins on the macro's west edge.

The kit's fakeregfile and fakeram7 abstracts have no layout behind them.
Their M4 supply strips begin 0.024 um from the 0.024 um signal pins, closer
than the M4 spacing rule allows beside a strip that wide, and the fakeram7
covers its pins with its M4 obstruction. In the copy every M4 supply
rectangle and the M4 obstruction begin at PIN_CLEARANCE from the pin edge.
No other shape changes.
"""

import argparse
import re
import sys
from pathlib import Path

PIN_CLEARANCE = 0.100
RECT = re.compile(r"^(\s*RECT\s+)([-\d.]+)(\s+)([-\d.]+)(\s+)([-\d.]+)(\s+)([-\d.]+)(\s*;.*)$")


def derive(lines, clearance):
    section = None
    layer = None
    changed = {"supply": 0, "obstruction": 0}
    out = []
    for line in lines:
        words = line.split()
        if words[:1] == ["PIN"]:
            section = "supply" if words[1] in ("VDD", "VSS") else "signal"
        elif words[:1] == ["OBS"]:
            section = "obstruction"
        elif words[:1] == ["END"] and len(words) == 1 and section == "obstruction":
            section = None
        elif words[:1] == ["LAYER"]:
            layer = words[1]

        match = RECT.match(line)
        if match and layer == "M4" and section in changed:
            x0 = float(match.group(2))
            x1 = float(match.group(6))
            if x0 < clearance < x1:
                line = (match.group(1) + f"{clearance:.3f}" + "".join(match.group(3, 4, 5, 6, 7, 8, 9)))
                changed[section] += 1
        out.append(line)
    return out, changed


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("source", type=Path, help="kit LEF of one macro")
    parser.add_argument("target", type=Path, help="derived LEF")
    parser.add_argument("--clearance", type=float, default=PIN_CLEARANCE,
                        help="distance in um from the pin edge to the first M4 supply or obstruction shape")
    args = parser.parse_args()

    lines, changed = derive(args.source.read_text().splitlines(), args.clearance)
    if not changed["supply"]:
        sys.exit(f"{args.source}: no M4 supply strip found near the pin edge")
    args.target.parent.mkdir(parents=True, exist_ok=True)
    args.target.write_text("\n".join(lines) + "\n")
    print(f"{args.target.name}: {changed['supply']} M4 supply strips and "
          f"{changed['obstruction']} M4 obstructions start at x = {args.clearance:.3f} um")


if __name__ == "__main__":
    main()
