#!/usr/bin/env python3
# =============================================================================
# spare_list.py : hand-off table of the spare cells in a DEF
# =============================================================================

import argparse
import re
import subprocess
import sys
from pathlib import Path

from check_spares import Unparsed, read_def
from flow_settings import read_settings


def main():
    parser = argparse.ArgumentParser(description="table of every spare cell with group, master and place")
    parser.add_argument("def_file", type=Path)
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    try:
        prefix = read_settings(["spare_prefix"])["spare_prefix"]
        units, components, _, _ = read_def(args.def_file)
    except (Unparsed, OSError, KeyError, subprocess.CalledProcessError) as error:
        sys.exit(f"spare_list: cannot read {args.def_file}: {error}")

    name_rule = re.compile(rf"{re.escape(prefix)}_(\d+)_(\d+|tie)")
    rows = []
    for name, component in components.items():
        match = name_rule.fullmatch(name)
        if not match:
            continue
        if component["x"] is None:
            sys.exit(f"spare_list: {name} has no place in {args.def_file}")
        rows.append((match.group(1), name, component["master"], component["x"] / units,
                     component["y"] / units, component["orient"], component["status"]))
    if not rows:
        sys.exit(f"spare_list: no {prefix}_* cells in {args.def_file}")

    groups = len({row[0] for row in rows})
    lines = [f"# Spare cells of {args.def_file}: {len(rows)} cells in {groups} groups",
             "# Place: lower-left corner in um",
             f"{'group':<6} {'cell':<16} {'master':<24} {'x_um':>9} {'y_um':>8} {'orient':<6} status"]
    for group, name, master, x, y, orient, status in sorted(rows):
        lines.append(f"{group:<6} {name:<16} {master:<24} {x:9.3f} {y:8.3f} {orient:<6} {status}")
    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text("\n".join(lines) + "\n")
    print(f"spare_list: {len(rows)} spare cells in {groups} groups written to {args.out}")


if __name__ == "__main__":
    main()
