#!/usr/bin/env python3
# =============================================================================
# macro_liberty.py : SRAM Liberty without internal power
# =============================================================================

import argparse
import re
import sys
from pathlib import Path


def without_internal_power(text):
    kept = []
    position = 0
    for match in re.finditer(r"internal_power\s*\(\s*\)\s*\{", text):
        if match.start() < position:
            continue
        depth = 1
        index = match.end()
        while depth:
            if index >= len(text):
                raise ValueError("unbalanced braces in an internal_power group")
            depth += {"{": 1, "}": -1}.get(text[index], 0)
            index += 1
        kept.append(text[position:match.start()])
        position = index
    kept.append(text[position:])
    return "".join(kept)


def main():
    parser = argparse.ArgumentParser(description="copy a macro's Liberty without its internal power tables")
    parser.add_argument("source", type=Path)
    parser.add_argument("copy", type=Path)
    args = parser.parse_args()

    text = args.source.read_text()
    stripped = without_internal_power(text)
    if stripped == text:
        print(f"{args.source}: no internal_power group found")
        return 1
    if "internal_power" in stripped:
        print(f"{args.source}: internal_power left after stripping")
        return 1

    args.copy.parent.mkdir(parents=True, exist_ok=True)
    args.copy.write_text(stripped)
    return 0


if __name__ == "__main__":
    sys.exit(main())
