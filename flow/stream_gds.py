import argparse
import os
import re
import sys

import klayout.db as db

# Metal layers whose pin shapes (datatype 2) must also stand as drawn metal
# (datatype 0) in the top cell: Metal1 to Metal5, TopMetal1, TopMetal2.
METAL_LAYERS = [8, 10, 30, 50, 67, 126, 134]
PIN_DATATYPE = 2
DRAWN_DATATYPE = 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file (.lyt)")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--gds", action="append", default=[])
    parser.add_argument("--allow-empty", default="", help="regular expression of cells that may stay empty")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    config = options.lefdef_config
    # Absolute paths, because the technology's own LEF paths count from the
    # DEF's folder and a missing LEF only costs the vias, with a warning.
    config.lef_files = [os.path.abspath(path) for path in args.lef]
    config.map_file = os.path.join(os.path.dirname(os.path.abspath(args.tech)), os.path.basename(config.map_file))
    config.macro_resolution_mode = 1

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()

    # CELL LAYOUTS
    # The LEF views stand in for the cells until the GDS fills them in.
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
            cell.clear()
    for path in args.gds:
        layout.read(path)

    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    empty = []
    for index in top.called_cells():
        cell = layout.cell(index)
        if cell.is_empty() and not (allowed and allowed.fullmatch(cell.name)):
            empty.append(cell.name)
    if empty:
        sys.exit("cells without a layout: " + ", ".join(sorted(empty)))

    # PINS AS METAL
    copied = 0
    for number in METAL_LAYERS:
        pin_layer = layout.find_layer(number, PIN_DATATYPE)
        if pin_layer is None:
            continue
        drawn_layer = layout.layer(number, DRAWN_DATATYPE)
        pins = db.Region(top.shapes(pin_layer))
        top.shapes(drawn_layer).insert(pins - db.Region(top.shapes(drawn_layer)))
        copied += pins.count()

    kept = set(top.called_cells()) | {top.cell_index()}
    for cell in list(layout.each_cell()):
        if cell.cell_index() not in kept:
            layout.delete_cell(cell.cell_index())

    layout.write(args.out)
    print("wrote %s: %d cells, %d pin shapes on drawn metal" % (args.out, len(kept), copied))


if __name__ == "__main__":
    main()
