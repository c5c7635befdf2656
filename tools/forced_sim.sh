#!/bin/bash
# The bench on a copy of the RTL in the four-state simulator: forced_sim.sh OUT RTL DESIGN "DEFINES" [+PLUSARG...]
# Exit 0 when the bench passes, 1 when it ran and failed, 2 when it could not start or ran out of time.
set -u
out=$1
rtl=$2
design=$3
defines=$4
shift 4
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
config=${FORCED_SIM_CONFIG:-}
mkdir -p "$out"
log=$out/srr_tb.log
rm -f "$log"

# FILE LIST
# The design file's RTL paths are moved onto the copy, and the bench stays the project's own.
{
  echo "+define+FUNCTIONAL"
  for define in $defines; do
    echo "+define+$define"
  done
  echo "-nospecify"
  echo "--timescale 1ns/1ps"
  echo "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
  echo "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
  for model in RM_IHPSG13_1P_core_behavioral_bm_bist RM_IHPSG13_2P_core_behavioral_bm_bist_ideal; do
    echo "$kit/sg13g2_sram/verilog/$model.v"
  done

  # A macro with a model under [[macro]] in the sign-off configuration that
  # FORCED_SIM_CONFIG names takes that model, every other macro the kit's.
  python3 - "$design" "$kit" "$config" <<'EOF' || { echo "FAIL: no macro models from $design${config:+ and $config}" > "$log"; exit 2; }
import json, sys, tomllib
design, kit, config = sys.argv[1:]
own = {}
if config:
    for macro in tomllib.load(open(config, "rb")).get("macro", []):
        if macro.get("model"):
            own[macro["name"]] = macro["model"] if isinstance(macro["model"], list) else [macro["model"]]
for name in json.load(open(design))["macros"]:
    print("\n".join(own.get(name, [kit + "/sg13g2_sram/verilog/" + name + ".v"])))
EOF

  python3 - "$design" "$rtl" <<'EOF'
import json, sys
design = json.load(open(sys.argv[1]))
for path in design["files"]:
    print(sys.argv[2] + path[len("rtl"):] if path.startswith("rtl/") else path)
for path in design["bench"]["files"]:
    print(path)
EOF
} > "$out/files.f" || { echo "FAIL: no file list from $design" > "$log"; exit 2; }

while read -r path; do
  case $path in
    [+-]*) ;;
    *) [ -f "$path" ] || { echo "FAIL: missing $path" > "$log"; exit 2; } ;;
  esac
done < "$out/files.f"

# RUN
period=$(python3 -c "import json, sys; print([c for c in json.load(open(sys.argv[1]))['clocks'] if c['port'] == 'clk'][0]['period_ns'])" "$design") \
  || { echo "FAIL: no clk period in $design" > "$log"; exit 2; }
seconds=${FORCED_SIM_SECONDS:-$(python3 -c "import json, sys; print(json.load(open(sys.argv[1]))['bench']['seconds'])" "$design")}

poppy sim -f "$out/files.f" --top srr_tb --lint-only > "$out/elab.log" 2>&1 \
  || { cat "$out/elab.log" > "$log"; echo "FAIL: the bench does not compile" >> "$log"; exit 2; }

timeout "$seconds" poppy sim -f "$out/files.f" --top srr_tb --seed 1 "$@" +period_ns="$period" > "$log" 2>&1
status=$?
if [ $status -eq 124 ]; then
  echo "FAIL: no end after $seconds s" >> "$log"
  exit 2
fi
if [ $status -ne 0 ] || [ "$(tail -1 "$log")" != "BENCH PASS" ]; then
  exit 1
fi
exit 0
