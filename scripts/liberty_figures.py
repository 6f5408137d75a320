#!/usr/bin/env python3
# =============================================================================
# liberty_figures.py : clock insertion delay from the hand-off Liberty
# =============================================================================

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from generated_block import replace_block  # noqa: E402

CLOCKS = ("core_clk", "apb_clk")
TOKEN = re.compile(r'\s*(?:(\{)|(\})|(\()|(\))|(:)|(;)|(,)|("(?:[^"\\]|\\.)*")|([^\s{}():;,"]+))')


class LibertyError(Exception):
    pass


# -----------------------------------------------------------------------------
# Parser
# -----------------------------------------------------------------------------

class Group:
    def __init__(self, kind, args):
        self.kind, self.args = kind, args
        self.attributes, self.groups = {}, []

    def find(self, kind, name=None):
        return [group for group in self.groups
                if group.kind == kind and (name is None or group.args[:1] == [name])]


def tokens(path, text):
    text = re.sub(r"/\*.*?\*/", lambda match: "\n" * match.group(0).count("\n"), text, flags=re.S)
    text = text.replace("\\\n", " \n")
    line, position = 1, 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match or match.end() == position:
            if text[position:].strip() == "":
                return
            near = text[position:position + 40].strip().splitlines()[0]
            raise LibertyError(f"{path}:{line}: cannot parse near {near}")
        line += text.count("\n", position, match.end())
        position = match.end()
        kind = match.lastindex
        if kind is None:
            continue
        yield line, kind, match.group(kind)


def parse(path):
    if not path.is_file():
        raise LibertyError(f"{path} missing")
    stream = list(tokens(path, path.read_text(errors="replace")))
    index = 0

    def expect(kind, what):
        nonlocal index
        if index >= len(stream) or stream[index][1] != kind:
            line = stream[min(index, len(stream) - 1)][0] if stream else 0
            found = stream[index][2] if index < len(stream) else "end of file"
            raise LibertyError(f"{path}:{line}: cannot parse, expected {what}, found {found!r}")
        index += 1
        return stream[index - 1][2]

    def word():
        nonlocal index
        if index < len(stream) and stream[index][1] in (8, 9):
            index += 1
            return stream[index - 1][2].strip('"')
        return expect(9, "a name")

    def arguments():
        nonlocal index
        values = []
        expect(3, "'('")
        while stream[index][1] != 4:
            if stream[index][1] == 7:
                index += 1
                continue
            values.append(word())
        index += 1
        return values

    def body(group):
        nonlocal index
        while True:
            if index >= len(stream):
                raise LibertyError(f"{path}: cannot parse, group {group.kind} not closed")
            if stream[index][1] == 2:
                index += 1
                return
            name = word()
            if index < len(stream) and stream[index][1] == 5:
                index += 1
                group.attributes[name] = word()
                expect(6, "';'")
                continue
            values = arguments()
            if index < len(stream) and stream[index][1] == 1:
                index += 1
                child = Group(name, values)
                body(child)
                group.groups.append(child)
            else:
                group.attributes.setdefault(name, values)
                if index < len(stream) and stream[index][1] == 6:
                    index += 1

    kind = word()
    library = Group(kind, arguments())
    expect(1, "'{'")
    body(library)
    if index != len(stream):
        raise LibertyError(f"{path}:{stream[index][0]}: cannot parse text after the library group")
    if library.kind != "library":
        raise LibertyError(f"{path}: no library group")
    return library


# -----------------------------------------------------------------------------
# Insertion delay
# -----------------------------------------------------------------------------

def numbers(values, path, what):
    try:
        return [float(item) for value in values for item in value.split(",")]
    except ValueError:
        raise LibertyError(f"{path}: cannot parse the numbers of {what}") from None


def lookup(index, values, slew):
    """Linear interpolation in a one-dimensional table, inside its range only."""
    if not index[0] <= slew <= index[-1]:
        raise LibertyError(f"input transition {slew} ps lies outside the table's {index[0]} to {index[-1]} ps")
    for (x0, y0), (x1, y1) in zip(zip(index, values), zip(index[1:], values[1:])):
        if x0 <= slew <= x1:
            return y0 if x1 == x0 else y0 + (slew - x0) * (y1 - y0) / (x1 - x0)
    return values[-1]


