#!/usr/bin/env python3

import collections
import re
import sys

from unit_table import unit_modules

OUTPUT_PINS = {"Y", "X", "Q", "Q_N", "GCLK", "L_HI", "L_LO", "A_DOUT", "B_DOUT"}
REGISTERS = ("sg13g2_dfrbp", "sg13g2_sdf")
ENDS = REGISTERS + ("sg13g2_slgcp", "sg13g2_lgcp", "RM_")

CELL_LINE = re.compile(r"^\s*((?:sg13g2|RM)_\w+)\s+(\\\S+|[\w$]+)\s*\($")
PIN = re.compile(r"\.(\w+)\((.*)\)\s*,?\s*$")


def cell_areas(cells_file):
    areas = {}
    for line in open(cells_file):
        parts = line.split()
        if len(parts) == 3 and parts[2].startswith(("sg13g2_", "RM_")):
            areas[parts[2]] = float(parts[1]) / int(parts[0])
    return areas


def nets_of(text):
    text = text.strip()
    if text.startswith("{"):
        text = text[1:-1]
    return [item.strip() for item in re.findall(r"\\\S+\s|[\w$\[\]'.]+", text)]


def module_cells(netlist, module):
    cells = []
    current = None
    inside = False
    for line in open(netlist):
        if line.startswith("module "):
            inside = line[7:].split("(")[0].strip() == module
            continue
        if not inside:
            continue
        if line.startswith("endmodule"):
            break
        match = CELL_LINE.match(line)
        if match:
            current = {"type": match.group(1), "name": match.group(2).lstrip("\\"), "in": [], "out": []}
            cells.append(current)
        elif current and line.strip() == ");":
            current = None
        elif current:
            pin = PIN.search(line)
            if pin:
                current["out" if pin.group(1) in OUTPUT_PINS else "in"].extend(nets_of(pin.group(2)))
    return cells


def group_of(name):
    """Register group of an instance: its name without the cell suffix and last index."""
    return re.sub(r"\[\d+\]$", "", re.sub(r"\$_\w+$", "", name))


def reverse_order(cells, readers, is_end):
    """Cells with every reader before the cell itself."""
    order = []
    seen = [False] * len(cells)
    for start in range(len(cells)):
        if seen[start]:
            continue
        seen[start] = True
        stack = [(start, None)]
        while stack:
            index, children = stack[-1]
            if children is None:
                successors = []
                if not is_end[index]:
                    for net in cells[index]["out"]:
                        successors.extend(readers.get(net, []))
                children = iter(successors)
                stack[-1] = (index, children)
            for child in children:
                if not seen[child]:
                    seen[child] = True
                    stack.append((child, None))
                    break
            else:
                stack.pop()
                order.append(index)
    return order


def main():
    folder, unit = sys.argv[1], sys.argv[2]
    module = unit_modules(f"{folder}/srr.v")[unit]
    areas = cell_areas(f"{folder}/cells.txt")
    cells = module_cells(f"{folder}/srr.v", module)

    readers = collections.defaultdict(list)
    for index, cell in enumerate(cells):
        for net in cell["in"]:
            readers[net].append(index)
    is_end = [cell["type"].startswith(ENDS) for cell in cells]

    # GROUPS REACHED BY EACH GATE
    reach = [frozenset()] * len(cells)
    for index in reverse_order(cells, readers, is_end):
        owners = set()
        for net in cells[index]["out"]:
            sinks = readers.get(net, [])
            if not sinks and not net.startswith("_"):
                owners.add("port:" + re.sub(r"\[\d+\]$", "", net))
            for sink in sinks:
                if is_end[sink]:
                    owners.add(group_of(cells[sink]["name"]))
                else:
                    owners |= reach[sink]
        reach[index] = frozenset(owners)

    # COUNTS
    counts = collections.Counter()
    macros = collections.Counter()
    area = collections.Counter()
    flops = collections.Counter()
    flop_area = collections.Counter()
    for index, cell in enumerate(cells):
        if is_end[index]:
            key = group_of(cell["name"])
        elif len(reach[index]) == 1:
            key = next(iter(reach[index]))
        else:
            key = "{" + " ".join(sorted(reach[index])) + "}" if reach[index] else "(unread)"
        counts[key] += 1
        if cell["type"].startswith("RM_"):
            macros[key] += 1
        else:
            area[key] += areas[cell["type"]]
        if cell["type"].startswith(REGISTERS):
            flops[key] += 1
            flop_area[key] += areas[cell["type"]]

    print("group\tcells\tmacros\tarea\tflops\tflop_area")
    for key in sorted(counts, key=lambda key: (-area[key], key)):
        print(f"{key}\t{counts[key]}\t{macros[key]}\t{area[key]:.3f}\t{flops[key]}\t{flop_area[key]:.3f}")


if __name__ == "__main__":
    main()
