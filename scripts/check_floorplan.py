#!/usr/bin/env python3
# =============================================================================
# check_floorplan.py : placed design against floorplan and scan targets
# =============================================================================

import argparse
import fnmatch
import re
import sys
import tomllib
from pathlib import Path

from flow_settings import ROOT, read_settings, tcl_list

SETTINGS = [
    "aspect_ratio", "target_utilisation", "macro_halo", "pin_layers",
    "west_ports", "east_ports", "signal_layers", "top_signal_layer",
    "scan_chains", "scan_balance", "lockup_master", "synchronizer_first_stages",
    "scan_exclude_patterns", "two_port_master", "single_port_master",
    "tech_lef", "cell_lefs", "macro_lefs",
]

SUPPLY_LAYERS = {"M8", "M9"}

# A macro within one M4 track of its core edge counts as flush: no row fits
# in between, and the flow moves macros by up to that much so that their
# pins sit on tracks.
TRACK = 0.048
SLVT_LIMIT = 0.28


# -----------------------------------------------------------------------------
# Inputs
# -----------------------------------------------------------------------------

def read_lefs(paths):
    """Size, class and signal pins, with their direction and use, of every
    macro in the LEF files."""
    masters = {}
    for path in paths:
        name = pin = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                masters[name] = {"size": (0.0, 0.0), "class": "", "outputs": set(), "pins": {}}
            elif name and words[0] == "CLASS" and not masters[name]["class"]:
                masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
            elif name and words[0] == "SIZE":
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[0] == "PIN":
                pin = words[1]
                masters[name]["pins"][pin] = {"direction": "", "use": "SIGNAL"}
            elif name and pin and words[0] == "DIRECTION":
                masters[name]["pins"][pin]["direction"] = words[1]
                if words[1] == "OUTPUT":
                    masters[name]["outputs"].add(pin)
            elif name and pin and words[0] == "USE":
                masters[name]["pins"][pin]["use"] = words[1]
            elif name and words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == name:
                    name = None
    return masters


