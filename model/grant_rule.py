#!/usr/bin/env python3
"""Exhaustive search of the compact solver's grant rule over every arrival pattern.

A state is taken after an edge and describes the cycle that follows it. The
search fails on two requests on one multiplier, a second grant of one request,
the RTL's shared_multiplier condition, a wait above 4 or a loop above 20 edges.
"""

import argparse
import itertools
import sys
from collections import deque

STAGES = 13

# Multipliers used by a request in register k, which forms stage k + 1. The
# stage-9 halves have multipliers 13 and 14 to themselves.
ODD_USE = {
    2: (7, 8),          # m_a r0_a halves, stage 3
    4: (9, 10),         # r0_a t_a halves, stage 5
    6: (11, 12, 1, 2),  # m r0 halves and n_v r_a halves, stage 7
    8: (13, 14),        # r0 t halves, stage 9
    10: (3, 4, 5, 6),   # n_a r_det and n_q r_det halves, stage 11
}
STAGE2_USE = tuple(range(1, 13))


def multiplier_conflict(stage):
    use = {}
    for k in range(1, STAGES + 1):
        if stage[k - 1] is None:
            continue
        mults = STAGE2_USE if k == 1 else ODD_USE.get(k, ())
        for m in mults:
            if m in use:
                return (m, use[m], k)
            use[m] = k
    return None


STALE = 0
SHARED_REGISTERS = (2, 4, 6, 10)
MAX_WAIT = 4
MAX_LOOP = 20


def step(state, raise_set, engines, blocking, min_gap):
    """Return (next_state, events) for one edge."""
    grant_reg, stage, status, last = state
    events = {}

    visible = []
    for e in range(engines):
        kind = status[e][0]
        if kind == "pend" or (kind == "stale" and status[e][1] > 0) or (kind == "free" and e in raise_set):
            visible.append(e)

    blocked = grant_reg is not None or any(stage[k - 1] is not None for k in blocking)

    chosen = None
    if not blocked and visible:
        for i in range(1, engines + 1):
            e = (last + i) % engines
            if e in visible:
                chosen = e
                break
        if status[chosen][0] == "stale":
            events["double_grant"] = chosen

    conflict = multiplier_conflict(stage)
    if conflict:
        events["conflict"] = conflict
    if stage[0] is not None and any(stage[k - 1] is not None for k in SHARED_REGISTERS):
        events["assert_shared_multiplier"] = True

    # Edge t+1
    new_stage = (grant_reg,) + stage[:-1]
    new_status = list(status)
    for e in range(engines):
        kind = status[e][0]
        if e == chosen:
            wait = status[e][1] if kind == "pend" else 0
            events["grant_wait"] = wait
            events["loop"] = 16 + wait
            new_status[e] = ("stale", STALE) if STALE > 0 else ("busy", 0)
        elif kind == "stale":
            new_status[e] = ("stale", status[e][1] - 1) if status[e][1] > 1 else ("busy", 0)
        elif kind == "pend":
            new_status[e] = ("pend", status[e][1] + 1)
        elif kind == "free" and e in raise_set:
            new_status[e] = ("pend", 1)
        elif kind == "free":
            new_status[e] = ("free", max(0, status[e][1] - 1))
    # Response: the update register loads at this edge
    if new_stage[STAGES - 1] is not None:
        new_status[new_stage[STAGES - 1]] = ("free", min_gap)
    new_last = chosen if chosen is not None else last
    return (chosen, new_stage, tuple(new_status), new_last), events


def search(engines, blocking, min_gap, want_trace):
    start = (None, (None,) * STAGES, tuple(("free", 0) for _ in range(engines)), engines - 1)
    seen = {start: None}
    queue = deque([start])
    worst_wait = -1
    worst_state = None
    faults = {}
    transitions = 0
    while queue:
        state = queue.popleft()
        free_ready = [e for e in range(engines) if state[2][e] == ("free", 0)]
        for r in range(len(free_ready) + 1):
            for raise_set in itertools.combinations(free_ready, r):
                nxt, events = step(state, set(raise_set), engines, blocking, min_gap)
                transitions += 1
                for key in ("double_grant", "conflict", "assert_shared_multiplier"):
                    if key in events and key not in faults:
                        faults[key] = (state, raise_set, events[key])
                if events.get("grant_wait", -1) > worst_wait:
                    worst_wait = events["grant_wait"]
                    worst_state = (state, raise_set)
                if nxt not in seen:
                    seen[nxt] = (state, raise_set)
                    queue.append(nxt)
    trace = []
    if want_trace and worst_state is not None:
        node = worst_state
        while node is not None:
            trace.append(node)
            node = seen[node[0]]
        trace.reverse()
    return len(seen), transitions, worst_wait, faults, trace


def show(state):
    grant_reg, stage, status, last = state
    names = "ABCD"
    regs = " ".join(f"{k}:{names[stage[k-1]]}" for k in range(1, STAGES + 1) if stage[k - 1] is not None)
    grant = names[grant_reg] if grant_reg is not None else "-"
    eng = " ".join(f"{names[e]}={s[0]}{s[1]}" for e, s in enumerate(status))
    return f"grant={grant} stages[{regs}] {eng}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--engines", type=int, default=3)
    parser.add_argument("--blocking", default="2,4,8", help="registers that hold a grant back")
    parser.add_argument("--min-gap", type=int, default=0, help="cycles from a response to the next request")
    parser.add_argument("--trace", action="store_true")
    parser.add_argument("--stale", type=int, default=0, help="cycles a request stays visible after its grant edge")
    args = parser.parse_args()
    global STALE
    STALE = args.stale
    blocking = tuple(int(x) for x in args.blocking.split(",") if x)
    states, transitions, worst, faults, trace = search(args.engines, blocking, args.min_gap, args.trace)
    print(f"engines={args.engines} blocking={blocking} min_gap={args.min_gap} stale={args.stale}")
    print(f"  reachable states {states}, transitions {transitions}")
    print(f"  worst grant wait {worst}, worst solve loop {16 + worst} edges")
    for key in ("conflict", "double_grant", "assert_shared_multiplier"):
        if key in faults:
            state, raise_set, detail = faults[key]
            print(f"  {key}: {detail} in {show(state)}")
        else:
            print(f"  {key}: none")
    failed = bool(faults) or worst > MAX_WAIT or 16 + worst > MAX_LOOP
    if trace:
        names = "ABCD"
        print("  witness of the worst wait (state after each edge, engines raising in that cycle):")
        for i, (state, raise_set) in enumerate(trace):
            print(f"    t{i:02d} {show(state)} raise={''.join(names[e] for e in raise_set)}")
    print("grant rule: FAIL" if failed else "grant rule: PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
