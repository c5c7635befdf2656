#!/usr/bin/env python3
import argparse
import math
import os
import re
import sys

# BLAS threads
os.environ.setdefault("OPENBLAS_NUM_THREADS", "4")
os.environ.setdefault("OMP_NUM_THREADS", "4")
import numpy

import layout

GATES = ["nand2", "nor2", "inv", "xor2", "xnor2", "mux2", "a21oi", "o21ai", "and2", "or2", "buf"]
SHARE = 0.03
REACH = 150.0
COARSE_STEP = 10.0
FINE_STEP = 0.5
CHAINS = 8
SPARE_NAME = re.compile(r"spare_(\d+)_(\w+)$")


class SpareFault(Exception):
    pass


# NEAREST SPARE
# The distance to the nearest spare moves by no more than the point moves. It
# is sampled on a coarse grid first, and every square of that grid whose
# sample could still hide the worst point is sampled again finely. The worst
# fine sample plus half a fine diagonal bounds the distance from above.
def nearest(points, sites):
    squared = (points * points).sum(axis=1)[:, None] + (sites * sites).sum(axis=1)[None, :] \
        - 2.0 * points @ sites.T
    return numpy.sqrt(numpy.maximum(squared.min(axis=1), 0.0))


def grid(x0, y0, x1, y1, step):
    xs = numpy.linspace(x0, x1, max(2, math.ceil((x1 - x0) / step) + 1))
    ys = numpy.linspace(y0, y1, max(2, math.ceil((y1 - y0) / step) + 1))
    return numpy.stack(numpy.meshgrid(xs, ys), axis=-1).reshape(-1, 2), (xs[1] - xs[0]) / 2.0, (ys[1] - ys[0]) / 2.0


def worst_distance(core, sites):
    x0, y0, x1, y1 = core
    sites = numpy.array(sites)
    points, half_x, half_y = grid(x0, y0, x1, y1, COARSE_STEP)
    coarse = nearest(points, sites)
    slack = math.hypot(half_x, half_y)
    worst = 0.0
    worst_point = None
    for index in numpy.nonzero(coarse + slack >= coarse.max())[0]:
        x, y = points[index]
        fine, fine_x, fine_y = grid(max(x - half_x, x0), max(y - half_y, y0),
                                    min(x + half_x, x1), min(y + half_y, y1), FINE_STEP)
        distances = nearest(fine, sites) + math.hypot(fine_x, fine_y)
        best = int(distances.argmax())
        if distances[best] > worst:
            worst = float(distances[best])
            worst_point = fine[best]
    return worst, worst_point


# TRACING
def single_input(design, inst):
    inputs = [pin for pin, direction in design.components[inst].master.pins.items() if direction == "INPUT"]
    return inputs[0] if len(inputs) == 1 else None


def clock_source(design, pin_nets, inst):
    # Back from a clock pin through buffers and inverters to a port.
    net = pin_nets.get((inst, "CLK"))
    inversions = 0
    for _ in range(100):
        if net is None:
            raise SpareFault(f"{inst} has an unconnected clock path")
        driver, pin = design.driver(net)
        if driver == "PIN":
            return pin, inversions
        master = design.components[driver].master.name
        source = single_input(design, driver)
        if source is None:
            raise SpareFault(f"the clock of {inst} passes through {driver} ({master})")
        if re.match(r"sg13g2_inv", master):
            inversions += 1
        net = pin_nets.get((driver, source))
    raise SpareFault(f"the clock of {inst} does not reach a port")


