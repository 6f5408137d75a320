#!/usr/bin/env python3
# =============================================================================
# check_spares.py : spare cell groups, reach and ties in a DEF
# =============================================================================

import argparse
import re
import subprocess
import sys
from collections import Counter, defaultdict
from pathlib import Path

from cell_kinds import Unparsed, read_nets, section_start, statements
from check_floorplan import read_lefs
from flow_settings import read_settings, tcl_list

KEY = "fast_decoder_4lane_spare_grid"
SETTINGS = ["spare_groups", "spare_cells", "spare_tie_master", "spare_prefix", "spare_reach_um",
            "cell_lefs", "macro_lefs"]
FLOP = re.compile(r"^(DFF|SDF)")
TREE_CELL = re.compile(r"^(BUF|INV)")


# -----------------------------------------------------------------------------
# DEF
# -----------------------------------------------------------------------------

def read_def(path):
    lines = Path(path).read_text().splitlines()
    units = None
    for line in lines:
        match = re.fullmatch(r"UNITS DISTANCE MICRONS (\d+) ;", line.strip())
        if match:
            units = int(match.group(1))
            break
    if units is None:
        raise Unparsed("no UNITS line")

    first, declared = section_start(lines, "COMPONENTS")
    components = {}
    for number, text in statements(lines, first, "COMPONENTS"):
        match = re.fullmatch(r"- (\S+) (\S+)(.*);", text)
        if not match:
            raise Unparsed(f"line {number}: cannot read {text[:80]}")
        name = match.group(1).replace("\\", "")
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", match.group(3))
        if place:
            status, x, y, orient = place.group(1), int(place.group(2)), int(place.group(3)), place.group(4)
        elif re.search(r"\+ (PLACED|FIXED|COVER)\b", match.group(3)):
            raise Unparsed(f"line {number}: cannot read the place of {name}")
        else:
            status, x, y, orient = "UNPLACED", None, None, None
        components[name] = {"master": match.group(2), "status": status, "x": x, "y": y, "orient": orient}

    if len(components) != declared:
        raise Unparsed(f"COMPONENTS declares {declared}, {len(components)} read")
    pins_of_net, net_of_pin = read_nets(lines)
    return units, components, pins_of_net, net_of_pin


def read_netlist(path):
    text = Path(path).read_text()
    cells = {}
    for match in re.finditer(r"^\s*([A-Za-z]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", text, re.M):
        if match.group(1) not in ("module", "input", "output", "inout", "wire", "assign"):
            cells[match.group(2).replace("\\", "")] = match.group(1)
    if not cells:
        raise Unparsed(f"{path}: no cell instances")
    return cells


REPORT_HEAD = ["group", "cell", "master", "x_um", "y_um", "orient"]


def read_stage_report(path):
    """Spare cells with their places as the spare stage wrote them."""
    lines = [(number, line) for number, line in enumerate(Path(path).read_text().splitlines(), start=1)
             if line.strip() and not line.startswith("#")]
    if not lines or lines[0][1].split() != REPORT_HEAD:
        raise Unparsed(f"{path}: no table of the spare stage")
    cells = {}
    for number, line in lines[1:]:
        words = line.split()
        try:
            group, name, master, x, y, orient = words
            cells[name] = {"group": group, "master": master, "x": float(x), "y": float(y), "orient": orient}
        except ValueError:
            raise Unparsed(f"{path} line {number}: cannot read {line[:80]}") from None
    if not cells:
        raise Unparsed(f"{path}: no spare cells")
    return cells


# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------

