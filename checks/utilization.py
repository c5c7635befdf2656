#!/usr/bin/env python3
import argparse
import math
import sys

import layout

TARGET = 0.52
LOW, HIGH = 0.50, 0.54
ASPECT = 1.6
ASPECT_TOLERANCE = 0.01


def outline_at(area, utilization, design, aspect):
    # The core is sized as the floorplan sizes it, at the outline's ratio with
    # its height in whole rows and its width in whole sites. The margins are the
    # present ones.
    row_height = design.masters["CoreSite"].height
    site_width = design.masters["CoreSite"].width
    rows = round(math.sqrt(area / utilization / aspect) / row_height)
    core_height = rows * row_height
    core_width = round(core_height * aspect / site_width) * site_width
    margin_x = (design.die[2] - design.die[0]) - (design.core[2] - design.core[0])
    margin_y = (design.die[3] - design.die[1]) - (design.core[3] - design.core[1])
    return core_width + margin_x, core_height + margin_y, area / (core_width * core_height)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", default="build/flow/final/srr.def")
    parser.add_argument("--aspect", type=float, default=ASPECT, help="die width over height")
    args = parser.parse_args()
    aspect = args.aspect

    design = layout.load(args.def_path)

    # AREAS
    cells = macros = fillers = 0
    cell_area = macro_area = 0.0
    for component in design.components.values():
        master = component.master
        if master.is_macro:
            macros += 1
            macro_area += master.area
        elif master.is_filler:
            fillers += 1
        else:
            cells += 1
            cell_area += master.area
    if not cells or not macros:
        raise layout.LayoutError(f"{cells} cells and {macros} macros counted")

    x0, y0, x1, y1 = design.core
    core_area = (x1 - x0) * (y1 - y0)
    die_width = design.die[2] - design.die[0]
    die_height = design.die[3] - design.die[1]
    utilization = (cell_area + macro_area) / core_area
    ratio = die_width / die_height
    ratio_error = ratio / aspect - 1.0

    print(f"standard cells {cells}, {cell_area:.0f} um2 ({fillers} fill, decap and tap cells left out)")
    print(f"macros {macros}, {macro_area:.0f} um2")
    print(f"core {x1 - x0:.2f} x {y1 - y0:.2f} um, {core_area:.0f} um2, ratio {(x1 - x0) / (y1 - y0):.3f}")
    print(f"die {die_width:.2f} x {die_height:.2f} um, {die_width * die_height:.0f} um2, ratio {ratio:.3f}")

    width, height, reached = outline_at(cell_area + macro_area, TARGET, design, aspect)
    print(f"at {TARGET:.0%} the die would be {width:.2f} x {height:.2f} um, {width * height:.0f} um2 "
          f"({reached:.2%} after rounding to rows and sites)")

    # VERDICT
    faults = []
    if not LOW <= utilization <= HIGH:
        faults.append(f"utilization outside {LOW:.0%} to {HIGH:.0%}")
    if abs(ratio_error) > ASPECT_TOLERANCE:
        faults.append(f"die ratio more than {ASPECT_TOLERANCE:.0%} from {aspect:g}:1")
    verdict = "FAIL" if faults else "PASS"
    print(f"utilization: {verdict}, {utilization:.2%} of the core (target {TARGET:.0%}, {LOW:.0%} to {HIGH:.0%}), "
          f"die {ratio:.3f}:1 ({ratio_error:+.2%} from {aspect:g}:1)" + "".join(f"; {fault}" for fault in faults))
    return 1 if faults else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (layout.LayoutError, OSError) as error:
        print(f"utilization: FAIL, {error}")
        sys.exit(2)
