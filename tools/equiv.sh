#!/bin/bash
set -euo pipefail

folder=$1
netlist=$2
stages=$3
shift 3
tools=$(dirname "$(realpath "$0")")

kit=$PDK_ROOT/ihp-sg13g2/libs.ref
libraries=(
  "$kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"
  "$kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x16_c2_bm_bist_slow_1p08V_125C.lib"
  "$kit/sg13g2_sram/lib/RM_IHPSG13_2P_256x16_c2_bm_bist_slow_1p08V_125C.lib"
  "$kit/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib"
)
# The merged-memory derivative's model tables and report RAM.
if [[ " ${EQUIV_DEFINES:-} " == *" SRR_MERGED_MEMORIES "* ]]; then
  libraries+=(
    "$kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib"
    "$kit/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib"
  )
fi

# FOLDERS
# eqcheck refuses a path through a link and inputs in its own folder, so it
# runs in the resolved folder and reads everything from the one below.
mkdir -p "$folder"
folder=$(realpath "$folder")
inputs=$folder/inputs
rm -rf "$inputs" "$folder/job.yaml" "$folder/report.json"
mkdir "$inputs"

# REFERENCE
# The RTL ties scan_out low until the chains are stitched, so the port is left
# out of the reference and of the netlist copy.
lib_options=()
for library in "${libraries[@]}"; do
  lib_options+=(--lib "$library")
done
define_options=()
for define in ${EQUIV_DEFINES:-}; do
  define_options+=(-D "$define")
done
gatesyn ref --top srr "${lib_options[@]}" "${define_options[@]}" --remove-port scan_out \
  --findings "$inputs/findings.txt" -o "$inputs/reference.v" "$@"

# NETLIST AND HINTS
python3 "$tools/drop_outputs.py" "$netlist" "$inputs/placed.v" scan_out
cp -r "$(realpath "$stages")" "$inputs/stages"

# JOB
liberty=$(printf "'%s', " "${libraries[@]}")
sed -e "s|@liberty@|${liberty%, }|" "$tools/equiv.yaml" > "$folder/job.yaml"

# A named reset compares both designs from the state that it leaves, held for
# the specification's 16 cycles.
if [ -n "${EQUIV_RESET:-}" ]; then
  resets=""
  for pair in $EQUIV_RESET; do
    resets+="${pair%%=*}: ${pair#*=}, "
  done
  printf 'reset: {%s}\nreset_cycles: 16\nunset_registers: chosen_after_reset\n' "${resets%, }" >> "$folder/job.yaml"
fi

# CHECK
# Only exit 0 is a proof. 1 is a difference and 2 is no answer in the budget.
cd "$folder"
eqcheck --config job.yaml
