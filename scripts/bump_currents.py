#!/usr/bin/env python3
# =============================================================================
# bump_currents.py : current of each supply bump from a sign-off IR run
# =============================================================================

import argparse
import csv
import itertools
import json
import re
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from generated_block import replace_block  # noqa: E402

RAILS = ("VDD", "VSS")
# Cells draw their current from the M1 rails and the SRAMs from their M4
# supply pins, so nodes on these layers are not free of load.
LOAD_LAYERS = ("M1", "M4")
BALANCE_PCT = 0.5
RESIDUAL_PCT = 1.0
WORST_NODE_PCT = 0.05
SOURCE = re.compile(r'\[list "(\w+)" \[list "(-?\d+)" "(-?\d+)" "(-?\d+)" "(-?\d+)"\]\]')


class RunError(Exception):
    pass


# -----------------------------------------------------------------------------
# Run files
# -----------------------------------------------------------------------------

def rounding(text):
    """Half a unit in the last printed digit of a current."""
    mantissa, _, exponent = text.lower().partition("e")
    if float(mantissa) == 0.0:
        return 0.0
    digits = len(mantissa.split(".")[1]) if "." in mantissa else 0
    return 0.5 * 10.0 ** (int(exponent or 0) - digits)


def read_segments(path):
    if not path.is_file():
        raise RunError(f"{path} missing")
    nodes, segments = {}, []

    def node(key):
        return nodes.setdefault(key, len(nodes))

    with open(path, newline="") as stream:
        rows = csv.reader(stream)
        header = next(rows, None)
        if not header or len(header) != 7 or header[-1].strip() != "Current":
            raise RunError(f"{path}: unexpected header {header}")
        for number, row in enumerate(rows, start=2):
            try:
                if len(row) != 7:
                    raise ValueError
                first = node((row[0], float(row[1]), float(row[2])))
                second = node((row[3], float(row[4]), float(row[5])))
                current = float(row[6])
                error = rounding(row[6])
            except ValueError:
                raise RunError(f"{path}:{number}: cannot parse {','.join(row)}") from None
            if current < 0:
                raise RunError(f"{path}:{number}: negative current; this script expects magnitudes")
            segments.append((first, second, current, error))
    if not segments:
        raise RunError(f"{path}: no segments")
    return nodes, segments


def read_sources(path, units):
    if not path.is_file():
        raise RunError(f"{path} missing")
    text = path.read_text(errors="replace")
    line = re.search(r"^set ::so::sources (.*)$", text, re.M)
    volts = re.search(r'^set ::so::volts "([-\d.eE+]+)"', text, re.M)
    if not line or not volts:
        raise RunError(f"{path}: no sources or supply voltage")
    boxes = [(layer, *(int(value) / units for value in corners))
             for layer, *corners in SOURCE.findall(line.group(1))]
    if not boxes:
        raise RunError(f"{path}: cannot parse the sources")
    return boxes, float(volts.group(1))


def def_units(path):
    if not path.is_file():
        raise RunError(f"{path} missing")
    with open(path, errors="replace") as stream:
        for line in itertools.islice(stream, 200):
            match = re.match(r"\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", line)
            if match:
                return int(match.group(1))
    raise RunError(f"{path}: no UNITS line")


def bumps_of(boxes):
    """Source boxes within 10 um of each other belong to one bump."""
    bumps = []
    for box in sorted(boxes, key=lambda box: (box[1], box[2])):
        centre = ((box[1] + box[3]) / 2, (box[2] + box[4]) / 2)
        for bump in bumps:
            if abs(bump["x"] - centre[0]) <= 10 and abs(bump["y"] - centre[1]) <= 10:
                bump["boxes"].append(box)
                count = len(bump["boxes"])
                bump["x"] += (centre[0] - bump["x"]) / count
                bump["y"] += (centre[1] - bump["y"]) / count
                break
        else:
            bumps.append({"x": centre[0], "y": centre[1], "boxes": [box]})
    return bumps


# -----------------------------------------------------------------------------
# Current directions
# -----------------------------------------------------------------------------

