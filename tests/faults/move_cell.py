# deliberate test damage: writes a copy of a GDS with one standard cell moved by a site, one rectangle
# added on Activ, or (as a change that a metal-only respin may make) one metal shape moved.
import argparse
import sys

import klayout.db as db

SITE = 0.48
ACTIV = db.LayerInfo(1, 0)
METAL2 = db.LayerInfo(10, 0)


def move_cell(layout, top, master):
    # The lowest, then leftmost instance of the master, so the damage repeats exactly.
    step = round(SITE / layout.dbu)
    candidates = [inst for inst in top.each_inst() if inst.cell.name == master]
    if not candidates:
        sys.exit(f"no instance of {master} in {top.name}")
    inst = min(candidates, key=lambda inst: (inst.trans.disp.y, inst.trans.disp.x))
    before = inst.dcplx_trans
    inst.transform(db.Trans(step, 0))
    return f"moved {master} at {before} by {SITE} um in x"


def add_activ(layout, top):
    # Near the die corner, outside the core, where no Activ can hide it.
    box = top.dbbox()
    rectangle = db.DBox(box.left + 1.0, box.bottom + 1.0, box.left + 2.0, box.bottom + 2.0)
    top.shapes(layout.layer(ACTIV)).insert(rectangle)
    return f"added {rectangle} um on Activ {ACTIV}"


def move_metal(layout, top):
    index = layout.find_layer(METAL2)
    if index is None or top.shapes(index).is_empty():
        sys.exit(f"{top.name} holds no shape on {METAL2}")
    shape = next(iter(top.shapes(index).each()))
    before = str(shape)
    shape.transform(db.Trans(0, round(SITE / layout.dbu)))
    return f"moved the {METAL2} shape {before} by {SITE} um in y"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("out")
    parser.add_argument("--mode", choices=["cell", "activ", "metal"], default="cell")
    parser.add_argument("--master", default="sg13g2_nand2_1")
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.source)
    top = layout.top_cell()
    if args.mode == "cell":
        change = move_cell(layout, top, args.master)
    elif args.mode == "activ":
        change = add_activ(layout, top)
    else:
        change = move_metal(layout, top)
    layout.write(args.out)
    print(f"{args.out}: {change}")


if __name__ == "__main__":
    main()
