#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict

# Routing direction, track pitch in um and the share that global routing keeps
# back, as flow/global_route.tcl sets them.
LAYERS = {
    "Metal2": ("vertical", 0.48, 0.65),
    "Metal3": ("horizontal", 0.42, 0.30),
    "Metal4": ("vertical", 0.48, 0.15),
    "Metal5": ("horizontal", 0.42, 0.15),
}
GCELL = 7.2


class RoomFault(Exception):
    pass


# PLACES
# Cells of an area by name pattern, from the DEF's components.
def read_places(def_file):
    places = {}
    units = None
    component = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    with open(def_file) as stream:
        inside = False
        for line in stream:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = component.match(line)
                if match:
                    name = match.group(1).replace("\\", "")
                    places[name] = (int(match.group(3)) / units, int(match.group(4)) / units)
    if not places or units is None:
        raise RoomFault(f"{def_file}: no components read")
    return places


# The cells on the net of one macro pin, from the DEF's nets.
def pin_neighbours(def_file, instance, pin):
    wanted = f"( {instance} {pin} )"
    with open(def_file) as stream:
        inside = False
        text = ""
        for line in stream:
            if line.startswith("NETS"):
                inside = True
            elif inside and line.lstrip().startswith("- "):
                text = line
            elif inside:
                text += line
            if inside and wanted in text and ";" in line:
                names = re.findall(r"\(\s*(\S+)\s+\S+\s*\)", text)
                return [name.replace("\\", "") for name in names if name.replace("\\", "") != instance.replace("\\", "")]
    raise RoomFault(f"no net on {instance} {pin}")


def area_of(places, patterns, margin):
    points = [place for name, place in places.items() if any(re.fullmatch(p, name) for p in patterns)]
    if not points:
        raise RoomFault(f"no cell matches {patterns}")
    xs = [x for x, _ in points]
    ys = [y for _, y in points]
    return (min(xs) - margin, min(ys) - margin, max(xs) + margin, max(ys) + margin), len(points)


# WIRES
# Wire length of the detailed route on each layer, by segment, from the DEF's
# regular nets. Supply stripes are left out.
SEGMENT = re.compile(r"(?:ROUTED|NEW)\s+(Metal\d)\s+(?:TAPER\s+)?\(\s*(\S+)\s+(\S+)[^)]*\)\s*\(\s*(\S+)\s+(\S+)[^)]*\)")


def read_wires(def_file):
    wires = defaultdict(list)
    units = None
    with open(def_file) as stream:
        inside = False
        for line in stream:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("NETS"):
                inside = True
            elif line.startswith("END NETS"):
                break
            elif inside:
                match = SEGMENT.search(line)
                if match and match.group(1) in LAYERS:
                    x0, y0 = int(match.group(2)), int(match.group(3))
                    x1 = x0 if match.group(4) == "*" else int(match.group(4))
                    y1 = y0 if match.group(5) == "*" else int(match.group(5))
                    wires[match.group(1)].append((x0 / units, y0 / units, x1 / units, y1 / units))
    if not wires:
        raise RoomFault(f"{def_file}: no routed wires read")
    return wires


def clipped_length(segment, box):
    x0, y0, x1, y1 = segment
    bx0, by0, bx1, by1 = box
    if x0 == x1:
        if not bx0 <= x0 <= bx1:
            return 0.0
        return max(0.0, min(max(y0, y1), by1) - max(min(y0, y1), by0))
    if not by0 <= y0 <= by1:
        return 0.0
    return max(0.0, min(max(x0, x1), bx1) - max(min(x0, x1), bx0))


def report(name, box, count, wires):
    x0, y0, x1, y1 = box
    width = x1 - x0
    height = y1 - y0
    print(f"{name}: {count} cells in {width:.0f} x {height:.0f} um at ({x0:.0f}, {y0:.0f})")
    print(f"  {'layer':8} {'direction':10} {'tracks':>7} {'kept back':>9} {'used':>7} {'free':>7}")
    for layer, (direction, pitch, reserve) in LAYERS.items():
        span, length = (width, height) if direction == "vertical" else (height, width)
        tracks = span / pitch
        used = sum(clipped_length(segment, box) for segment in wires[layer]) / length
        print(f"  {layer:8} {direction:10} {tracks:7.0f} {tracks * reserve:9.0f} {used:7.1f} {tracks - used:7.1f}")


# SPARE REACH
# Distance from an area's centre to the nearest regular spare clusters, each
# taken at its spare flop.
def spare_reach(name, box, places, reach=150.0):
    centre_x = (box[0] + box[2]) / 2
    centre_y = (box[1] + box[3]) / 2
    clusters = [place for cell, place in places.items() if re.fullmatch(r"spare_\d+_flop0", cell)]
    if not clusters:
        raise RoomFault("no regular spare cluster found")
    distances = sorted(abs(x - centre_x) + abs(y - centre_y) for x, y in clusters)
    within = sum(1 for distance in distances if distance <= reach)
    print(f"  spares near the {name}: nearest cluster {distances[0]:.0f} um, "
          f"{within} clusters within {reach:.0f} um of ({centre_x:.0f}, {centre_y:.0f})")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--stepping", choices=["base", "compact", "fast", "lp", "merged"], default="base",
                        help="the steppings and the speed grade have no update-stage cluster "
                             "and no flag flop spare")
    arguments = parser.parse_args()
    try:
        places = read_places(arguments.def_file)
        usage = read_wires(arguments.def_file)
        update_cells = [r"u_solver\.stage12_delta.*", r"u_solver\.report_time.*",
                        r"u_solver\.response_time.*", r"u_solver\.response_flags.*"]
        if arguments.stepping == "base":
            update_cells.append(r"spare_update_.*")
        update, count = area_of(places, update_cells, 10.0)
        report("solver update stage", update, count, usage)
        spare_reach("update stage", update, places)
        if arguments.stepping == "base":
            flop, count = area_of(places, [r"spare_update_flop\d+", r"spare_update_buf_4_\d+"], 30.0)
            report("flag flop and its driver", flop, count, usage)
        # The derivative writes report bit 63 from its holding register into the one report RAM.
        ram = r"u_report_queue.u_ram.u_sram" if arguments.stepping == "merged" else r"u_report_queue.u_ram_high.u_sram"
        neighbours = pin_neighbours(arguments.def_file, ram, "A_DIN[31]")
        pin_area, count = area_of(places, [re.escape(name) for name in neighbours], 30.0)
        report("queue pin of report bit 63", pin_area, count, usage)
        spare_reach("report write", pin_area, places)
    except (OSError, RoomFault, ValueError) as fault:
        print(f"eco room: {fault}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