def cell_box(component, masters, units):
    width, height = masters[component["master"]]["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    x, y = component["x"] / units, component["y"] / units
    return x, y, x + width, y + height


def clock_source(inst, design, masters):
    """Port that a leaf buffer hangs on through buffers and inverters."""
    _, components, pins_of_net, net_of_pin = design
    seen = set()
    while inst not in seen:
        seen.add(inst)
        master = components[inst]["master"]
        if not TREE_CELL.match(master):
            return None
        inputs = [pin for pin, info in masters[master]["pins"].items() if info["direction"] == "INPUT"]
        net = net_of_pin.get((inst, inputs[0])) if len(inputs) == 1 else None
        if net is None:
            return None
        drivers = [(i, p) for i, p in pins_of_net[net]
                   if i == "PIN" or masters[components[i]["master"]]["pins"].get(p, {}).get("direction") == "OUTPUT"]
        if len(drivers) != 1:
            return None
        if drivers[0][0] == "PIN":
            return drivers[0][1]
        inst = drivers[0][0]
    return None


def check(args):
    settings = read_settings(SETTINGS)
    grid = dict(zip(*[iter(tcl_list(settings["spare_groups"]))] * 2))
    if not {"rows", "columns"} <= grid.keys():
        raise Unparsed(f"spare_groups names no rows and columns: '{settings['spare_groups']}'")
    content = tcl_list(settings["spare_cells"])
    per_group = Counter({master: int(count) for master, count in zip(content[::2], content[1::2])})
    tie_master = settings["spare_tie_master"]
    per_group[tie_master] += 1
    prefix = settings["spare_prefix"]
    reach = float(settings["spare_reach_um"])
    group_names = [f"{index:02d}" for index in range(int(grid["rows"]) * int(grid["columns"]))]

    masters = read_lefs(tcl_list(settings["cell_lefs"]) + tcl_list(settings["macro_lefs"]))
    design = read_def(args.def_file)
    units, components, pins_of_net, net_of_pin = design
    netlist = read_netlist(args.netlist)
    faults = []

    unknown = sorted({c["master"] for c in components.values() if c["master"] not in masters})
    if unknown:
        raise Unparsed(f"no LEF for {len(unknown)} masters, such as {unknown[0]}")

    # Spares by group
    name_rule = re.compile(rf"{re.escape(prefix)}_(\d+)_(\d+|tie)")
    groups = defaultdict(list)
    for name in components:
        match = name_rule.fullmatch(name)
        if match:
            groups[match.group(1)].append(name)
    for group in sorted(set(groups) - set(group_names)):
        faults.append(f"group {group} is not on the grid of the settings")
    for group in group_names:
        found = Counter(components[name]["master"] for name in groups.get(group, []))
        if found != per_group:
            missing = per_group - found
            extra = found - per_group
            faults.append(f"group {group}: " + ", ".join(
                [f"{count} {master} missing" for master, count in sorted(missing.items())]
                + [f"{count} {master} too many" for master, count in sorted(extra.items())]))
    spares = sorted(name for members in groups.values() for name in members)
    for name in spares:
        if components[name]["status"] != "FIXED":
            faults.append(f"{name} is {components[name]['status']}, not FIXED")
        if netlist.get(name) != components[name]["master"]:
            faults.append(f"{name} {components[name]['master']} not in the netlist"
                          + (f" (there {netlist[name]})" if name in netlist else ""))

    if args.report:
        staged = read_stage_report(args.report)
        for name, cell in sorted(staged.items()):
            component = components.get(name)
            if component is None:
                faults.append(f"{name} of the spare stage missing")
                continue
            if component["master"] != cell["master"]:
                faults.append(f"{name} is {component['master']}, the spare stage placed {cell['master']}")
            if component["x"] is None or (round(cell["x"] * units), round(cell["y"] * units)) \
                    != (component["x"], component["y"]):
                faults.append(f"{name} moved from ({cell['x']:.3f}, {cell['y']:.3f}) um")
        for name in sorted(set(spares) - set(staged)):
            faults.append(f"{name} is not in the spare stage's report")

    # Ties and open outputs
    tie_output = [pin for pin, info in masters[tie_master]["pins"].items() if info["direction"] == "OUTPUT"]
    for name in spares:
        component = components[name]
        pins = masters[component["master"]]["pins"]
        group = name_rule.fullmatch(name).group(1)
        tie = f"{prefix}_{group}_tie"
        tie_net = net_of_pin.get((tie, tie_output[0])) if tie in components and tie_output else None
        for pin, info in pins.items():
            if info["use"] in ("POWER", "GROUND"):
                continue
            net = net_of_pin.get((name, pin))
            if name == tie:
                if net is None:
                    faults.append(f"{name}/{pin} drives no net")
                    continue
                foreign = [f"{i}/{p}" for i, p in pins_of_net[net] if (i, p) != (name, pin)
                           and (not name_rule.fullmatch(i) or name_rule.fullmatch(i).group(1) != group)]
                if foreign:
                    faults.append(f"{name} also ties {foreign[0]} outside its group")
            elif info["direction"] == "OUTPUT":
                if net is not None and len(pins_of_net[net]) > 1:
                    other = next(f"{i}/{p}" for i, p in pins_of_net[net] if (i, p) != (name, pin))
                    faults.append(f"{name}/{pin} is on {net} with {other}")
            elif info["use"] == "CLOCK":
                fault = leaf_fault(name, pin, net, design, masters)
                if fault:
                    faults.append(fault)
            elif net is None or net != tie_net:
                faults.append(f"{name}/{pin} is " + ("open" if net is None else f"on {net}, not tied by {tie}"))

    # Distance runs from a cell's centre to its nearest group's box, the
    # smallest rectangle around the group's cells. A fix may need any master
    # of the group, and every one lies inside that box; the figure gives the
    # largest box, whose width and height bound how much further a given
    # master can lie.
    boxes = {}
    for group in group_names:
        placed = [cell_box(components[n], masters, units) for n in groups.get(group, [])
                  if components[n]["x"] is not None]
        if placed:
            boxes[group] = (min(b[0] for b in placed), min(b[1] for b in placed),
                            max(b[2] for b in placed), max(b[3] for b in placed))
    if not boxes:
        raise Unparsed(f"no spare groups placed in {args.def_file}")
    worst = (-1.0, None, None)
    far = []
    unplaced = []
    measured = 0
    for name, component in components.items():
        kind = masters[component["master"]]["class"]
        if not kind.startswith("CORE") or kind in ("CORE WELLTAP", "CORE SPACER"):
            continue
        if component["x"] is None:
            unplaced.append(name)
            continue
        x0, y0, x1, y1 = cell_box(component, masters, units)
        x, y = (x0 + x1) / 2, (y0 + y1) / 2
        distance, group = min((max(b[0] - x, 0.0, x - b[2]) + max(b[1] - y, 0.0, y - b[3]), g)
                              for g, b in boxes.items())
        measured += 1
        if distance > worst[0]:
            worst = (distance, name, group)
        if distance > reach:
            far.append((distance, name, group))
    if unplaced:
        faults.append(f"{len(unplaced)} cells without a place, first {unplaced[0]}")
    if far:
        distance, name, group = max(far)
        faults.append(f"{len(far)} of {measured} cells beyond {reach:g} um of every group, worst {name} "
                      f"{distance:.1f} um from group {group}")
    if measured == 0:
        raise Unparsed(f"no standard cells in {args.def_file}")

    widest = max((b[2] - b[0] + b[3] - b[1], g) for g, b in boxes.items())
    box = boxes[widest[1]]
    flops = sum(1 for n in spares if FLOP.match(components[n]["master"]))
    ties = sum(1 for n in spares if components[n]["master"] == tie_master)
    summary = (f"{len(boxes)} groups, {len(spares)} spare cells ({flops} flops, {ties} ties); "
               f"{measured} cells within {worst[0]:.1f} um of a group's box (limit {reach:g} um, "
               f"worst {worst[1]} to group {worst[2]}; largest box {box[2] - box[0]:.2f} x "
               f"{box[3] - box[1]:.2f} um)")
    return faults, summary


def leaf_fault(name, pin, net, design, masters):
    """Why a spare flop's clock pin is not on a flops-only ungated core_clk leaf."""
    _, components, pins_of_net, net_of_pin = design
    if net is None:
        return f"{name}/{pin} is open"
    driver = None
    for inst, other in pins_of_net[net]:
        if inst == "PIN":
            return f"{name}/{pin} is on the port net {net}, off the clock tree"
        info = masters[components[inst]["master"]]["pins"].get(other, {})
        if info.get("direction") == "OUTPUT":
            driver = inst
        elif not (FLOP.match(components[inst]["master"]) and info.get("use") == "CLOCK"):
            return f"{name}/{pin} shares {net} with {inst}/{other}, not a flop's clock"
    if driver is None:
        return f"{name}/{pin} is on {net}, which has no driver"
    source = clock_source(driver, design, masters)
    if source != "core_clk":
        return f"{name}/{pin} is on {net}, not an ungated leaf of core_clk"
    return None


def main():
    parser = argparse.ArgumentParser(description="spare cell groups of a placed or routed DEF")
    parser.add_argument("def_file", type=Path)
    parser.add_argument("--netlist", type=Path, required=True)
    parser.add_argument("--report", type=Path, help="the spare stage's table of cells")
    parser.add_argument("--figure", type=Path)
    args = parser.parse_args()

    try:
        faults, summary = check(args)
    except (Unparsed, OSError, ValueError, KeyError, subprocess.CalledProcessError) as error:
        faults, summary = [f"cannot check: {error}"], ""

    if faults:
        for fault in faults:
            print(f"spare fault: {fault}")
        figure = f"{KEY}  FAIL  {len(faults)} faults, first: {faults[0]}; {summary or 'nothing measured'} in {args.def_file}"
    else:
        figure = f"{KEY}  PASS  {summary}; inputs tied, outputs open, flops on flops-only leaves in {args.def_file}"
    print(figure)
    if args.figure:
        args.figure.parent.mkdir(parents=True, exist_ok=True)
        args.figure.write_text(figure + "\n")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
