#!/bin/bash
# A unit testbench in the four-state simulator with the kit's cell models: unit_sim.sh OUT TOP "DEFINES" FILE... [+PLUSARG...]
set -u
out=$1
top=$2
defines=$3
shift 3
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
mkdir -p "$out"

files=()
plusargs=()
for arg in "$@"; do
  case $arg in
    +*) plusargs+=("$arg") ;;
    *) [ -f "$arg" ] || { echo "FAIL $top: missing $arg"; exit 2; }
       files+=("$arg") ;;
  esac
done

{
  echo "+define+FUNCTIONAL"
  for define in $defines; do
    echo "+define+$define"
  done
  echo "-nospecify"
  echo "--timescale 1ns/1ps"
  echo "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
  echo "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
  printf '%s\n' "${files[@]}"
} > "$out/files.f"

timeout "${UNIT_SIM_SECONDS:-300}" poppy sim -f "$out/files.f" --top "$top" --seed 1 "${plusargs[@]}" \
  > "$out/$top.log" 2>&1
status=$?
last=$(tail -1 "$out/$top.log")
if [ $status -ne 0 ] || [ "$last" != "BENCH PASS" ]; then
  echo "FAIL $top (exit $status): $last"
  exit 1
fi
echo "PASS $top"
