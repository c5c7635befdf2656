#!/usr/bin/env python3
import argparse
import collections
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

LAYER_TABLE = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.tech", "klayout", "tech",
                           "sg13g2.lyp")
METAL_LAYERS = {"Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2",
                "Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"}
CONTACT_LAYERS = {"Cont"}
THREADS = 2


class CompareError(Exception):
    pass


# LAYER TABLE
def read_layer_table(path=LAYER_TABLE):
    if not os.path.isfile(path):
        raise CompareError(f"missing layer table {path}")
    try:
        root = ElementTree.parse(path).getroot()
    except ElementTree.ParseError as error:
        raise CompareError(f"{path}: {error}") from None
    names = {}
    for entry in root.iter("properties"):
        name = entry.findtext("name")
        match = re.match(r"\s*(\d+)/(\d+)", entry.findtext("source") or "")
        if name and match:
            names[(int(match.group(1)), int(match.group(2)))] = name
    if not any(name.split(".")[0] in METAL_LAYERS for name in names.values()) or \
            not any(name.split(".")[0] == "Activ" for name in names.values()):
        raise CompareError(f"{path} names neither metal nor Activ layers")
    return names


def layer_class(name):
    # A layer that the table does not know must match, as front-end layers do.
    base = name.split(".")[0] if name else None
    if base in METAL_LAYERS:
        return "metal"
    if base in CONTACT_LAYERS:
        return "contact"
    return "front-end"


# LAYOUTS
def read_layout(path):
    if not os.path.isfile(path):
        raise CompareError(f"missing {path}")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise CompareError(f"{path}: {error}") from None
    tops = layout.top_cells()
    if len(tops) != 1:
        raise CompareError(f"{path} has {len(tops)} top cells")
    return layout, tops[0]


def used_layers(layout, top):
    layers = {}
    for index in layout.layer_indexes():
        if not top.begin_shapes_rec(index).at_end():
            info = layout.get_info(index)
            layers[(info.layer, info.datatype)] = index
    return layers


def text_digest(layout, top, index):
    # Flat, order-free sum of hashes; the texts are listed only if the sums differ.
    shapes = top.begin_shapes_rec(index)
    shapes.shape_flags = db.Shapes.STexts
    total = count = 0
    while not shapes.at_end():
        text = shapes.shape().text.transformed(shapes.trans())
        total = (total + hash((text.string, text.x, text.y))) & 0xFFFFFFFFFFFFFFFF
        count += 1
        shapes.next()
    return count, total


def text_list(layout, top, index):
    texts = collections.Counter()
    if index is None:
        return texts
    shapes = top.begin_shapes_rec(index)
    shapes.shape_flags = db.Shapes.STexts
    while not shapes.at_end():
        text = shapes.shape().text.transformed(shapes.trans())
        texts[(text.string, text.x, text.y)] += 1
        shapes.next()
    return texts


def text_differences(base, respin, base_index, respin_index):
    digests = [text_digest(layout, top, index) if index is not None else (0, 0)
               for (layout, top), index in ((base, base_index), (respin, respin_index))]
    if digests[0] == digests[1]:
        return 0
    first = text_list(*base, base_index)
    second = text_list(*respin, respin_index)
    return sum(((first - second) + (second - first)).values())


def region(layout, top, index, store):
    if index is None:
        return db.Region()
    return db.Region(top.begin_shapes_rec(index), store)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base")
    parser.add_argument("respin")
    parser.add_argument("--layer-table", default=LAYER_TABLE)
    args = parser.parse_args()
    start = time.time()

    names = read_layer_table(args.layer_table)
    base = read_layout(args.base)
    respin = read_layout(args.respin)
    faults = []

    # TOP CELLS
    (base_layout, base_top), (respin_layout, respin_top) = base, respin
    if base_layout.dbu != respin_layout.dbu:
        raise CompareError(f"database units differ: {base_layout.dbu} and {respin_layout.dbu} um")
    if base_top.name != respin_top.name:
        faults.append(f"top cells differ: {base_top.name} and {respin_top.name}")
    if base_top.bbox() != respin_top.bbox():
        faults.append(f"top bounding boxes differ: {base_top.dbbox()} and {respin_top.dbbox()}")

    # LAYER BY LAYER
    base_layers = used_layers(*base)
    respin_layers = used_layers(*respin)
    store = db.DeepShapeStore()
    store.threads = THREADS
    rows = []
    changed_metal = []
    for key in sorted(set(base_layers) | set(respin_layers)):
        name = names.get(key)
        kind = layer_class(name)
        base_index = base_layers.get(key)
        respin_index = respin_layers.get(key)
        polygons = region(*base, base_index, store) ^ region(*respin, respin_index, store)
        differences = polygons.count()
        texts = text_differences(base, respin, base_index, respin_index)
        label = "%d/%d" % key
        if base_index is None or respin_index is None:
            result = "only in " + ("respin" if base_index is None else "base")
            faults.append(f"{label} {name or ''} is {result}")
        elif not differences and not texts:
            result = "same"
        elif kind == "metal":
            result = "changed"
            changed_metal.append(name)
        else:
            result = "DIFFERS"
            faults.append(f"{label} {name} ({kind}) differs in {differences} polygons and {texts} texts")
        rows.append((label, name or "(not in table)", kind, differences, texts, result))

    print(f"{'layer':<8} {'name':<22} {'class':<10} {'polygons':>9} {'texts':>8}  result")
    for label, name, kind, differences, texts, result in rows:
        print(f"{label:<8} {name:<22} {kind:<10} {differences:>9} {texts:>8}  {result}")
    for fault in faults:
        print(f"  {fault}")
    verdict = "FAIL" if faults else "PASS"
    print(f"layer compare: {verdict}, {len(rows)} layers, {len(changed_metal)} metal or via layers changed"
          f"{' (' + ', '.join(changed_metal) + ')' if changed_metal else ''}, {len(faults)} faults, "
          f"{time.time() - start:.0f} s")
    return 1 if faults else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (CompareError, RuntimeError, OSError) as error:
        print(f"layer compare: FAIL, {error}")
        sys.exit(1)
