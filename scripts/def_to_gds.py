#!/usr/bin/env python3
# =============================================================================
# def_to_gds.py : routed DEF merged with the cell layouts
# =============================================================================

"""Stream a routed DEF to GDS with the kit's layer map, and fill every
standard cell with its layout from the kit's GDS libraries. Cells stay
instances. Macros without a layout are kept as empty cells; any other cell
without one is an error."""

import argparse
import re
import sys

import klayout.db as db


def lef_macros(paths):
    """Names of the cells that the LEF files define."""
    names = set()
    for path in paths:
        with open(path) as lef:
            names.update(re.findall(r"^\s*MACRO\s+(\S+)", lef.read(), re.MULTILINE))
    return names


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lyt", required=True, help="KLayout technology file of the kit")
    parser.add_argument("--lef", action="append", default=[], help="technology, cell and macro LEF")
    parser.add_argument("--cells", action="append", default=[], help="GDS library of cell layouts")
    parser.add_argument("--allow-empty", default="", help="regular expression of cells that have no layout")
    parser.add_argument("--pin-datatype", type=int, default=251)
    parser.add_argument("--drawing-datatype", type=int, default=0)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # The technology file gives the layer map of the LEF/DEF reader.
    technology = db.Technology()
    technology.load(args.lyt)
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = args.lef
    config.read_lef_with_def = False
    options.lefdef_config = config

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()

    # Cell layouts from the kit replace the outlines made from the LEFs.
    library = db.Layout()
    for path in args.cells:
        library.read(path)
    drawn = {cell.name: cell for cell in library.each_cell()}

    allow_empty = re.compile(args.allow_empty) if args.allow_empty else None
    masters = lef_macros(args.lef)
    missing = []
    for cell in list(layout.each_cell()):
        if cell.name not in masters:
            continue
        source = drawn.get(cell.name)
        cell.clear()
        if source is not None:
            cell.copy_tree(source)
        elif not (allow_empty and allow_empty.fullmatch(cell.name)):
            missing.append(cell.name)

    if missing:
        sys.exit(f"no layout for {len(missing)} cells, first {sorted(missing)[:5]}")

    # The top's pins are drawn on the pin datatype only. A copy on the
    # drawing datatype lets the wires of the next level reach them.
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.datatype != args.pin_datatype:
            continue
        target = layout.layer(info.layer, args.drawing_datatype)
        top.shapes(target).insert(top.shapes(index))

    layout.write(args.out)
    print(f"{args.out}: {top.name}, {sum(1 for _ in top.each_inst())} instances, "
          f"{len(drawn)} cell layouts read")


if __name__ == "__main__":
    main()