def chain_flops(design, pin_nets, chain):
    # Back from scan_out through scan flops, the lockup latch and any buffer.
    flops = []
    net = pin_nets.get(("PIN", f"scan_out[{chain}]"))
    for _ in range(100000):
        if net is None:
            raise SpareFault(f"chain {chain} is open after {len(flops)} flops")
        driver, pin = design.driver(net)
        if driver == "PIN":
            if pin != f"scan_in[{chain}]":
                raise SpareFault(f"chain {chain} starts at the port {pin}")
            return flops
        pins = design.components[driver].master.pins
        if "SCD" in pins:
            flops.append(driver)
            net = pin_nets.get((driver, "SCD"))
        elif "GATE_N" in pins:
            net = pin_nets.get((driver, "D"))
        elif single_input(design, driver):
            net = pin_nets.get((driver, single_input(design, driver)))
        else:
            raise SpareFault(f"chain {chain} passes through {driver} ({design.components[driver].master.name})")
    raise SpareFault(f"chain {chain} does not end")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", default="build/flow/final/srr.def")
    args = parser.parse_args()

    design = layout.load(args.def_path)
    faults = []

    # SPARE CELLS
    roles = {role: [] for role in GATES + ["flop"]}
    clusters = set()
    spare_area = 0.0
    tie_area = 0.0
    cell_area = 0.0
    for name, component in design.components.items():
        master = component.master
        if not master.is_macro and not master.is_filler:
            cell_area += master.area
        match = SPARE_NAME.match(name)
        if not match:
            continue
        cluster, role = match.groups()
        if role in ("tielo", "tiehi"):
            tie_area += master.area
            continue
        role = "flop" if re.fullmatch(r"flop\d+", role) else role
        expected = "sg13g2_sdfrbp_" if role == "flop" else f"sg13g2_{role}_"
        if role not in roles or not master.name.startswith(expected):
            raise SpareFault(f"{name} is a {master.name}, which is no spare of the flow")
        roles[role].append(component)
        clusters.add(cluster)
        spare_area += master.area
    share = spare_area / cell_area
    print(f"spare cells: {sum(len(cells) for cells in roles.values())} in {len(clusters)} clusters, "
          f"{spare_area:.0f} um2, {share:.2%} of {cell_area:.0f} um2 of standard cells "
          f"(their tie cells, {tie_area:.0f} um2, not counted)")
    if share < SHARE:
        faults.append(f"spare area {share:.2%} under {SHARE:.0%}")

    # REACH
    reaches = {}
    for role, cells in roles.items():
        if not cells:
            faults.append(f"no spare {role}")
            continue
        distance, point = worst_distance(design.core, [cell.centre for cell in cells])
        reaches[role] = distance
        print(f"spare {role}: {len(cells)}, every core point within {distance:.1f} um "
              f"(worst near {point[0]:.0f}, {point[1]:.0f})")
        if distance > REACH:
            faults.append(f"spare {role} {distance:.0f} um from a core point")

    # CLOCK AND CHAINS
    pin_nets = design.pin_nets()
    chained = set()
    for chain in range(CHAINS):
        flops = chain_flops(design, pin_nets, chain)
        chained.update(flops)
        print(f"chain {chain}: {len(flops)} flops")
    off_clock = set()
    off_chain = set()
    for flop in roles["flop"]:
        port, inversions = clock_source(design, pin_nets, flop.name)
        if port != "clk" or inversions % 2:
            off_clock.add(flop.name)
            faults.append(f"{flop.name} is clocked from {'inverted ' if inversions % 2 else ''}{port}")
        if flop.name not in chained:
            off_chain.add(flop.name)
            faults.append(f"{flop.name} is on no scan chain")
    flops = len(roles["flop"])
    good_flops = flops - len(off_clock | off_chain)
    print(f"spare flops: {flops - len(off_clock)} clocked by clk, {flops - len(off_chain)} on a chain, of {flops}")

    for fault in faults[:20]:
        print(f"  {fault}")
    verdict = "FAIL" if faults else "PASS"
    reach = max(reaches.values()) if reaches else float("nan")
    print(f"spares: {verdict}, area {share:.2%} of the standard cells (at least {SHARE:.0%}), farthest core point "
          f"{reach:.1f} um from a spare of some type (at most {REACH:.0f}), {good_flops} of {flops} spare flops "
          f"on clk and a chain")
    return 1 if faults else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (layout.LayoutError, SpareFault, OSError) as error:
        print(f"spares: FAIL, {error}")
        sys.exit(2)
