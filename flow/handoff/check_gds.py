import argparse
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--block", required=True, help="block.txt of the abstract step")
    parser.add_argument("--top", default="srr")
    args = parser.parse_args()

    die = None
    with open(args.block) as block:
        for line in block:
            fields = line.split()
            if fields and fields[0] == "die":
                die = (float(fields[1]), float(fields[2]))
    if die is None:
        sys.exit(f"{args.block} gives no die size")

    layout = db.Layout()
    layout.read(args.gds)
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [args.top]:
        sys.exit(f"FAIL top cells {tops}, expected only {args.top}")
    box = layout.top_cell().dbbox()
    if abs(box.left) > 0.001 or abs(box.bottom) > 0.001 or abs(box.width() - die[0]) > 0.001 or abs(box.height() - die[1]) > 0.001:
        sys.exit(f"FAIL the GDS spans {box}, the die is {die[0]} x {die[1]} um")
    print(f"gds: top cell {args.top}, {box.width():.2f} x {box.height():.2f} um, {layout.cells()} cells")


if __name__ == "__main__":
    main()
