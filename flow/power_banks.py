#!/usr/bin/env python3
import argparse
import fnmatch
import math
import os
import re
import sys
from collections import Counter, defaultdict

FLOP_CELL = re.compile(r"sg13g2_(\w*df\w*|dl[lh]\w*)$")
GATE_CELL = re.compile(r"sg13g2_s?lgcp_\d+$")
BUFFER_CELL = re.compile(r"sg13g2_(buf|inv|dlygate)\w*$")
SRAM_CELL = re.compile(r"RM_IHPSG13_\w+$")
PHYSICAL_CELL = re.compile(r"sg13g2_(fill|decap|antenna)\w*$")
FLOP_CLOCK_PINS = ("CLK", "GATE", "GATE_N")

GROUPS = ["flip-flops", "clock tree", "clock gates", "SRAMs", "other logic", "fill and antenna cells"]
OTHER_BANK = "other registers"
POWER_HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]


def fail(message):
    sys.exit(f"power_banks.py: {message}")


def read_lines(path):
    try:
        with open(path, encoding="utf-8") as stream:
            return stream.read().split("\n")
    except OSError as error:
        fail(f"{path}: cannot read the file ({error.strerror})")
    except UnicodeDecodeError as error:
        fail(f"{path}: not UTF-8 text at byte {error.start}")


def check_complete(path, lines):
    if lines[-1] != "":
        fail(f"{path}:{len(lines)}: the last line has no line end, so the file may be truncated")


def bare(name):
    return name.strip().lstrip("\\")


# NETLIST
NET = r"\\\S+\s|[A-Za-z_][\w$]*(?:\[\d+\])?|\d+'[bhd][0-9a-fA-FxzXZ]+"
MODULE = re.compile(r"\s*module\s+(\S+)\s*\(.*\)\s*;\s*", re.S)
DECLARATION = re.compile(r"\s*(input|output|inout|wire)\s+(?:\[(\d+):(\d+)\]\s*)?(.*?)\s*;\s*", re.S)
ASSIGN = re.compile(rf"\s*assign\s+({NET})\s*=\s*({NET})\s*;\s*", re.S)
INSTANCE = re.compile(r"\s*([A-Za-z_]\w*)\s+(\\\S+\s|[A-Za-z_][\w$]*)\s*\((.*)\)\s*;\s*", re.S)
PIN = re.compile(rf"\.(\w+)\s*\(\s*({NET}|\{{[^}}]*\}})?\s*\)")


def read_netlist(path):
    lines = read_lines(path)
    cells = {}
    pins = {}
    line_of = {}
    aliases = defaultdict(list)
    inputs = set()
    modules = 0
    ended = False
    statement = []
    start = 0
    for number, line in enumerate(lines, 1):
        if not statement:
            if not line.strip():
                continue
            if ended:
                fail(f"{path}:{number}: text after endmodule")
            if line.strip() == "endmodule":
                ended = True
                continue
            start = number
        statement.append(line)
        if not line.rstrip().endswith(";"):
            continue
        text = "\n".join(statement)
        statement = []

        if match := MODULE.fullmatch(text):
            modules += 1
            if modules > 1:
                fail(f"{path}:{start}: second module {match.group(1)}, the netlist must be flat")
        elif match := DECLARATION.fullmatch(text):
            if match.group(1) == "input":
                for name in match.group(4).split(","):
                    if match.group(2) is None:
                        inputs.add(bare(name))
                    else:
                        low, high = sorted((int(match.group(2)), int(match.group(3))))
                        inputs.update(f"{bare(name)}[{bit}]" for bit in range(low, high + 1))
        elif match := ASSIGN.fullmatch(text):
            aliases[bare(match.group(2))].append(bare(match.group(1)))
        elif match := INSTANCE.fullmatch(text):
            cell, name, body = match.group(1), bare(match.group(2)), match.group(3)
            if re.sub(PIN, "", body).strip(" \n,"):
                fail(f"{path}:{start}: pins of instance {name} not understood")
            if name in cells:
                fail(f"{path}:{start}: instance {name} appears twice")
            cells[name] = cell
            pins[name] = {pin: bare(net) for pin, net in PIN.findall(body) if net and not net.startswith("{")}
            line_of[name] = start
        else:
            fail(f"{path}:{start}: statement not understood")

    if statement:
        fail(f"{path}:{start}: the file ends inside a statement")
    if not ended:
        fail(f"{path}: no endmodule, so the file may be truncated")
    if not cells:
        fail(f"{path}: no instances read")
    return cells, pins, line_of, aliases, inputs