class Parity:
    """Union-find over segments, each holding its direction relative to its root."""

    def __init__(self, count):
        self.parent, self.flip = list(range(count)), [0] * count

    def find(self, item):
        path, flip = [], 0
        while self.parent[item] != item:
            path.append(item)
            flip ^= self.flip[item]
            item = self.parent[item]
        running = flip
        for step in path:
            following = running ^ self.flip[step]
            self.parent[step], self.flip[step] = item, running
            running = following
        return item, flip

    def join(self, first, second, relation):
        root_a, flip_a = self.find(first)
        root_b, flip_b = self.find(second)
        if root_a == root_b:
            return (flip_a ^ flip_b) == relation
        self.parent[root_b], self.flip[root_b] = root_a, flip_a ^ flip_b ^ relation
        return True


def orient(nodes, segments, sources):
    """Segment directions from Kirchhoff's current law at every node without a load.

    The report gives each segment's current without its sign. At a node
    without a load or source the signed currents sum to zero, and the sign
    patterns that do so tie the segments' directions together; nodes whose
    pattern is clearest are taken first, and a node that contradicts them
    is left out.
    """
    touching = defaultdict(list)
    for index, (first, second, _, _) in enumerate(segments):
        touching[first].append(index)
        touching[second].append(index)
    layer = {number: key[0] for key, number in nodes.items()}

    constraints = []
    for node, members in touching.items():
        if layer[node] in LOAD_LAYERS or node in sources:
            continue
        tolerance = 1.5 * sum(segments[index][3] for index in members) + 1e-15
        strong = [index for index in members if segments[index][2] > 2 * segments[index][3]]
        if len(strong) < 2:
            continue
        outward = [segments[index][2] * (1 if segments[index][0] == node else -1) for index in strong]
        fits, misses = [], []
        for signs in itertools.product((1, -1), repeat=len(strong) - 1):
            signs = (1,) + signs
            residual = abs(sum(sign * value for sign, value in zip(signs, outward)))
            (fits if residual <= tolerance else misses).append((signs, residual))
        if fits:
            margin = min((residual for _, residual in misses), default=float("inf")) / tolerance
            constraints.append((margin, node, strong, [signs for signs, _ in fits]))
    constraints.sort(key=lambda item: -item[0])
    balanced = {node for _, node, _, _ in constraints}

    parity = Parity(len(segments))
    rejected = 0
    pending = constraints
    while pending:
        left = []
        progress = False
        for margin, node, strong, patterns in pending:
            roots = [parity.find(index) for index in strong]
            keep = []
            for signs in patterns:
                seen = {}
                if all(seen.setdefault(root, (sign < 0) ^ flip) == ((sign < 0) ^ flip)
                       for (root, flip), sign in zip(roots, signs)):
                    keep.append(signs)
            if not keep:
                rejected += 1
                continue
            for first, second in itertools.combinations(range(len(strong)), 2):
                relations = {signs[first] * signs[second] for signs in keep}
                if len(relations) == 1 and parity.find(strong[first])[0] != parity.find(strong[second])[0]:
                    parity.join(strong[first], strong[second], 0 if relations.pop() > 0 else 1)
                    progress = True
            if len(keep) > 1:
                left.append((margin, node, strong, keep))
        pending = left if progress else []
    return parity, touching, balanced, rejected


# -----------------------------------------------------------------------------
# Bump currents
# -----------------------------------------------------------------------------

