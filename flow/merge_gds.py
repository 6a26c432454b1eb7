"""Stream the routed DEF to GDS with the layout of every cell and macro merged in."""

import argparse
import sys

import klayout.db as db

PIN_DATATYPE = 16
DRAWING_DATATYPE = 20
# met1 to met5, whose pins must also be drawn metal for the upper level's wires
PIN_LAYERS = (68, 69, 70, 71, 72)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lyt", required=True, help="technology file with the DEF layer map")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first")
    parser.add_argument("--gds", nargs="+", required=True, help="layouts of the cells and macros")
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    technology = db.Technology()
    technology.load(args.lyt)
    options = technology.load_layout_options
    # The LEF files are named here in full, since the technology's own list
    # would be taken relative to the DEF's folder.
    options.lefdef_config.lef_files = args.lef
    options.lefdef_config.read_lef_with_def = False

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"merge_gds: no cell {args.top} in {args.def_file}")

    # Abstracts from the LEF give way to the full layouts.
    abstracts = {}
    for cell in layout.each_cell():
        if cell.cell_index() == top.cell_index() or cell.name.startswith("VIA_"):
            continue
        cell.clear()
        abstracts[cell.name] = cell.cell_index()

    merge = db.LoadLayoutOptions()
    merge.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.AddToCell
    for gds in args.gds:
        layout.read(gds, merge)

    # Cells of the kit that the design does not use go, but not the cells that
    # they share with it.
    for cell in list(layout.top_cells()):
        if cell.cell_index() != top.cell_index():
            layout.prune_cell(cell.cell_index(), -1)

    missing = sorted(name for name in abstracts if layout.cell(name) is None or layout.cell(name).is_empty())
    if missing:
        sys.exit(f"merge_gds: no layout for {len(missing)} cells, such as {', '.join(missing[:5])}")

    # Block pins on drawn metal too
    copied = 0
    for number in PIN_LAYERS:
        pin = layout.find_layer(number, PIN_DATATYPE)
        if pin is None:
            continue
        drawing = layout.layer(number, DRAWING_DATATYPE)
        for shape in top.shapes(pin).each():
            top.shapes(drawing).insert(shape)
            copied += 1

    layout.write(args.out)
    print(f"merge_gds: {len(abstracts)} cells merged, {copied} pin shapes drawn, wrote {args.out}")


if __name__ == "__main__":
    main()
