#!/usr/bin/env bash
# tools/eqcheck/prove.sh DATABASE_OR_NETLIST WORK_DIR HINTS_DIR RTL_FILES..
set -euo pipefail

design=$1
work=$2
hints=$3
shift 3
top=dalyan_dep
root=$PWD
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
libs=(
  "$kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"
  "$kit/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib"
  "$kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib"
)

# the checker refuses links and inputs beside its job, so inputs go one folder below a real path
rm -rf "$work"
mkdir -p "$work/in"
work=$(realpath "$work")

# netlist of the layout database, scan outputs taken off
case $design in
  *.odb)
    EQUIV_DB=$(realpath "$design") EQUIV_NETLIST=$work/in/layout.v laypnr -exit -no_splash -threads 4 tools/eqcheck/write_netlist.tcl > "$work/write_netlist.log" 2>&1 \
      || { tail -20 "$work/write_netlist.log"; exit 1; }
    ;;
  *.v)
    cp "$design" "$work/in/layout.v"
    ;;
  *)
    echo "prove: $design is neither a database (.odb) nor a netlist (.v)" >&2
    exit 1
    ;;
esac
python3 tools/eqcheck/drop_port.py "$work/in/layout.v" "$work/in/net.v" scan_out

# reference from the RTL, without the scan outputs that the RTL ties low
lib_flags=()
for lib in "${libs[@]}"; do
  lib_flags+=(--lib "$lib")
done
gatesyn ref --top $top "${lib_flags[@]}" --remove-port scan_out -o "$work/in/ref.v" --findings "$work/in/findings.txt" "$@" > "$work/ref.log" 2>&1 \
  || { tail -20 "$work/ref.log"; exit 1; }

cp -r "$hints" "$work/in/hints"

# x in the RTL (out-of-range reads, x defaults) is a don't-care, so golden_x is dont_care
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: ['${libs[0]}', '${libs[1]}', '${libs[2]}']
mode: replace
golden_x: dont_care
coarse_cells: true
clock: ['clk', 'hclk']
reset: {rst_n: 0, hresetn: 0}
reset_cycles: 4
control_rule: off
constants: {scan_en: 0}
hints: ['in/hints']
threads: 4
budget_wall_s: 300
report_json: 'report.json'
log_file: 'eqcheck.log'
JOB

cd "$work"
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
grep -m1 'Verdict:' run.log || tail -5 run.log
cd "$root"
exit $status