# POWER REPORT
def read_power(path):
    lines = read_lines(path)
    check_complete(path, lines)
    if lines[0].split("\t") != POWER_HEADER:
        fail(f"{path}:1: the header is not {' '.join(POWER_HEADER)}")
    power = {}
    for number, line in enumerate(lines[1:-1], 2):
        fields = line.split("\t")
        if len(fields) != len(POWER_HEADER):
            fail(f"{path}:{number}: {len(fields)} fields where {len(POWER_HEADER)} are expected")
        try:
            values = [float(field) for field in fields[2:]]
        except ValueError:
            fail(f"{path}:{number}: a power value is not a number")
        if not all(math.isfinite(value) for value in values):
            fail(f"{path}:{number}: a power value is not finite")
        if fields[0] in power:
            fail(f"{path}:{number}: instance {fields[0]} appears twice")
        power[fields[0]] = (fields[1], values[3] * 1000.0, number)
    if not power:
        fail(f"{path}: no instances read")
    return power


# ACTIVITY
# The file ends in a Tcl loop that applies the activities. That loop is
# accepted as it stands, and a file without it is taken as truncated.
ACTIVITY = re.compile(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}')


def read_activity(path):
    lines = read_lines(path)
    check_complete(path, lines)
    activity = {}
    depth = None
    for number, line in enumerate(lines[:-1], 1):
        if depth == 0:
            fail(f"{path}:{number}: text after the closing loop")
        if depth is None and line.startswith("foreach "):
            depth = 0
        if depth is not None:
            depth += line.count("{") - line.count("}")
            if depth < 0:
                fail(f"{path}:{number}: unbalanced braces")
            continue
        match = ACTIVITY.fullmatch(line)
        if not match:
            fail(f"{path}:{number}: line not understood")
        name = re.sub(r"\\(.)", r"\1", match.group(1))
        try:
            rate, high = float(match.group(2)), float(match.group(3))
        except ValueError:
            fail(f"{path}:{number}: activity of {name} is not a number")
        if not (math.isfinite(rate) and rate >= 0 and 0 <= high <= 1):
            fail(f"{path}:{number}: activity of {name} is out of range")
        if name in activity:
            fail(f"{path}:{number}: activity of {name} is set twice")
        activity[name] = rate
    if depth != 0:
        fail(f"{path}: the closing loop is missing or incomplete, so the file may be truncated")
    return activity


# BANK LIST
# Instance names carry bus indices, so brackets in a pattern are literal and
# only * and ? are wildcards. Each bracket is wrapped in a set ([[] and []])
# before the pattern goes to fnmatch.
def literal_brackets(pattern):
    return re.sub(r"[\[\]]", lambda match: f"[{match.group()}]", pattern)


def read_banks(path):
    lines = read_lines(path)
    if lines[0].split("\t") != ["bank", "patterns"]:
        fail(f"{path}:1: the header is not bank patterns")
    banks = []
    for number, line in enumerate(lines[1:], 2):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")
        if len(fields) != 2 or not fields[0].strip() or not fields[1].split():
            fail(f"{path}:{number}: expected a bank name and its patterns, tab separated")
        name = fields[0].strip()
        if name == OTHER_BANK or any(name == bank["name"] for bank in banks):
            fail(f"{path}:{number}: bank name {name} is taken")
        patterns = [(pattern, re.compile(fnmatch.translate(literal_brackets(pattern)))) for pattern in fields[1].split()]
        banks.append({"name": name, "patterns": patterns, "line": number})
    if not banks:
        fail(f"{path}: no banks read")
    return banks


