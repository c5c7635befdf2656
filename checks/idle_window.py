#!/usr/bin/env python3
"""Idle-power window against the workload run: idle_window.py files|judge DESIGN [LOG]."""
import json
import os
import re
import sys
import tomllib

KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref", "sg13g2_sram", "verilog")
CORE_MODELS = ["RM_IHPSG13_1P_core_behavioral_bm_bist", "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal"]


def fail(message):
    print(f"idle window: FAIL, {message}")
    sys.exit(1)


def config(design):
    path = f"signoff/srr_{design}_idle.toml"
    if not os.path.isfile(path):
        fail(f"no file {path}")
    with open(path, "rb") as handle:
        idle = tomllib.load(handle)
    with open(idle["design"]) as handle:
        description = json.load(handle)
    return idle, description


def files(design):
    idle, description = config(design)
    models = {macro["name"]: macro["model"] for macro in idle.get("macro", []) if "model" in macro}
    paths = [os.path.join(KIT, name + ".v") for name in CORE_MODELS]
    for name in description["macros"]:
        paths.append(models.get(name, os.path.join(KIT, name + ".v")))
    paths += description["files"] + description["bench"]["files"] + ["tb/idle_monitor.sv"]
    period = next(clock["period_ns"] for clock in description["clocks"] if clock["port"] == "clk")
    print(" ".join(description.get("defines", [])))
    print(" ".join(paths))
    print(f"+{idle['power']['workload']} +period_ns={period}")


def judge(design, log):
    idle, _ = config(design)
    start = float(os.environ.get("IDLE_FROM_NS", idle["power"]["from_ns"]))
    end = float(idle["power"]["to_ns"])
    if not os.path.isfile(log):
        fail(f"no log {log}")
    events = {"report": [], "beat": [], "reset": []}
    passed = False
    with open(log) as handle:
        for line in handle:
            if line.strip() == "BENCH PASS":
                passed = True
            match = re.match(r"MONITOR (report|beat) ([0-9.]+)$", line.strip())
            if match:
                events[match.group(1)].append(float(match.group(2)))
                continue
            match = re.match(r"MONITOR (rst_n|host_rst_n) ([01xz]) ([0-9.]+)$", line.strip())
            if match:
                events["reset"].append((match.group(1), match.group(2), float(match.group(3))))
            elif line.startswith("MONITOR"):
                fail(f"unparsed line in {log}: {line.strip()}")
    if not passed:
        fail(f"the workload run did not pass ({log})")
    if not events["report"] or not events["beat"]:
        fail(f"no report or no beat logged in {log}")
    last_report = max(events["report"])
    last_beat = max(events["beat"])
    resets = [time for _, _, time in events["reset"] if start <= time <= end]
    figures = (f"{len(events['report'])} reports, last beat {last_beat:.1f} ns, last report {last_report:.1f} ns, "
               f"window {start:.0f} to {end:.0f} ns")
    if last_report >= start or last_beat >= start or resets:
        fail(f"srr_{design}: {figures}, {len(resets)} reset edges inside")
    print(f"idle window: PASS, srr_{design}: {figures}, {start - last_report:.1f} ns after the last report")


if __name__ == "__main__":
    if len(sys.argv) == 3 and sys.argv[1] == "files":
        files(sys.argv[2])
    elif len(sys.argv) == 4 and sys.argv[1] == "judge":
        judge(sys.argv[2], sys.argv[3])
    else:
        fail("usage: idle_window.py files DESIGN | judge DESIGN LOG")