def insertion(path, library, clock, slew):
    templates = {group.args[0]: group for group in library.find("lu_table_template")}
    cells = library.find("cell")
    if len(cells) != 1:
        raise LibertyError(f"{path}: {len(cells)} cells, not one block")
    pins = cells[0].find("pin", clock)
    if len(pins) != 1:
        raise LibertyError(f"{path}: no pin {clock}")

    figures = {}
    for timing in pins[0].find("timing"):
        kind = timing.attributes.get("timing_type", "")
        if kind not in ("min_clock_tree_path", "max_clock_tree_path"):
            continue
        for edge in ("cell_rise", "cell_fall"):
            tables = timing.find(edge)
            if len(tables) != 1:
                raise LibertyError(f"{path}: {clock} {kind} has no {edge} table")
            table = tables[0]
            template = templates.get(table.args[0] if table.args else "")
            if template is None:
                raise LibertyError(f"{path}: {clock} {kind} {edge} uses an unknown template")
            if template.attributes.get("variable_1") != "input_net_transition":
                raise LibertyError(f"{path}: {clock} {kind} {edge} is not indexed by input transition")
            index = numbers(table.attributes.get("index_1", template.attributes.get("index_1", [])),
                            path, f"{clock} {kind} {edge} index")
            values = numbers(table.attributes.get("values", []), path, f"{clock} {kind} {edge} values")
            if not index or len(index) != len(values):
                raise LibertyError(f"{path}: {clock} {kind} {edge} has {len(values)} values "
                                   f"for {len(index)} index points")
            figures[(kind[:3], edge[5:])] = lookup(index, values, slew)
    if len(figures) != 4:
        raise LibertyError(f"{path}: {clock} lacks min and max clock tree paths")
    return figures


def corner(path, library):
    volts = library.attributes.get("nom_voltage")
    degrees = library.attributes.get("nom_temperature")
    unit = library.attributes.get("time_unit")
    if unit != "1ps" or volts is None or degrees is None:
        raise LibertyError(f"{path}: time unit {unit} or the nominal corner missing")
    return float(volts), float(degrees)


def corner_name(path):
    """The hand-off models carry their corner in the file name."""
    for suffix, name in (("_slow", "SS"), ("_typ", "TT"), ("_fast", "FF")):
        if path.stem.endswith(suffix):
            return name
    return path.stem


def main():
    parser = argparse.ArgumentParser(description="clock insertion delay from Liberty timing models")
    parser.add_argument("liberty", type=Path, nargs="+", help="one model a corner, slow first")
    parser.add_argument("--slew", type=float, default=20.0, help="input transition at the clock pin, ps")
    parser.add_argument("--doc", type=Path, help="rewrite the liberty_figures block of this document")
    args = parser.parse_args()

    rows = []
    try:
        for path in args.liberty:
            library = parse(path)
            volts, degrees = corner(path, library)
            for clock in CLOCKS:
                figures = insertion(path, library, clock, args.slew)
                rows.append((clock, f"{corner_name(path)}, {volts:.2f} V, {degrees:g} C",
                             figures[("min", "rise")], figures[("max", "rise")],
                             figures[("min", "fall")], figures[("max", "fall")]))
    except LibertyError as error:
        print(f"liberty_figures: FAIL {error}")
        return 1

    rows.sort(key=lambda row: CLOCKS.index(row[0]))
    header = ("Clock", "Corner", "Rise min (ps)", "Rise max (ps)", "Fall min (ps)", "Fall max (ps)")
    cells = [(f"``{clock}``", where, *(f"{value:.1f}" for value in values)) for clock, where, *values in rows]
    widths = [max(len(row[i]) for row in cells + [header]) for i in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    line = lambda row: " ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip()
    table = "\n".join([rule, line(header), rule] + [line(row) for row in cells] + [rule])
    print(table)
    print(f"liberty_figures: insertion delay in ps at {args.slew:g} ps input transition, "
          f"{len(args.liberty)} models")

    if args.doc:
        command = f"scripts/liberty_figures.py --slew {args.slew:g} " + " ".join(str(p) for p in args.liberty)
        try:
            replace_block(args.doc, "liberty_figures", command, table)
        except ValueError as error:
            print(f"liberty_figures: FAIL {error}")
            return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