def rail_currents(run, rail, units, power_w):
    boxes, volts = read_sources(run / "ir" / f"{rail}.tcl", units)
    nodes, segments = read_segments(run / "ir" / f"{rail}.current.csv")
    bumps = bumps_of(boxes)

    owner = {}
    for (layer, x, y), number in nodes.items():
        for bump_index, bump in enumerate(bumps):
            if any(layer == box[0] and box[1] - 1e-6 <= x <= box[3] + 1e-6 and box[2] - 1e-6 <= y <= box[4] + 1e-6
                   for box in bump["boxes"]):
                owner[number] = bump_index
    if not owner:
        raise RunError(f"{rail}: no grid node lies in a source box")

    parity, touching, balanced, rejected = orient(nodes, segments, set(owner))

    # Flows are signed against each segment's root; only segments whose
    # root is that of the strongest source segment can be summed.
    source_segments = [index for node in owner for index in touching[node]]
    anchor = max(source_segments, key=lambda index: segments[index][2])
    anchor_root = parity.find(anchor)[0]

    def outflow(node):
        flow, lost = 0.0, 0.0
        for index in touching[node]:
            first, _, current, error = segments[index]
            root, flip = parity.find(index)
            if root != anchor_root:
                if current > 2 * error:
                    lost += current
                continue
            flow += (-1 if flip else 1) * (1 if first == node else -1) * current
        return flow, lost

    per_bump = [0.0] * len(bumps)
    lost = 0.0
    for node, bump_index in owner.items():
        flow, missing = outflow(node)
        per_bump[bump_index] += flow
        lost += missing
    total = sum(per_bump)
    sign = 1 if total > 0 else -1
    per_bump = [sign * value for value in per_bump]
    total = abs(total)

    # Checks: the bumps carry the whole load, every bump feeds it, and the
    # nodes that looked free of load balance.
    expected = power_w / volts
    imbalance = [abs(outflow(node)[0]) for node in balanced]
    residual, worst = sum(imbalance), max(imbalance, default=0.0)
    problems = []
    if abs(total - expected) > BALANCE_PCT / 100 * expected:
        problems.append(f"bumps carry {total * 1e3:.3f} mA, the load is {expected * 1e3:.3f} mA")
    if lost > BALANCE_PCT / 100 * expected:
        problems.append(f"{lost * 1e3:.3f} mA at the sources could not be given a direction")
    if min(per_bump) <= 0:
        problems.append("a bump carries no current or the wrong way")
    if residual > RESIDUAL_PCT / 100 * expected or worst > WORST_NODE_PCT / 100 * expected:
        problems.append(f"{residual * 1e3:.3f} mA left unbalanced at grid nodes, "
                        f"{worst * 1e6:.1f} uA at the worst")
    if problems:
        raise RunError(f"{rail}: " + "; ".join(problems))

    print(f"bump_currents: {rail} {len(bumps)} bumps carry {total * 1e3:.3f} mA against a load of "
          f"{expected * 1e3:.3f} mA ({power_w * 1e3:.2f} mW at {volts:g} V); {residual * 1e6:.1f} uA "
          f"unbalanced over the grid, {worst * 1e6:.2f} uA at the worst node; "
          f"{rejected} contradicting nodes left out")
    return [(rail, bump["x"], bump["y"], current, total) for bump, current in zip(bumps, per_bump)]


def main():
    parser = argparse.ArgumentParser(description="current of each supply bump from a sign-off IR run")
    parser.add_argument("--run", type=Path, required=True, help="sign-off run folder")
    parser.add_argument("--doc", type=Path, help="rewrite the bump_currents block of this document")
    args = parser.parse_args()

    try:
        report_path = args.run / "report.json"
        if not report_path.is_file():
            raise RunError(f"{report_path} missing")
        figures = json.loads(report_path.read_text()).get("figures", {})
        if "power_mw" not in figures:
            raise RunError(f"{report_path} has no power figure")
        units = def_units(args.run / "layout" / "final.def")
        rows = []
        for rail in RAILS:
            rows.extend(rail_currents(args.run, rail, units, figures["power_mw"] / 1e3))
    except (RunError, json.JSONDecodeError) as error:
        print(f"bump_currents: FAIL {error}")
        return 1

    rows.sort(key=lambda row: (row[1], row[2]))
    header = ("Rail", "x (um)", "y (um)", "Current (mA)", "Share of rail")
    cells = [(rail, f"{x:.0f}", f"{y:.0f}", f"{current * 1e3:.2f}", f"{100 * current / total:.1f}%")
             for rail, x, y, current, total in rows]
    widths = [max(len(row[i]) for row in cells + [header]) for i in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    line = lambda row: " ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip()
    table = "\n".join([rule, line(header), rule] + [line(row) for row in cells] + [rule])
    print(table)

    # The block states the run's load with the table, so that a table written
    # from another run cannot pass for this one.
    totals = {rail: total for rail, _, _, _, total in rows}
    caption = (f"In this run the bumps carry {totals['VDD'] * 1e3:.2f} mA on VDD and "
               f"{totals['VSS'] * 1e3:.2f} mA on VSS, at {figures['power_mw']:.2f} mW.")
    if args.doc:
        try:
            replace_block(args.doc, "bump_currents", f"scripts/bump_currents.py --run {args.run}",
                          f"{caption}\n\n{table}")
        except ValueError as error:
            print(f"bump_currents: FAIL {error}")
            return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
