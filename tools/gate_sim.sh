#!/bin/bash
set -u
out=$1
netlist=$2
bench=$3
top=$4
shift 4
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref

for file in "$netlist" "$bench"; do
  [ -f "$file" ] || { echo "missing $file"; exit 2; }
done
mkdir -p "$out"

{
  echo "+define+FUNCTIONAL"
  echo "-nospecify"
  echo "--timescale 1ns/1ps"
  echo "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
  echo "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
  for model in RM_IHPSG13_1P_core_behavioral_bm_bist RM_IHPSG13_2P_core_behavioral_bm_bist_ideal \
               RM_IHPSG13_1P_256x16_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist \
               RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist; do
    echo "$kit/sg13g2_sram/verilog/$model.v"
  done
  echo "$netlist"
  echo "$bench"
} > "$out/files.f"

exec poppy sim -f "$out/files.f" --top "$top" --seed 1 --threads 4 "$@"