# CLOCK TRACE
# Buffers, inverters and delay cells pass the clock on from pin A, clock gates
# from CLK to GCLK. Flop, latch and SRAM clock pins end a path.
def trace_clocks(cells, pins, aliases, roots):
    loads = defaultdict(list)
    for name, cell in cells.items():
        if BUFFER_CELL.match(cell):
            entries = ["A"]
        elif GATE_CELL.match(cell):
            entries = ["CLK"]
        elif FLOP_CELL.match(cell):
            entries = [pin for pin in FLOP_CLOCK_PINS if pin in pins[name]]
        elif SRAM_CELL.match(cell):
            entries = [pin for pin in pins[name] if pin.endswith("CLK")]
        else:
            continue
        for pin in entries:
            if pin in pins[name]:
                loads[pins[name][pin]].append((name, pin))

    reached = {}
    for root in roots:
        stack = [(root, None)]
        while stack:
            net, source = stack.pop()
            stack.extend((alias, source) for alias in aliases.get(net, []))
            for load, pin in loads.get(net, []):
                if (load, pin) in reached:
                    fail(f"pin {pin} of {load} is reached on two clock paths")
                reached[(load, pin)] = (source, root)
                cell = cells[load]
                output = None
                if BUFFER_CELL.match(cell):
                    output = pins[load].get("X") or pins[load].get("Y")
                elif GATE_CELL.match(cell):
                    output = pins[load].get("GCLK")
                if output:
                    stack.append((output, load))

    # SRAMs have a clock pin per port, every other cell here has one clock input.
    parent = {load: source for (load, _), (source, _) in reached.items() if not SRAM_CELL.match(cells[load])}
    root_of = {load: root for (load, _), (_, root) in reached.items() if not SRAM_CELL.match(cells[load])}
    tree = set()
    for (load, _), (source, _) in reached.items():
        if BUFFER_CELL.match(cells[load]):
            continue
        step = source
        while step is not None and step not in tree:
            if BUFFER_CELL.match(cells[step]):
                tree.add(step)
            step = parent[step]
    return parent, root_of, tree


def gates_above(name, parent, cells):
    gates = []
    step = parent[name]
    while step is not None:
        if GATE_CELL.match(cells[step]):
            gates.append(step)
        step = parent[step]
    return " > ".join(reversed(gates)) or "ungated"


# FORMATTING
def percent(value):
    if value <= 0:
        return "0"
    return f"{value:.{max(1, 2 - math.floor(math.log10(value)))}f}"


def collapse_indices(names):
    skeletons = defaultdict(list)
    for name in names:
        skeletons[re.sub(r"\[\d+\]", "[]", name)].append(name)
    parts = []
    for skeleton, group in sorted(skeletons.items()):
        indices = [[int(index) for index in re.findall(r"\[(\d+)\]", name)] for name in group]
        varying = [position for position in range(len(indices[0])) if len({index[position] for index in indices}) > 1]
        if len(varying) > 1:
            parts.extend((name, 1) for name in sorted(group))
            continue
        values = [str(index) for index in indices[0]]
        if varying:
            numbers = sorted(index[varying[0]] for index in indices)
            if numbers == list(range(numbers[0], numbers[-1] + 1)):
                values[varying[0]] = f"{numbers[0]}..{numbers[-1]}"
            else:
                values[varying[0]] = ",".join(map(str, numbers))
        pieces = skeleton.split("[]")
        parts.append((pieces[0] + "".join(f"[{value}]{piece}" for value, piece in zip(values, pieces[1:])), len(group)))
    return parts


def simple_table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    border = "  ".join("=" * width for width in widths)
    lines = [border, "  ".join(str(text).ljust(width) for text, width in zip(header, widths)).rstrip(), border]
    lines += ["  ".join(str(text).ljust(width) for text, width in zip(row, widths)).rstrip() for row in rows]
    return lines + [border]


def code(text):
    return f"``{text}``"


