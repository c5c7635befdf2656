#!/usr/bin/env python3
"""Gathers the endpoints that flow/report_groups.tcl lists into groups.

An endpoint's group is its register's name with bit indices, the pin and
numbered copies taken off (u_solver.stage5_amplitude_low[3]/D gives
u_solver.stage5_amplitude_low); an output port is its own group under its bus
name. For each group the table gives the endpoint count, the worst slack and
the start group of the worst path, worst first. A missing or empty header, or
a line that does not parse, stops it with an error.

With --plan the endpoints are gathered instead into the groups of the speed
grade's timing plan, each with its worst slack and its counts of failing
endpoints and of endpoints under the bar. A group with no endpoint under the
bar shows its slack as above the bar.
"""
import argparse
import re
import sys


def group_name(name):
    name = name.split("/")[0]
    name = re.sub(r"\\?\[\d+\\?\]", "", name)
    name = re.sub(r"_\d+$", "", name)
    name = name.replace("\\", "")
    return name


# Endpoint and start patterns of the timing plan's groups, first match wins.
PLAN_GROUPS = [
    ("stage 1 from the grant select", r"^u_solver\.stage1_", r"^u_solver\.grant"),
    ("stage 1 from the sums and others", r"^u_solver\.stage1_", r""),
    ("stage 2, shared even use", r"^u_solver\.stage2_", r""),
    ("stage 3, shared odd use", r"^u_solver\.stage3_", r""),
    ("stage 5, shared odd use", r"^u_solver\.stage5_", r""),
    ("stage 7, shared odd use", r"^u_solver\.stage7_", r""),
    ("stage 9, own multipliers", r"^u_solver\.stage9_", r""),
    ("stage 11, shared odd use", r"^u_solver\.stage11_", r""),
    ("next grant", r"^u_solver\.(grant|pending|last_grant|lane_even_use)", r""),
    ("other solver stages", r"^u_solver\.", r""),
    ("SRAM pins (write side and address)", r"\.u_sram$", r""),
    ("model-address return", r"^u_engine\.u_unit\.(value|slope|model|table)_address", r""),
    ("echo link in", r"", r"^echo_"),
    ("echo link out", r"^echo_", r""),
    ("engine products and sums", r"^u_engine\.u_unit\.((pp|pd|dd|py|dy)_(low|high)|accumulator_|product_)", r""),
    ("everything else", r"", r""),
]


def plan_table(rows, bar):
    table = {name: {"count": 0, "failing": 0, "worst": None} for name, _, _ in PLAN_GROUPS}
    for end, start, slack in rows:
        for name, end_pattern, start_pattern in PLAN_GROUPS:
            if re.search(end_pattern, group_name(end)) and re.search(start_pattern, group_name(start)):
                entry = table[name]
                entry["count"] += 1
                entry["failing"] += slack < 0
                if entry["worst"] is None or slack < entry["worst"]:
                    entry["worst"] = slack
                break
    print(f"{'worst ns':>9} {'fail':>5} {'under bar':>9}  plan group")
    for name, _, _ in PLAN_GROUPS:
        entry = table[name]
        worst = f"{entry['worst']:+9.3f}" if entry["worst"] is not None else f"{'>' + format(bar, '+.2f'):>9}"
        print(f"{worst} {entry['failing']:5d} {entry['count']:9d}  {name}")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("endpoints", help="TSV from flow/report_groups.tcl")
    parser.add_argument("--limit", type=int, default=60, help="groups to print")
    parser.add_argument("--plan", action="store_true", help="gather into the timing plan's groups")
    args = parser.parse_args()
    with open(args.endpoints) as handle:
        lines = handle.read().splitlines()
    if not lines or not lines[0].startswith("endpoint\tstart\tslack_ns\tbar_ns="):
        sys.exit(f"{args.endpoints}: no header")
    bar = float(lines[0].split("bar_ns=")[1])
    groups = {}
    rows = []
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != 3:
            sys.exit(f"{args.endpoints}:{number}: cannot parse '{line}'")
        end, start, slack = fields[0], fields[1], float(fields[2])
        rows.append((end, start, slack))
        key = group_name(end)
        entry = groups.setdefault(key, {"count": 0, "failing": 0, "worst": slack, "start": group_name(start)})
        entry["count"] += 1
        entry["failing"] += slack < 0
        if slack < entry["worst"]:
            entry["worst"], entry["start"] = slack, group_name(start)
    if args.plan:
        print(f"{len(rows)} endpoints under {bar:+.2f} ns")
        plan_table(rows, bar)
        return
    failing = sum(entry["failing"] for entry in groups.values())
    print(f"{len(lines) - 1} endpoints under {bar:+.2f} ns in {len(groups)} groups; {failing} endpoints fail")
    print(f"{'worst ns':>9} {'fail':>5} {'under bar':>9}  endpoint group <- start group of the worst path")
    ordered = sorted(groups.items(), key=lambda item: item[1]["worst"])
    for key, entry in ordered[:args.limit]:
        print(f"{entry['worst']:+9.3f} {entry['failing']:5d} {entry['count']:9d}  {key} <- {entry['start']}")
    if len(ordered) > args.limit:
        print(f"... {len(ordered) - args.limit} more groups")


if __name__ == "__main__":
    main()
