#!/bin/bash
set -u -o pipefail
netlist=${1:-build/flow/final/srr.v}
table=${2:-build/flow/scan_chains.txt}
out=${3:-build/checks/scan_shift}
balance=0.10

fail() {
  echo "scan shift: FAIL, $1"
  exit 1
}

[ -n "${GATE_SIM:-}" ] || fail "GATE_SIM does not name the gate-level simulation command"
[ -f "$table" ] || fail "missing $table"
mkdir -p "$out"

# LISTED CHAINS
listed=$(awk -F'\t' '
  NR == 1 { if ($1 != "chain" || $2 != "length") bad = 1; next }
  $1 ~ /^[0-9]+$/ && $2 ~ /^[0-9]+$/ && NF == 6 { print $1, $2; next }
  { bad = 1 }
  END { if (bad || NR < 2) exit 1 }' "$table") || fail "cannot read $table"
longest=$(echo "$listed" | awk '$2 > m { m = $2 } END { print m }')

# SHIFT
$GATE_SIM "$out" "$netlist" tb/scan_shift_tb.sv scan_shift_tb +cycles=$((longest + 256)) > "$out/sim.log" 2>&1
status=$?
grep -iE '^chain |error' "$out/sim.log"
[ $status -eq 0 ] || fail "the simulation ended with exit $status ($out/sim.log)"
grep -qx 'SHIFT PASS' "$out/sim.log" || fail "no SHIFT PASS in $out/sim.log"

# LENGTHS
measured=$(sed -n 's/^chain \([0-9]*\) length \([0-9]*\)$/\1 \2/p' "$out/sim.log")
[ "$(echo "$measured" | wc -l)" -eq 8 ] || fail "the simulation gave $(echo "$measured" | grep -c .) chain lengths, not 8"
if [ "$measured" != "$listed" ]; then
  diff <(echo "$listed") <(echo "$measured") | sed 's/^/  /'
  fail "the simulated lengths differ from $table"
fi
echo "$measured" | awk -v balance=$balance '
  NR == 1 || $2 < low { low = $2 }
  NR == 1 || $2 > high { high = $2 }
  END {
    spread = high / low - 1
    verdict = spread <= balance ? "PASS" : "FAIL"
    printf "scan shift: %s, 8 chains of %d to %d flops shift intact, longest %.2f%% over shortest (bound %.0f%%)\n",
      verdict, low, high, 100 * spread, 100 * balance
    exit verdict != "PASS"
  }'