def main():
    parser = argparse.ArgumentParser(description="Power of the register banks and power groups from a sign-off power run.")
    parser.add_argument("--netlist", required=True, help="final gate netlist (flat Verilog)")
    parser.add_argument("--instances", required=True, help="power per instance (instances.tsv)")
    parser.add_argument("--activity", required=True, help="activity file that the power run read")
    parser.add_argument("--banks", required=True, help="bank list (flow/power_banks.tsv)")
    parser.add_argument("--clocks", nargs="+", default=["clk", "host_clk"], help="root clock ports")
    parser.add_argument("--figure", type=float, help="total power of the sign-off report in mW")
    parser.add_argument("--out", required=True, help="table in reStructuredText, with a TSV of the same name beside it")
    args = parser.parse_args()

    table_tsv = os.path.splitext(args.out)[0] + ".tsv"
    if table_tsv == args.out:
        fail("--out must not end in .tsv, the TSV is written beside it")

    cells, pins, line_of, aliases, inputs = read_netlist(args.netlist)
    power = read_power(args.instances)
    activity = read_activity(args.activity)
    banks = read_banks(args.banks)

    # REPORT AGAINST NETLIST
    for name, (cell, _, number) in power.items():
        if name not in cells:
            fail(f"{args.instances}:{number}: instance {name} is not in {args.netlist}")
        if cell != cells[name]:
            fail(f"{args.instances}:{number}: instance {name} is a {cell} here and a {cells[name]} in {args.netlist}")
    for name in cells:
        if name not in power:
            fail(f"{args.netlist}:{line_of[name]}: instance {name} has no line in {args.instances}")

    # ROOT CLOCKS
    edges = {}
    for root in args.clocks:
        if root not in inputs:
            fail(f"{args.netlist}: clock {root} is not an input port")
        if not activity.get(root):
            fail(f"{args.activity}: no activity for clock {root}")
        edges[root] = activity[root] / 2

    parent, root_of, tree = trace_clocks(cells, pins, aliases, args.clocks)

    # FLOPS
    # Activities are keyed by pin (instance.PIN) and port, and every pin of a
    # net carries the net's activity. The net name is tried after the pin.
    flops = {}
    for name, cell in cells.items():
        if not FLOP_CELL.match(cell):
            continue
        clock_pin = next((pin for pin in FLOP_CLOCK_PINS if pin in pins[name]), None)
        if clock_pin is None or "Q" not in pins[name]:
            fail(f"{args.netlist}:{line_of[name]}: flop {name} has no connected clock pin or Q")
        if name not in root_of:
            fail(f"{args.netlist}:{line_of[name]}: the clock of flop {name} (net {pins[name][clock_pin]}) is not reached from {' '.join(args.clocks)}")
        rates = []
        for pin in (clock_pin, "Q"):
            rate = activity.get(f"{name}.{pin}", activity.get(pins[name][pin]))
            if rate is None:
                fail(f"{args.activity}: no activity for flop {name} pin {pin} (net {pins[name][pin]})")
            rates.append(rate)
        root = root_of[name]
        flops[name] = {
            "clock": rates[0] / 2 / edges[root],
            "change": rates[1] / edges[root],
            "power": power[name][1],
            "gates": gates_above(name, parent, cells),
        }

    # GROUPS
    group_count = Counter()
    group_power = Counter()
    for name, (cell, milliwatts, _) in power.items():
        if name in flops:
            group = "flip-flops"
        elif name in tree:
            group = "clock tree"
        elif GATE_CELL.match(cell):
            group = "clock gates"
        elif SRAM_CELL.match(cell):
            group = "SRAMs"
        elif PHYSICAL_CELL.match(cell):
            group = "fill and antenna cells"
        else:
            group = "other logic"
        group_count[group] += 1
        group_power[group] += milliwatts
    total = sum(group_power.values())
    if total <= 0:
        fail(f"{args.instances}: the total power is {total} mW")

    # BANKS
    members = defaultdict(list)
    hits = Counter()
    for name in sorted(flops):
        matched = []
        for bank in banks:
            for pattern, regex in bank["patterns"]:
                if regex.match(name):
                    hits[(bank["name"], pattern)] += 1
                    if bank["name"] not in [found["name"] for found in matched]:
                        matched.append(bank)
        if len(matched) > 1:
            fail(f"{args.banks}:{matched[1]['line']}: flop {name} is in bank {matched[0]['name']} (line {matched[0]['line']}) and in bank {matched[1]['name']}")
        members[matched[0]["name"] if matched else OTHER_BANK].append(name)
    for bank in banks:
        for pattern, _ in bank["patterns"]:
            if not hits[(bank["name"], pattern)]:
                fail(f"{args.banks}:{bank['line']}: pattern {pattern} of bank {bank['name']} matches no flop")

    bank_rows = []
    for bank in [bank["name"] for bank in banks] + [OTHER_BANK]:
        names = members[bank]
        if not names:
            continue
        roots = {root_of[name] for name in names}
        bank_rows.append({
            "bank": bank,
            "flops": len(names),
            "clocks": [root for root in args.clocks if root in roots],
            "clock": 100 * sum(flops[name]["clock"] for name in names) / len(names),
            "change": 100 * sum(flops[name]["change"] for name in names) / len(names),
            "power": sum(flops[name]["power"] for name in names),
            "blocks": {name.split(".")[0] if "." in name else "top" for name in names},
            "gates": Counter(flops[name]["gates"] for name in names),
        })

    # OUTPUT
    group_rows = [[group, group_count[group], f"{group_power[group]:.3f}", percent(100 * group_power[group] / total)] for group in GROUPS]
    group_rows.append(["total", sum(group_count.values()), f"{total:.3f}", percent(100)])
    if args.figure is not None:
        group_rows.append(["sign-off figure", "", f"{args.figure:.3f}", percent(100 * args.figure / total)])
    text = simple_table(["Group", "Cells", "Power (mW)", "Share (%)"], group_rows)

    header = ["Bank", "Flops", "Clock", "Clock edges seen (%)", "Q changes per edge (%)", "Power (mW)", "Blocks", "Clock gates (flops behind)"]
    rows = []
    for row in bank_rows:
        by_count = defaultdict(list)
        for gate, count in row["gates"].items():
            by_count[count].append(gate)
        gates = []
        for count, names in sorted(by_count.items(), key=lambda item: sorted(item[1])):
            for gate, size in collapse_indices(names):
                label = gate if gate == "ungated" else code(gate)
                gates.append(f"{label} ({count} each)" if size > 1 else f"{label} ({count})")
        blocks = " ".join(code(block) for block, _ in collapse_indices(row["blocks"]))
        rows.append([row["bank"], row["flops"], " ".join(row["clocks"]), percent(row["clock"]), percent(row["change"]), f"{row['power']:.3f}", blocks, ", ".join(gates)])
    rows.append(["total", len(flops), "", "", "", f"{sum(row['power'] for row in bank_rows):.3f}", "", ""])
    text += [""] + simple_table(header, rows)

    tsv = ["section\tname\tcount\tpower_mw\tclocks\tclock_share\tchange_share\tblocks\tclock_gates"]
    for group in GROUPS:
        tsv.append(f"group\t{group}\t{group_count[group]}\t{group_power[group]:.6f}\t\t\t\t\t")
    for row in bank_rows:
        gates = ", ".join(f"{gate}:{count}" for gate, count in sorted(row["gates"].items()))
        blocks = " ".join(sorted(row["blocks"]))
        tsv.append(f"bank\t{row['bank']}\t{row['flops']}\t{row['power']:.6f}\t{' '.join(row['clocks'])}\t{row['clock'] / 100:.6g}\t{row['change'] / 100:.6g}\t{blocks}\t{gates}")

    try:
        with open(args.out, "w") as stream:
            stream.write("\n".join(text) + "\n")
        with open(table_tsv, "w") as stream:
            stream.write("\n".join(tsv) + "\n")
    except OSError as error:
        fail(f"cannot write {error.filename} ({error.strerror})")
    print("\n".join(text))


if __name__ == "__main__":
    main()
