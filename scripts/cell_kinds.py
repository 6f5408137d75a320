#!/usr/bin/env python3
# =============================================================================
# cell_kinds.py : placed cells by kind, against synthesis
# =============================================================================

import argparse
import collections
import re
import sys
from pathlib import Path


class Unparsed(Exception):
    pass


# -----------------------------------------------------------------------------
# Kinds
# -----------------------------------------------------------------------------

LOGIC = r"(AND\d|OR\d|NAND\d|NOR\d|XOR2|XNOR2|INV|BUF|CKINVDC|AO\d+|OA\d+|AOI\d+|OAI\d+|MAJ|MAJI|FA|HA|A2O1A1|O2A1O1)"
FLAVOUR = r"_ASAP7_75t_(L|SL|R)"

# Kind, whether sign-off counts it as a placed cell, name pattern, master
# pattern. The layout tool names what it inserts by its step, so the first
# kind whose name matches decides, and its master must then match too. Ties
# alone are known by their master, because the layout tool names each copy
# after the pin that it ties.
KINDS = [
    ("macros",               False, r".*\.u_macro",                      r"fakeram7_128x64|fakeregfile_128x64"),
    ("fill",                 False, r"FILLER_\d+_\d+",                   r"FILLER(xp5)?" + FLAVOUR),
    ("decap",                False, r"DECAP_\d+_\d+",                    r"DECAPx\w+" + FLAVOUR),
    ("well taps",            False, r"TAP_TAPCELL_ROW_\d+(_\d+)+",       r"TAPCELL" + FLAVOUR),
    ("end caps",             False, r"PHY_EDGE_ROW_\d+(_\d+)*_(Left|Right)_\d+", r"TAPCELL" + FLAVOUR),
    ("lockup latch",         True,  r"scan_lockup_latch",                r"DLLx\w+" + FLAVOUR),
    ("clock tree buffers",   True,  r"clkbuf_\w+|(core|apb)_clk_root",   r"(BUF|CKINVDC)\w*" + FLAVOUR),
    ("hold cells",           True,  r"hold\d+",                          r"(HB\d|BUF)\w*" + FLAVOUR),
    ("setup repair buffers", True,  r"(rebuffer|split)\d+",              r"(BUF|INV|CKINVDC|HB\d)\w*" + FLAVOUR),
    ("setup repair logic",   True,  r"remap\d+",                         LOGIC + r"\w*" + FLAVOUR),
    ("rule repair buffers",  True,  r"(load_slew|wire|max_cap|fanout)\d+", r"(BUF|INV)\w*" + FLAVOUR),
    ("port buffers",         True,  r"(input|output)\d+|(scan_en|scan_mode)_port\d*", r"(BUF|HB\d)\w*" + FLAVOUR),
    ("spare cells",          True,  r"spare_\d+_(\d+|tie)",             r"(" + LOGIC[1:-1] + r"|DFFHQN|TIELO)\w*" + FLAVOUR),
    ("ties",                 True,  r".*",                               r"TIE(HI|LO)\w*" + FLAVOUR),
    ("flops",                True,  r".*\$_\w*DFF\w*",                   r"(SDFH|DFFHQN)\w*" + FLAVOUR),
    ("clock gates",          True,  r".*\.u_cell",                       r"ICG\w*" + FLAVOUR),
    ("logic",                True,  r"_\d+_",                            LOGIC + r"\w*" + FLAVOUR),
]
KIND_NAMES = [kind for kind, _, _, _ in KINDS]
PLACED = {kind for kind, placed, _, _ in KINDS if placed}

# Synthesis names only cells of these kinds, told apart by master alone.
SYNTH_KINDS = ["macros", "flops", "clock gates", "ties", "logic"]


def classify(name, master):
    for kind, _, name_pattern, master_pattern in KINDS:
        if not re.fullmatch(name_pattern, name):
            continue
        if kind == "ties" and not re.fullmatch(master_pattern, master):
            continue
        if re.fullmatch(master_pattern, master):
            return kind
        return None
    return None


MASTERS = {kind: master_pattern for kind, _, _, master_pattern in KINDS}


def classify_synth(master):
    for kind in SYNTH_KINDS:
        if re.fullmatch(MASTERS[kind], master):
            return kind
    return None


# -----------------------------------------------------------------------------
# DEF
# -----------------------------------------------------------------------------

def statements(lines, first, section):
    """Statements of a DEF section, each as (line number, text)."""
    text = ""
    start = None
    for number in range(first, len(lines)):
        line = lines[number].strip()
        if line == f"END {section}":
            if text:
                raise Unparsed(f"line {start}: statement without ';' before END {section}")
            return
        if not text:
            if not line.startswith("- "):
                raise Unparsed(f"line {number + 1}: {line[:100]}")
            start = number + 1
        text += " " + line
        if line.endswith(";"):
            yield start, text.strip()
            text = ""
    raise Unparsed(f"no END {section}")


def section_start(lines, section):
    for number, line in enumerate(lines):
        match = re.fullmatch(rf"{section} (\d+) ;", line.strip())
        if match:
            return number + 1, int(match.group(1))
    raise Unparsed(f"no {section} section")


def read_components(lines):
    first, declared = section_start(lines, "COMPONENTS")
    cells = []
    for number, text in statements(lines, first, "COMPONENTS"):
        match = re.fullmatch(r"- (\S+) ([A-Za-z]\w*)( \+ .*)? ;", text)
        if not match or "PLACED" not in text and "FIXED" not in text:
            raise Unparsed(f"line {number}: {text[:100]}")
        cells.append((match.group(1).replace("\\", ""), match.group(2)))
    if len(cells) != declared:
        raise Unparsed(f"COMPONENTS declares {declared}, {len(cells)} read")
    return cells


