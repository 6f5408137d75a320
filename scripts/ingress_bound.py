#!/usr/bin/env python3
# =============================================================================
# ingress_bound.py : ingress feed rate and bar of each measured phase
# =============================================================================
#
# Runs the derivative's vector generator at the lane count given and prints,
# for each phase with a bar, the counts that the generator keeps for it (its
# Bar records) and the bar that it writes into the vectors. The counting is
# the generator's own, so that the bars and this table cannot differ.

import argparse
import importlib.util
import sys
from pathlib import Path


def load_generator(path):
    spec = importlib.util.spec_from_file_location("make_vectors", path)
    module = importlib.util.module_from_spec(spec)
    sys.path.insert(0, str(Path(path).parent))
    spec.loader.exec_module(module)
    return module


def main():
    parser = argparse.ArgumentParser(
        description="feed rate that the 128-bit ingress gives each measured phase, and its bar")
    parser.add_argument("generator", type=Path, help="make_vectors.py to run")
    parser.add_argument("--lanes", type=int, required=True)
    parser.add_argument("runs", nargs="+", help="runs with measured phases")
    args = parser.parse_args()

    generator = load_generator(args.generator)
    if not hasattr(generator, "Bar"):
        sys.exit(f"ingress_bound: {args.generator} keeps no bar counts")
    generator.LANES = args.lanes
    scenarios = {make.__name__: make for make in generator.RUNS}
    unknown = [name for name in args.runs if name not in scenarios]
    if unknown:
        sys.exit(f"ingress_bound: no run {', '.join(unknown)} in {args.generator}")

    print(f"lanes {args.lanes}")
    print("fields: the fewest that one lane decodes in the phase")
    print("unheld: fields / beats, for an ingress that passes a beat every cycle")
    print("held: fields / (beats + packets), with the one-cycle hold of each start beat")
    print(f"bar: {generator.RATE_BAR} x the lesser of the lane bound and the held feed rate")
    print(f"{'run':15s} {'figure':40s} {'lane':>6s} {'packets':>7s} {'beats':>6s} "
          f"{'fields':>7s} {'unheld':>7s} {'held':>7s} {'bar':>6s}")
    fed_below = 0
    for name in args.runs:
        bars = scenarios[name]().bars
        if not bars:
            sys.exit(f"ingress_bound: run {name} measures no phase with a bar")
        for bar in bars:
            fed_below += bar.feed < bar.lane_bound
            print(f"{name:15s} {bar.figure:40s} {bar.lane_bound:6.4f} {bar.packets:7d} "
                  f"{bar.beats:6d} {bar.fields:7d} {bar.feed_unheld:7.4f} {bar.feed:7.4f} "
                  f"{bar.bar:6.3f}")
    print(f"{fed_below} phases fed below their lane bound")


if __name__ == "__main__":
    main()
