#!/usr/bin/env python3
# =============================================================================
# handoff_liberty_shift.py : Liberty model with one arc shifted
# =============================================================================

import argparse
import re
import sys
from pathlib import Path


def worst_port(flat_report, group, check):
    """Port at the end of a group's worst flat path, and whether it is an output."""
    for line in Path(flat_report).read_text().splitlines():
        words = line.replace("{", "").replace("}", "").split()
        if words[:3] == ["group", group, check] and len(words) == 6:
            start, end = words[4], words[5]
            if "/" not in end:
                return end, True
            if "/" not in start:
                return start, False
    sys.exit(f"no {group} {check} path in {flat_report}")


def shift_arc(text, pin, timing_type, tables, shift):
    """Adds shift to one timing group of a pin: the first of its type without sdf_cond."""
    head = re.search(rf'pin\("{re.escape(pin)}"\) \{{', text)
    if not head:
        sys.exit(f"no pin {pin}")
    at = head.end()
    while True:
        group = re.compile(r"\n( +)timing\(\) \{\n(.*?)\n\1\}", re.S).search(text, at)
        if not group or text.find(f'pin("', at, group.start()) >= 0:
            sys.exit(f"pin {pin} has no {timing_type} arc without sdf_cond")
        body = group.group(2)
        if f"timing_type : {timing_type};" in body and "sdf_cond" not in body:
            break
        at = group.end()

    def moved(match):
        numbers = re.sub(r"-?\d+(?:\.\d*)?(?:e-?\d+)?",
                         lambda number: f"{float(number.group(0)) + shift:g}", match.group(2))
        return match.group(1) + numbers

    pattern = rf"((?:{'|'.join(tables)})\(\w+\) \{{\s*values\()([^;]*)"
    body, count = re.subn(pattern, moved, body)
    if not count:
        sys.exit(f"no {' or '.join(tables)} table in the {timing_type} arc of {pin}")
    return text[:group.start(2)] + body + text[group.end(2):]


def main():
    parser = argparse.ArgumentParser(description="writes a Liberty model with one arc shifted")
    parser.add_argument("--lib", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--flat", required=True, help="flat report that names the group's worst path")
    parser.add_argument("--group", required=True)
    parser.add_argument("--check", default="setup")
    parser.add_argument("--shift", type=float, default=50.0, help="ps")
    args = parser.parse_args()

    port, output = worst_port(args.flat, args.group, args.check)
    if output:
        timing_type, tables = "rising_edge", ["cell_rise", "cell_fall"]
    else:
        timing_type = "setup_rising" if args.check == "setup" else "hold_rising"
        tables = ["rise_constraint", "fall_constraint"]
    text = shift_arc(Path(args.lib).read_text(), port, timing_type, tables, args.shift)
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text(text)
    print(f"{args.out}: {timing_type} arc of {port} shifted by {args.shift:g} ps")


if __name__ == "__main__":
    main()