def read_nets(lines):
    first, declared = section_start(lines, "NETS")
    pins_of_net = {}
    net_of_pin = {}
    for number, text in statements(lines, first, "NETS"):
        head = text.split(" + ", 1)[0]
        match = re.fullmatch(r"- (\S+)((?: \( \S+ \S+ \))*)( ;)?", head)
        if not match:
            raise Unparsed(f"line {number}: {text[:100]}")
        net = match.group(1)
        pins = [(inst.replace("\\", ""), pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", match.group(2))]
        pins_of_net[net] = pins
        for pin in pins:
            net_of_pin[pin] = net
    if len(pins_of_net) != declared:
        raise Unparsed(f"NETS declares {declared}, {len(pins_of_net)} read")
    return pins_of_net, net_of_pin


# What a hold cell, or a chain of them, delays: the pins at its far end.
def hold_sinks(members, pins_of_net, net_of_pin):
    holds = members["hold cells"]
    classes = collections.Counter()
    for cell in holds:
        if (cell, "Y") not in net_of_pin:
            raise Unparsed(f"hold cell {cell} drives no net")
        sinks = set()
        waiting = [net_of_pin[(cell, "Y")]]
        seen = set()
        while waiting:
            net = waiting.pop()
            if net in seen:
                continue
            seen.add(net)
            for inst, pin in pins_of_net[net]:
                if inst in holds:
                    if pin == "A":
                        waiting.append(net_of_pin[(inst, "Y")])
                elif inst == "PIN":
                    sinks.add("port")
                elif inst in members["flops"]:
                    sinks.add(f"flop {pin}")
                elif inst in members["macros"]:
                    sinks.add("SRAM pin")
                else:
                    sinks.add("logic input")
        classes[" and ".join(sorted(sinks))] += 1
    return classes


# -----------------------------------------------------------------------------
# Synthesized netlist
# -----------------------------------------------------------------------------

def read_netlist(path):
    text = Path(path).read_text()
    masters = collections.Counter()
    for match in re.finditer(r"^\s*([A-Za-z]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", text, re.M):
        master = match.group(1)
        if master in ("module", "input", "output", "inout", "wire", "assign"):
            continue
        masters[master] += 1
    if not masters:
        raise Unparsed(f"{path}: no cell instances")
    kinds = collections.Counter()
    for master, count in masters.items():
        kind = classify_synth(master)
        if kind is None:
            raise Unparsed(f"{path}: cannot classify master {master}")
        kinds[kind] += count
    return kinds


# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------

def family(master):
    return re.sub(r"x\w*_ASAP7_75t_\w+$|_ASAP7_75t_\w+$", "", master)


def main():
    parser = argparse.ArgumentParser(description="Count the cells of a DEF by kind.")
    parser.add_argument("def_file")
    parser.add_argument("--netlist", help="synthesized netlist to compare with")
    parser.add_argument("--out", help="file for the report as well")
    arguments = parser.parse_args()

    try:
        lines = Path(arguments.def_file).read_text().splitlines()
        cells = read_components(lines)
        unknown = []
        kinds = collections.Counter()
        masters = collections.defaultdict(collections.Counter)
        members = collections.defaultdict(set)
        for name, master in cells:
            kind = classify(name, master)
            if kind is None:
                unknown.append(f"{name} {master}")
                continue
            kinds[kind] += 1
            masters[kind][family(master)] += 1
            members[kind].add(name)
        if unknown:
            raise Unparsed(f"{len(unknown)} components of no known kind, first: {', '.join(unknown[:5])}")
        holds = None
        if members["hold cells"] and any(line.startswith("NETS ") for line in lines):
            pins_of_net, net_of_pin = read_nets(lines)
            holds = hold_sinks(members, pins_of_net, net_of_pin)
        synth = read_netlist(arguments.netlist) if arguments.netlist else None
    except (Unparsed, OSError) as error:
        sys.exit(f"cell_kinds: cannot parse: {error}")

    placed = sum(kinds[kind] for kind in PLACED)
    report = [f"{'kind':22} {'cells':>7} {'share':>6} {'synthesis':>9}  masters"]
    for kind in KIND_NAMES:
        if not kinds[kind] and not (synth and synth[kind]):
            continue
        share = f"{100.0 * kinds[kind] / placed:5.1f}%" if kind in PLACED else "     -"
        synthesized = f"{synth[kind]:9,d}" if synth and kind in SYNTH_KINDS else " " * 9
        shown = ", ".join(f"{name} {count:,d}" for name, count in masters[kind].most_common(5))
        report.append(f"{kind:22} {kinds[kind]:7,d} {share} {synthesized}  {shown}")
    synth_cells = sum(count for kind, count in synth.items() if kind != "macros") if synth else None
    report.append(f"{'placed cells':22} {placed:7,d} 100.0% "
                  + (f"{synth_cells:9,d}  standard cells of the synthesized netlist" if synth else ""))
    report.append(f"{'all components':22} {len(cells):7,d}")
    if holds:
        report.append("")
        report.append("Hold cells by the pins that their chains end on")
        for name, count in holds.most_common():
            report.append(f"  {name:34} {count:7,d}")
    text = "\n".join(report)
    print(text)
    if arguments.out:
        Path(arguments.out).parent.mkdir(parents=True, exist_ok=True)
        Path(arguments.out).write_text(text + "\n")


if __name__ == "__main__":
    main()
