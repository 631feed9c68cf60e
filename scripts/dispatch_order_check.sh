#!/usr/bin/env bash
# scripts/dispatch_order_check.sh SOURCES WORK LANES [RUN..]: testbench runs of a source copy with
# the dispatcher's lane order checker bound in, each run of design.json or those given
set -euo pipefail

sources=$1
work=$2
lanes=$3
shift 3
bench_run=${BENCH_RUN:-tools/bench_run.sh}
bind_file=${DISPATCH_BIND-tests/assertions/dep_dispatch_order_bind.sv}
mkdir -p "$work"

# sources of the copy in design.json's order, then the checker and its bind
python3 - "$sources" "$bind_file" > "$work/files.f" <<'LIST'
import glob
import json
import os
import sys

sources, bind_file = sys.argv[1:3]
sram_models = os.environ["PDK_ROOT"] + "/ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
design = json.load(open("design.json"))
bench = design["bench"]
for folder in design["inc"] + bench["inc"]:
    print(f"+incdir+{os.path.join(sources, folder)}")
for name in design["files"]:
    print(os.path.join(sources, name))
for name in ("RM_IHPSG13_1P_64x64_c2_bm_bist.v", "RM_IHPSG13_1P_256x64_c2_bm_bist.v", "RM_IHPSG13_1P_core_behavioral_bm_bist.v"):
    print(f"{sram_models}/{name}")
for pattern in bench["files"]:
    for name in sorted(glob.glob(os.path.join(sources, pattern))):
        print(name)
print("tests/assertions/dep_dispatch_order_check.sv")
if bind_file:
    print(bind_file)
LIST
top=$(python3 -c 'import json; print(json.load(open("design.json"))["bench"]["top"])')
period=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')

if [ $# -gt 0 ]; then
  runs=("$@")
else
  mapfile -t runs < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))')
fi

status=0
pairs=()
for ((lane = 0; lane < lanes; lane++)); do
  pairs[lane]=0
done
choices=0
waits=0
out_of_order=0

for run in "${runs[@]}"; do
  name=$(echo "$run" | sed 's/+test=\([a-z_]*\).*/\1/')
  log=$work/run_$name.log
  start=$(date +%s)
  code=0
  # shellcheck disable=SC2086
  "$bench_run" "$work/files.f" "$top" $run "+period_ns=$period" > "$log" 2>&1 || code=$?
  seconds=$(( $(date +%s) - start ))

  bench=pass
  if ! grep -q '^BENCH PASS' "$log" || grep -q '^BENCH FAIL' "$log"; then
    bench=FAIL
  fi
  summary=$(grep '^dispatch order: ' "$log" || true)
  counts=$(sed -n 's/^dispatch lane \([0-9]*\): \([0-9]*\) pairs.*/\1 \2/p' "$log")
  shown=$(grep -c '^DISPATCH FAIL' "$log" || true)

  # pairs with two or more lanes free, waiting cycles, releases ahead of a busy lower lane, violations
  run_choices=
  run_waits=
  run_out_of_order=
  run_violations=
  read -r run_choices run_waits run_out_of_order run_violations < <(echo "$summary" |
    sed -n 's/^dispatch order: \([0-9]*\) pairs.*, \([0-9]*\) cycles waiting.*, \([0-9]*\) releases ahead.*, \([0-9]*\) violations$/\1 \2 \3 \4/p') || true
  seen=0
  while read -r lane count; do
    if [ -n "$lane" ]; then
      seen=$(( seen + 1 ))
      if [ "$lane" -lt "$lanes" ]; then
        pairs[lane]=$(( pairs[lane] + count ))
      fi
    fi
  done <<< "$counts"

  echo "$name: bench $bench, pairs by lane $(echo "$counts" | awk '{printf "%s ", $2}')| ${run_choices:-?} with a choice," \
    "${run_waits:-?} cycles waiting, ${run_out_of_order:-?} releases out of lane order, ${run_violations:-?} violations, $seconds s"
  if [ "$bench" != pass ]; then
    grep -m1 '^BENCH FAIL' "$log" || true
    echo "FAIL $name: the testbench did not pass (see $log)"
    status=1
  fi
  if [ -z "$run_violations" ]; then
    echo "FAIL $name: no report from the lane order checker (see $log)"
    status=1
  elif [ $seen -ne "$lanes" ]; then
    echo "FAIL $name: the checker reports $seen lanes, expected $lanes"
    status=1
  elif [ "$run_violations" -ne 0 ] || [ "$shown" -ne 0 ]; then
    grep -m3 '^DISPATCH FAIL' "$log" || true
    echo "FAIL $name: lane order violated (see $log)"
    status=1
  fi
  if [ $code -ne 0 ]; then
    echo "FAIL $name: the simulator ended with exit status $code"
    status=1
  fi
  choices=$(( choices + ${run_choices:-0} ))
  waits=$(( waits + ${run_waits:-0} ))
  out_of_order=$(( out_of_order + ${run_out_of_order:-0} ))
done

# every lane must have been dealt a pair, and the runs must have held a choice and a wait
for ((lane = 0; lane < lanes; lane++)); do
  if [ "${pairs[lane]}" -eq 0 ]; then
    echo "FAIL no pair was dealt to lane $lane"
    status=1
  fi
done
[ $choices -gt 0 ] || { echo "FAIL no pair was dealt with two or more lanes free"; status=1; }
[ $waits -gt 0 ] || { echo "FAIL no beat waited with every lane busy"; status=1; }

summary="pairs by lane ${pairs[*]}, $choices with a choice, $waits cycles waiting, $out_of_order releases out of lane order"
if [ $status -eq 0 ]; then
  echo "PASS dispatch order over ${#runs[@]} runs: $summary"
else
  echo "FAIL dispatch order over ${#runs[@]} runs: $summary"
fi
exit $status
