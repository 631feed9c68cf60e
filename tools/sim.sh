#!/usr/bin/env bash
# tools/sim.sh [PLUSARGS..]: each run of the testbench that design.json lists, or the one given
set -euo pipefail

work=build/dalyan_dep/sim
mkdir -p "$work"

# sources in design.json's order, bench patterns expanded
python3 - > "$work/files.f" <<'LIST'
import glob
import json
import os

sram_models = os.environ["PDK_ROOT"] + "/ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
design = json.load(open("design.json"))
bench = design["bench"]
for folder in design["inc"] + bench["inc"]:
    print(f"+incdir+{folder}")
for name in design["files"]:
    print(name)
for name in ("RM_IHPSG13_1P_64x64_c2_bm_bist.v", "RM_IHPSG13_1P_256x64_c2_bm_bist.v", "RM_IHPSG13_1P_core_behavioral_bm_bist.v"):
    print(f"{sram_models}/{name}")
for pattern in bench["files"]:
    for name in sorted(glob.glob(pattern)):
        print(name)
LIST
top=$(python3 -c 'import json; print(json.load(open("design.json"))["bench"]["top"])')
period=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')

if [ $# -gt 0 ]; then
  runs=("$*")
else
  mapfile -t runs < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))')
fi

failed=0
for run in "${runs[@]}"; do
  name=$(echo "$run" | tr -d '+' | tr ' ' ',')
  log=$work/$name.log
  status=0
  # shellcheck disable=SC2086
  poppy sim -f "$work/files.f" --top "$top" --timescale 1ns/1ps -D FUNCTIONAL --seed 1 --threads 4 $run "+period_ns=$period" > "$log" 2>&1 || status=$?
  if [ $status -eq 0 ] && [ "$(tail -n 1 "$log")" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
    echo "pass  $run"
  else
    echo "FAIL  $run (exit $status; see $log)"
    failed=1
  fi
done
exit $failed