def statements(text, section):
    match = re.search(rf"^{section} \d+ ;(.*?)^END {section}", text, re.S | re.M)
    if not match:
        return []
    return [s.strip() for s in match.group(1).split(";") if s.strip().startswith("-")]


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    text = Path(path).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(
        r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]

    rows = [tuple(int(v) / units for v in m.groups()[1:3]) + (m.group(1),)
            for m in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY", text, re.M)]
    row_boxes = []
    for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)",
                             text, re.M):
        x, y, count, _, step, _ = (int(v) for v in match.groups())
        row_boxes.append((x / units, y / units, (x + count * step) / units))

    components = {}
    for statement in statements(text, "COMPONENTS"):
        words = statement.split()
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        components[unescape(words[1])] = {
            "master": words[2],
            "status": place.group(1) if place else "UNPLACED",
            "x": int(place.group(2)) / units if place else None,
            "y": int(place.group(3)) / units if place else None,
            "orient": place.group(4) if place else None,
        }

    pins = {}
    for statement in statements(text, "PINS"):
        name = unescape(statement.split()[1])
        use = re.search(r"\+ USE (\S+)", statement)
        layers = re.findall(r"\+ LAYER (\S+)", statement)
        shapes = re.findall(r"\+ LAYER \S+ \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
        places = re.findall(r"\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", statement)
        boxes = [((int(x) + int(a)) / units, (int(y) + int(b)) / units,
                  (int(x) + int(c)) / units, (int(y) + int(d)) / units)
                 for (a, b, c, d), (x, y) in zip(shapes, places)]
        pins[name] = {"use": use.group(1) if use else "SIGNAL", "layers": layers, "boxes": boxes}

    nets = {}
    net_layers = {}
    for statement in statements(text, "NETS"):
        name = unescape(statement.split()[1])
        head = statement.split("+", 1)[0]
        nets[name] = [(unescape(a), unescape(b)) for a, b in re.findall(r"\( (\S+) (\S+) \)", head)]
        net_layers[name] = set(re.findall(r"(?:ROUTED|NEW) (\S+)", statement))

    special_layers = {}
    for statement in statements(text, "SPECIALNETS"):
        name = unescape(statement.split()[1])
        special_layers[name] = set(re.findall(r"(?:ROUTED|NEW) (\S+)", statement))

    return {"die": die, "rows": row_boxes, "components": components, "pins": pins,
            "nets": nets, "net_layers": net_layers, "special_layers": special_layers}


# -----------------------------------------------------------------------------
# Geometry
# -----------------------------------------------------------------------------

TURNED = {"E", "W", "FE", "FW"}
DEF_ORIENT = {"N": "R0", "W": "R90", "S": "R180", "E": "R270",
              "FN": "MY", "FW": "MX90", "FS": "MX", "FE": "MY90"}


def bbox(component, masters):
    width, height = masters[component["master"]]["size"]
    if component["orient"] in TURNED:
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def close(a, b, tolerance=0.001):
    return abs(a - b) <= tolerance


# =============================================================================
# Checks
# =============================================================================

class Report:
    def __init__(self):
        self.failed = 0

    def result(self, name, ok, text):
        print(f"{'PASS' if ok else 'FAIL'} {name}: {text}")
        self.failed += 0 if ok else 1


def check_outline(report, design, settings):
    x0, y0, x1, y1 = design["die"]
    ratio = (x1 - x0) / (y1 - y0)
    wanted = float(settings["aspect_ratio"])
    report.result("outline", abs(ratio / wanted - 1.0) < 0.01,
                  f"die {x1 - x0:.2f} x {y1 - y0:.2f} um, {ratio:.3f}:1 against {wanted:g}:1")


def core_box(design):
    rows = design["rows"]
    return (min(r[0] for r in rows), min(r[1] for r in rows),
            max(r[2] for r in rows), max(r[1] for r in rows) + 0.27)


def check_utilisation(report, design, masters, settings):
    core = core_box(design)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    area = 0.0
    for component in design["components"].values():
        width, height = masters[component["master"]]["size"]
        area += width * height
    utilisation = area / core_area
    target = float(settings["target_utilisation"])
    report.result("utilisation", utilisation <= target + 0.005,
                  f"{100 * utilisation:.1f}% of {core_area:.0f} um2 (cells, taps and macros), "
                  f"target {100 * target:.0f}%")


def macros_of(design, masters):
    return {name: c for name, c in design["components"].items()
            if masters[c["master"]]["class"].startswith("BLOCK")}


def check_halos(report, design, masters, settings):
    halo = float(settings["macro_halo"])
    keep_outs = []
    for component in macros_of(design, masters).values():
        x0, y0, x1, y1 = bbox(component, masters)
        keep_outs.append((x0 - halo + 0.001, y0 - halo + 0.001, x1 + halo - 0.001, y1 + halo - 0.001))
    intruders = []
    for name, component in design["components"].items():
        if masters[component["master"]]["class"].startswith("BLOCK") or component["x"] is None:
            continue
        box = bbox(component, masters)
        if any(overlaps(box, keep_out) for keep_out in keep_outs):
            intruders.append(name)
    report.result("halo", not intruders,
                  f"{len(intruders)} cells within {halo:g} um of a macro"
                  + (f", first {intruders[0]}" if intruders else ""))


def check_macros(report, design, masters, settings):
    """Each macro flush with a long core edge, long side east-west, pin edge
    to the centre band, fixed in place."""
    core = core_box(design)
    wanted = {settings["two_port_master"], settings["single_port_master"]}
    faults = []
    macros = macros_of(design, masters)
    for name, component in macros.items():
        box = bbox(component, masters)
        orient = DEF_ORIENT.get(component["orient"], component["orient"])
        if component["master"] not in wanted:
            faults.append(f"{name} is a {component['master']}")
        if component["status"] not in {"FIXED", "FIRM"}:
            faults.append(f"{name} is {component['status']}")
        if close(box[3], core[3], TRACK):
            edge = "north"
        elif close(box[1], core[1], TRACK):
            edge = "south"
        else:
            faults.append(f"{name} is flush with neither long core edge")
            continue
        expected = {"R90"} if edge == "north" else {"R270"}
        long_side_ok = box[2] - box[0] > box[3] - box[1]
        if orient not in expected:
            faults.append(f"{name} on the {edge} edge is {orient}, not {'/'.join(sorted(expected))}")
        if not long_side_ok:
            faults.append(f"{name} has its long side north-south")
    report.result("macro", not faults and len(macros) == 13,
                  f"{len(macros)} macros"
                  + (f"; {'; '.join(faults[:4])}" if faults else ", each flush with a long edge"))


def check_pins(report, design, settings):
    x0, y0, x1, y1 = design["die"]
    west = tcl_list(settings["west_ports"])
    east = tcl_list(settings["east_ports"])
    layers = set(tcl_list(settings["pin_layers"]))
    faults = []
    counted = 0
    for name, pin in design["pins"].items():
        if pin["use"] in {"POWER", "GROUND"}:
            if not set(pin["layers"]) <= SUPPLY_LAYERS:
                faults.append(f"supply pin {name} on {pin['layers']}")
            continue
        counted += 1
        if not pin["boxes"]:
            faults.append(f"{name} is not placed")
            continue
        left, bottom, right, top = pin["boxes"][0]
        side = "west" if close(left, x0) else "east" if close(right, x1) else \
               "south" if close(bottom, y0) else "north" if close(top, y1) else "inside"
        expected = "west" if any(fnmatch.fnmatchcase(name, p) for p in west) else \
                   "east" if any(fnmatch.fnmatchcase(name, p) for p in east) else "unlisted"
        if side != expected:
            faults.append(f"{name} on the {side} edge, listed {expected}")
        if not set(pin["layers"]) <= layers:
            faults.append(f"{name} on {','.join(pin['layers'])}")
    report.result("pins", not faults,
                  f"{counted} signal pins" + (f"; {len(faults)} faults, first: {'; '.join(faults[:3])}"
                                              if faults else f", west and east only, on {'/'.join(sorted(layers))}"))


def check_layers(report, design, settings):
    limits = tomllib.loads((ROOT / "signoff/fast_decoder.limits.toml").read_text())
    top = limits["routing"]["top_layer"]
    signal_top = settings["signal_layers"].split("-")[-1]
    faults = []
    if settings["top_signal_layer"] != top or signal_top != top:
        faults.append(f"signal layers {settings['signal_layers']} against the top layer {top}")
    for name, layers in design["net_layers"].items():
        if layers & SUPPLY_LAYERS:
            faults.append(f"signal net {name} on {sorted(layers & SUPPLY_LAYERS)}")
    for name, layers in design["special_layers"].items():
        if layers & SUPPLY_LAYERS and name not in {"VDD", "VSS"}:
            faults.append(f"special net {name} on {sorted(layers & SUPPLY_LAYERS)}")
    for net in ("VDD", "VSS"):
        if not SUPPLY_LAYERS <= design["special_layers"].get(net, set()):
            faults.append(f"{net} has no straps on M8 and M9")
    report.result("layers", not faults,
                  f"signals {settings['signal_layers']}, supplies up to M9"
                  + (f"; {'; '.join(faults[:3])}" if faults else ""))


def check_threshold_mix(report, design, masters):
    cells = [c["master"] for c in design["components"].values()
             if not masters[c["master"]]["class"].startswith(("BLOCK", "CORE WELLTAP"))]
    slvt = sum(1 for master in cells if master.endswith("_SL"))
    share = slvt / max(len(cells), 1)
    report.result("vt", share <= SLVT_LIMIT,
                  f"SLVT {100 * share:.1f}% of {len(cells)} cells, limit {100 * SLVT_LIMIT:.0f}%")


# -----------------------------------------------------------------------------
# Scan chains
# -----------------------------------------------------------------------------

class Netlist:
    def __init__(self, design, masters):
        self.components = design["components"]
        self.masters = masters
        self.net_of = {}
        self.driver = {}
        self.loads = {}
        for net, connections in design["nets"].items():
            for inst, pin in connections:
                self.net_of[(inst, pin)] = net
                if inst == "PIN":
                    self.driver.setdefault(net, ("PIN", pin))
                    self.loads.setdefault(net, []).append(("PIN", pin))
                elif pin in masters[self.components[inst]["master"]]["outputs"]:
                    self.driver[net] = (inst, pin)
                else:
                    self.loads.setdefault(net, []).append((inst, pin))

    def master(self, inst):
        return self.components[inst]["master"]

    def through(self, inst):
        """The input that a buffer, inverter or clock gate passes on."""
        master = self.master(inst)
        if master.startswith(("BUF", "HB", "INV", "CKINV")):
            return "A"
        if master.startswith("ICG"):
            return "CLK"
        return None

    def source(self, inst, pin):
        """Walks back through buffers to a port or another cell's output."""
        net = self.net_of.get((inst, pin))
        while net is not None:
            driver = self.driver.get(net)
            if driver is None:
                return None
            if driver[0] == "PIN" or self.through(driver[0]) is None:
                return driver
            net = self.net_of.get((driver[0], self.through(driver[0])))
        return None

    def sinks(self, inst, pin):
        """Ports and cell inputs reached from an output through buffers."""
        found = []
        pending = [self.net_of.get((inst, pin))]
        while pending:
            net = pending.pop()
            for load_inst, load_pin in self.loads.get(net, []):
                if load_inst != "PIN" and self.through(load_inst) == load_pin \
                        and not self.master(load_inst).startswith("ICG"):
                    for output in self.masters[self.master(load_inst)]["outputs"]:
                        pending.append(self.net_of.get((load_inst, output)))
                else:
                    found.append((load_inst, load_pin))
        return found


def check_chains(report, design, masters, settings):
    netlist = Netlist(design, masters)
    lockup = settings["lockup_master"]
    first_stages = tcl_list(settings["synchronizer_first_stages"])
    excluded = tcl_list(settings["scan_exclude_patterns"])
    wanted = int(settings["scan_chains"])
    balance = int(settings["scan_balance"])

    elements = {name for name, c in design["components"].items()
                if c["master"].startswith("SDFH") or c["master"] == lockup}
    following = {}
    starts = {}
    for name in elements:
        source = netlist.source(name, "D" if design["components"][name]["master"] == lockup else "SI")
        if source is None:
            continue
        if source[0] == "PIN":
            starts[source[1]] = name
        elif source[0] in elements:
            following[source[0]] = name

    faults = []
    lengths = []
    chained = set()
    for port in sorted(starts):
        chain = [starts[port]]
        while chain[-1] in following and len(chain) <= len(elements):
            chain.append(following[chain[-1]])
        chained.update(chain)
        flops = [n for n in chain if design["components"][n]["master"] != lockup]
        lengths.append(len(flops))
        ends = [s for s in netlist.sinks(chain[-1], "QN") if s[0] == "PIN"]
        if not any(p.startswith("scan_out") for _, p in ends):
            faults.append(f"chain from {port} ends at {chain[-1]}, which reaches no scan_out")
        if any(fnmatch.fnmatchcase(chain[-1], p) for p in first_stages):
            faults.append(f"chain from {port} ends on the synchronizer stage {chain[-1]}")
        domains = [netlist.source(n, "CLK") for n in chain]
        for before, after, name in zip(domains, domains[1:], chain[1:]):
            if before != after and design["components"][name]["master"] != lockup \
                    and design["components"][chain[chain.index(name) - 1]]["master"] != lockup:
                faults.append(f"chain from {port} changes clock at {name} without a lockup latch")

    flops = {n for n in elements if design["components"][n]["master"] != lockup}
    loose = flops - chained
    if loose:
        faults.append(f"{len(loose)} scan flops on no chain, first {sorted(loose)[0]}")
    plain = [name for name, c in design["components"].items()
             if c["master"].startswith("DFF") and not any(fnmatch.fnmatchcase(name, p) for p in excluded)]
    if plain:
        faults.append(f"{len(plain)} flops left without scan, first {plain[0]}")
    if len(lengths) != wanted:
        faults.append(f"{len(lengths)} chains, not {wanted}")
    spread = max(lengths) - min(lengths) if lengths else 0
    if spread > balance:
        faults.append(f"chains differ by {spread} flops, more than {balance}")
    report.result("chains", not faults,
                  f"{len(lengths)} chains of {min(lengths, default=0)} to {max(lengths, default=0)} flops"
                  + (f"; {'; '.join(faults[:3])}" if faults else ""))


# =============================================================================
# Main
# =============================================================================

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="placed design as DEF")
    args = parser.parse_args()

    settings = read_settings(SETTINGS)
    masters = read_lefs([settings["tech_lef"], *tcl_list(settings["cell_lefs"]),
                         *tcl_list(settings["macro_lefs"])])
    design = read_def(args.def_file)

    report = Report()
    check_outline(report, design, settings)
    check_utilisation(report, design, masters, settings)
    check_halos(report, design, masters, settings)
    check_macros(report, design, masters, settings)
    check_pins(report, design, settings)
    check_layers(report, design, settings)
    check_chains(report, design, masters, settings)
    check_threshold_mix(report, design, masters)

    if report.failed:
        print(f"{report.failed} floorplan or scan targets missed")
        return 1
    print("all floorplan and scan targets met")
    return 0


if __name__ == "__main__":
    sys.exit(main())
