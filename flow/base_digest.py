#!/usr/bin/env python3
import argparse
import hashlib
import os
import sys

import klayout.db as db

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "checks"))
from layer_compare import LAYER_TABLE, CompareError, layer_class, read_layer_table, read_layout  # noqa: E402

DIGEST = "eco/base_frontend.sha256"


def instance_lines(layout, top, front_cells):
    lines = []
    for inst in top.each_inst():
        if inst.cell_index not in front_cells:
            continue
        name = inst.cell.name
        base = inst.cplx_trans
        members = [(0, 0)]
        if inst.is_regular_array():
            members = [(i * inst.a.x + j * inst.b.x, i * inst.a.y + j * inst.b.y)
                       for i in range(inst.na) for j in range(inst.nb)]
        for x, y in members:
            trans = db.ICplxTrans(db.Trans(x, y)) * base
            lines.append(f"ref {name} r{trans.angle:g} m{int(trans.is_mirror())} *{trans.mag:g} "
                         f"{trans.disp.x},{trans.disp.y}")
    return lines


def shape_lines(layout, top, front_layers):
    lines = []
    for index, label in front_layers:
        for shape in top.shapes(index).each():
            if shape.is_text():
                lines.append(f"text {label} {shape.text.string!r} {shape.text.trans}")
            elif shape.polygon is not None:
                lines.append(f"shape {label} {shape.polygon}")
    return lines


def digest(path, table):
    names = read_layer_table(table)
    layout, top = read_layout(path)
    front_layers = []
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if layer_class(names.get((info.layer, info.datatype))) != "metal":
            front_layers.append((index, f"{info.layer}/{info.datatype}"))

    # Via cells hold only metal and cut layers. They are left out, so that the
    # digest of a metal-only respin equals that of its base.
    front_cells = set()
    for cell in layout.each_cell():
        if any(not layout.begin_shapes(cell.cell_index(), index).at_end() for index, _ in front_layers):
            front_cells.add(cell.cell_index())

    references = sorted(instance_lines(layout, top, front_cells))
    shapes = sorted(shape_lines(layout, top, front_layers))
    content = [f"top {top.name} dbu {layout.dbu:g}"] + references + shapes
    value = hashlib.sha256("\n".join(content).encode()).hexdigest()
    return value, len(references), len(shapes)


def read_digest(path):
    if not os.path.isfile(path):
        return None
    values = [line.strip() for line in open(path) if line.strip() and not line.startswith("#")]
    return values[0] if len(values) == 1 else ""


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("digest", nargs="?", default=DIGEST)
    parser.add_argument("--check", action="store_true")
    parser.add_argument("--layer-table", default=LAYER_TABLE)
    args = parser.parse_args()

    value, references, shapes = digest(args.gds, args.layer_table)
    print(f"{args.gds}: {references} cell references and {shapes} front-end or contact shapes in the top cell")

    if not args.check:
        os.makedirs(os.path.dirname(os.path.abspath(args.digest)), exist_ok=True)
        with open(args.digest, "w") as out:
            out.write(f"# front-end and contact digest of the base, written by flow/base_digest.py\n{value}\n")
        print(f"base digest: wrote {value} to {args.digest}")
        return 0

    recorded = read_digest(args.digest)
    if recorded is None:
        print(f"base digest: FAIL, {args.digest} is missing, {args.gds} gives {value}")
        return 1
    if recorded != value:
        print(f"base digest: FAIL, {args.digest} holds {recorded or '(no single digest)'}, {args.gds} gives {value}")
        return 1
    print(f"base digest: PASS, {args.gds} gives {value} as {args.digest} holds")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (CompareError, RuntimeError, OSError) as error:
        print(f"base digest: FAIL, {error}")
        sys.exit(1)
