#!/bin/bash
set -u -o pipefail
netlist=${1:-build/flow/final/srr.v}
out=${2:-build/checks/xcheck}

fail() {
  echo "unknown outputs: FAIL, $1"
  exit 1
}

[ -n "${GATE_SIM:-}" ] || fail "GATE_SIM does not name the gate-level simulation command"
mkdir -p "$out"

$GATE_SIM "$out" "$netlist" tb/xcheck_tb.sv xcheck_tb > "$out/sim.log" 2>&1
status=$?
grep -E '^(echo_ready|rpt_valid|traffic):' "$out/sim.log"
grep -i -m 10 'error' "$out/sim.log"
[ $status -eq 0 ] || fail "the simulation ended with exit $status ($out/sim.log)"
grep -qx 'XCHECK PASS' "$out/sim.log" || fail "no XCHECK PASS in $out/sim.log"

ready=$(sed -n 's/^echo_ready: \([0-9]*\) edges sampled, 0 unknown$/\1/p' "$out/sim.log")
valid=$(sed -n 's/^rpt_valid: \([0-9]*\) edges sampled, 0 unknown$/\1/p' "$out/sim.log")
[ -n "$ready" ] && [ -n "$valid" ] || fail "cannot read the sample counts in $out/sim.log"
echo "unknown outputs: PASS, echo_ready known at $ready clk edges and rpt_valid at $valid host_clk edges after reset"
