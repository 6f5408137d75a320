#!/usr/bin/env python3
# =============================================================================
# handoff_abstract_damage.py : bad copy of the block's LEF abstract
# =============================================================================

import argparse
import re
import sys
from pathlib import Path


def move_pin(lines, pin, width):
    """Mirrors the pin's rectangles to the opposite edge of the block."""
    inside = False
    moved = 0
    for index, line in enumerate(lines):
        words = line.split()
        if words[:2] == ["PIN", pin]:
            inside = True
        elif words[:2] == ["END", pin]:
            inside = False
        elif inside and words and words[0] == "RECT":
            x0, y0, x1, y1 = (float(v) for v in words[1:5])
            lines[index] = re.sub(r"RECT.*;", f"RECT  {width - x1:g} {y0:g} {width - x0:g} {y1:g} ;", line)
            moved += 1
    return moved


def drop_obstruction(lines, layer):
    """Takes one layer's rectangles out of the OBS section."""
    kept = []
    in_obs = dropping = False
    dropped = 0
    for line in lines:
        words = line.split()
        if words[:1] == ["OBS"]:
            in_obs = True
        elif in_obs and words[:1] == ["END"]:
            in_obs = dropping = False
        elif in_obs and words[:1] == ["LAYER"]:
            dropping = words[1] == layer
            if dropping:
                dropped += 1
                continue
        elif dropping and words[:1] == ["RECT"]:
            continue
        kept.append(line)
    return kept, dropped


def main():
    parser = argparse.ArgumentParser(description="writes a bad copy of a LEF abstract")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--move-pin", help="pin to mirror onto the opposite edge")
    parser.add_argument("--drop-obstruction", help="layer whose obstruction goes")
    args = parser.parse_args()

    lines = Path(args.lef).read_text().splitlines()
    size = next(line.split() for line in lines if line.split()[:1] == ["SIZE"])
    if args.move_pin and not move_pin(lines, args.move_pin, float(size[1])):
        sys.exit(f"no pin {args.move_pin} in {args.lef}")
    if args.drop_obstruction:
        lines, dropped = drop_obstruction(lines, args.drop_obstruction)
        if not dropped:
            sys.exit(f"no obstruction on {args.drop_obstruction} in {args.lef}")
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
