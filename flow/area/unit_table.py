#!/usr/bin/env python3

import re
import sys

UNIT_ORDER = ["u_solver", "u_engine[0]", "u_engine[1]", "u_engine[2]", "u_input", "u_report_queue", "top"]
COLUMNS = ["cells", "macros", "area", "flops", "flop_area"]


def cell_report(path):
    """Counts of each module section of the synthesis cell report."""
    modules = {}
    row = None
    for line in open(path):
        if line.startswith("=== "):
            row = modules.setdefault(line.split()[1], dict.fromkeys(COLUMNS, 0))
            continue
        parts = line.split()
        if row is None or len(parts) != 3 or not parts[2].startswith(("sg13g2_", "RM_")):
            continue
        count, area, cell = int(parts[0]), float(parts[1]), parts[2]
        row["cells"] += count
        if cell.startswith("RM_"):
            row["macros"] += count
        else:
            row["area"] += area
        if cell.startswith("sg13g2_dfrbp"):
            row["flops"] += count
            row["flop_area"] += area
    return modules


def unit_modules(netlist, top="srr"):
    """Module of each unit instance in the top level."""
    found = {}
    inside = False
    for line in open(netlist):
        if line.startswith("module "):
            inside = line[7:].split("(")[0].strip() == top
            continue
        if inside and line.startswith("endmodule"):
            break
        instance = re.match(r"^\s+(srr_\w+(?:\$\d+)?)\s+\\?(\S+)\s*\($", line)
        if inside and instance:
            found[instance.group(2).removesuffix(".u_unit")] = instance.group(1)
    return found


def units(folder):
    """Unit rows of a kept-unit synthesis, checked against the design total."""
    modules = cell_report(f"{folder}/cells.txt")
    rows = {unit: modules[module] for unit, module in unit_modules(f"{folder}/srr.v").items()}
    rows["top"] = modules["srr"]
    whole = modules.pop("design")
    for column in ("cells", "macros", "flops"):
        total = sum(row[column] for row in rows.values())
        if total != whole[column]:
            sys.exit(f"{folder}: the units hold {total} {column}, the design {whole[column]}")
    return {unit: rows[unit] for unit in sorted(rows, key=UNIT_ORDER.index)}


def main():
    rows = units(sys.argv[1])
    print("unit\t" + "\t".join(COLUMNS))
    total = dict.fromkeys(COLUMNS, 0)
    for unit, row in rows.items():
        print(unit + "".join(f"\t{row[column]:.0f}" for column in COLUMNS))
        for column in COLUMNS:
            total[column] += row[column]
    print("total" + "".join(f"\t{total[column]:.0f}" for column in COLUMNS))


if __name__ == "__main__":
    main()
