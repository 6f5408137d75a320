#!/usr/bin/env python3
# =============================================================================
# ingress_bound.py : ingress bound of each measured throughput phase
# =============================================================================

import argparse
import importlib.util
import math
import sys
from pathlib import Path


def load_generator(path):
    spec = importlib.util.spec_from_file_location("make_vectors", path)
    module = importlib.util.module_from_spec(spec)
    sys.path.insert(0, str(Path(path).parent))
    spec.loader.exec_module(module)
    return module


def phases_of(generator, make):
    """Runs one scenario and cuts its packets into phases at each measure_stop.
    A phase holds the packets issued since the previous measure_stop."""
    phases = []
    pending = {"beats": 0, "packets": 0, "fields": [0] * generator.LANES}
    original_packet = generator.Run.packet
    original_stop = generator.Run.measure_stop

    def packet(run, channel, seq, payload, *args, **kwargs):
        before = list(run.lane_fields)
        result = original_packet(run, channel, seq, payload, *args, **kwargs)
        pending["beats"] += max(1, math.ceil(len(payload) / 16))
        pending["packets"] += 1
        for lane in range(generator.LANES):
            pending["fields"][lane] += run.lane_fields[lane] - before[lane]
        return result

    def measure_stop(run, figure, minimum=0.0, each_lane=False):
        phases.append((figure, minimum, dict(pending, fields=list(pending["fields"]))))
        pending.update(beats=0, packets=0, fields=[0] * generator.LANES)
        return original_stop(run, figure, minimum, each_lane)

    generator.Run.packet = packet
    generator.Run.measure_stop = measure_stop
    try:
        make()
    finally:
        generator.Run.packet = original_packet
        generator.Run.measure_stop = original_stop
    return phases


def main():
    parser = argparse.ArgumentParser(
        description="upper bound that the 128-bit ingress sets on each measured phase")
    parser.add_argument("generator", type=Path, help="make_vectors.py to run")
    parser.add_argument("--lanes", type=int, required=True)
    parser.add_argument("runs", nargs="+", help="runs with measured phases")
    args = parser.parse_args()

    generator = load_generator(args.generator)
    generator.LANES = args.lanes
    scenarios = {make.__name__: make for make in generator.RUNS}
    unknown = [name for name in args.runs if name not in scenarios]
    if unknown:
        sys.exit(f"ingress_bound: no run {', '.join(unknown)} in {args.generator}")

    print(f"lanes {args.lanes}")
    print("fields: the fewest that one lane decodes in the phase")
    print("no grant: fields / beats, for an ingress that passes a beat every cycle")
    print("grant: fields / (beats + packets), with the grant cycle of each start beat")
    print(f"{'run':15s} {'figure':40s} {'bar':>6s} {'packets':>7s} {'beats':>6s} "
          f"{'fields':>7s} {'no grant':>8s} {'grant':>7s}")
    below = 0
    for name in args.runs:
        phases = [phase for phase in phases_of(generator, scenarios[name]) if phase[1] > 0]
        if not phases:
            sys.exit(f"ingress_bound: run {name} measures no phase with a bar")
        for figure, minimum, counts in phases:
            if counts["packets"] == 0:
                sys.exit(f"ingress_bound: {name} {figure} has no packet")
            # One beat a cycle at most, plus the grant cycle of each start
            # beat. The lane with the fewest fields binds.
            fields = min(counts["fields"])
            beat_bound = fields / counts["beats"]
            grant_bound = fields / (counts["beats"] + counts["packets"])
            below += grant_bound < minimum
            print(f"{name:15s} {figure:40s} {minimum:6.3f} {counts['packets']:7d} "
                  f"{counts['beats']:6d} {fields:7d} {beat_bound:8.4f} {grant_bound:7.4f}")
    print(f"{below} phases fed below their bar")


if __name__ == "__main__":
    main()
