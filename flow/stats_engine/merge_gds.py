"""Merge the slice's GDS into the top's: python merge_gds.py TOP.gds SLICE.gds OUT.gds"""

import sys

import klayout.db as db

SLICE = "stats_slice"


def main(top_path, slice_path, out_path):
    layout = db.Layout()
    layout.read(top_path)
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"{top_path} has {len(tops)} top cells, expected 1")
    top = tops[0]

    # The top holds an empty stand-in for the slice. It steps aside under another name,
    # so that the slice's own cell comes in whole while every kit cell of the slice that
    # the top already has is skipped.
    stand_in = layout.cell(SLICE)
    if stand_in is None:
        sys.exit(f"{top_path} has no {SLICE} cell")
    if not stand_in.is_empty():
        sys.exit(f"the {SLICE} cell of {top_path} is not empty")
    stand_in.name = f"{SLICE}_stand_in"

    dbu = layout.dbu
    options = db.LoadLayoutOptions()
    options.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.SkipNewCell
    layout.read(slice_path, options)
    if abs(layout.dbu - dbu) > 1e-12:
        sys.exit(f"{slice_path} has a database unit of {layout.dbu} um, the top {dbu} um")
    slice_cell = layout.cell(SLICE)
    if slice_cell is None or slice_cell.is_empty():
        sys.exit(f"{slice_path} has no {SLICE} layout")

    placed = 0
    for instance in top.each_inst():
        if instance.cell_index == stand_in.cell_index():
            instance.cell_index = slice_cell.cell_index()
            placed += 1
    if placed != 4:
        sys.exit(f"found {placed} slice instances in {top_path}, expected 4")
    layout.delete_cell(stand_in.cell_index())

    extra = [cell.name for cell in layout.top_cells() if cell.cell_index() != top.cell_index()]
    if extra:
        sys.exit(f"cells left outside {top.name}: {', '.join(extra[:5])}")
    layout.write(out_path)
    print(f"merge: {placed} slices of {slice_path} placed in {top.name}, written to {out_path}")


if __name__ == "__main__":
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    main(*sys.argv[1:])
