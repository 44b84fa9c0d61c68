"""Streams a routed DEF to GDS with the kit's cell layouts placed as instances."""

import argparse
import re
import sys

import klayout.db as db

PIN_DATATYPE = 251
DRAWN_DATATYPE = 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file of the platform")
    parser.add_argument("--lef", action="append", required=True, help="technology LEF first, then cells and macros")
    parser.add_argument("--gds", action="append", required=True, help="layouts of the cells")
    parser.add_argument("--allow-empty", default="", help="cells that may have no layout (regular expression)")
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    lefdef = options.lefdef_config
    lefdef.paths_relative_to_cwd = True
    lefdef.lef_files = args.lef
    lefdef.read_lef_with_def = False
    # Cells take their layouts from the kit's GDS, never their LEF abstracts.
    lefdef.macro_resolution_mode = 2
    lefdef.macro_layout_files = args.gds
    options.lefdef_config = lefdef

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"{args.def_file} has no cell {args.top}")

    # Every placed cell must have a layout, unless its name is allowed to stay empty.
    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    empty = sorted(
        cell.name
        for cell in layout.each_cell()
        if cell.cell_index() != top.cell_index() and cell.is_empty() and cell.child_cells() == 0
        and not (allowed and allowed.fullmatch(cell.name))
    )
    if empty:
        sys.exit(f"cells without a layout: {' '.join(empty[:10])}" + (" ..." if len(empty) > 10 else ""))

    # Pins go on metal too, so that wires of the level above that end on them connect.
    copied = 0
    for index in list(layout.layer_indexes()):
        info = layout.get_info(index)
        if info.datatype != PIN_DATATYPE:
            continue
        drawn = layout.layer(info.layer, DRAWN_DATATYPE)
        for shape in top.shapes(index).each():
            top.shapes(drawn).insert(shape)
            copied += 1

    layout.write(args.out)
    instances = top.child_instances()
    print(f"gds: {args.out}, {instances} instances, {copied} pin shapes copied to metal")


if __name__ == "__main__":
    main()
