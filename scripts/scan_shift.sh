#!/usr/bin/env bash
set -euo pipefail

netlist=$1
work=$2
threads=${THREADS:-4}
kit=${PDK_ROOT:?}/ihp-sg13g2/libs.ref
sram=$kit/sg13g2_sram/verilog
mkdir -p "$work"

# cell models from the Liberty functions
# The clock gate has no function there, so its model comes from tb/models.
yosys -q -p "read_liberty -ignore_miss_func $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib; write_verilog -noattr $work/cells.v"

# chain lengths and scan flop count from the netlist
python3 scripts/scan_chains.py "$netlist" --plusargs "$work/plusargs"

# build
# DFG optimization and an optimized C++ build take much of the build time and save nothing
# on a run of a few thousand cycles, so both are off.
rm -rf "$work/obj"
verilator --binary --timing -j "$threads" -fno-dfg --output-split 5000 \
  -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
  -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps --x-initial unique --x-assign unique \
  +define+FUNCTIONAL --top-module scan_shift_tb -Mdir "$work/obj" \
  "$work/cells.v" tb/models/sg13g2_slgcp_1.sv \
  "$sram/RM_IHPSG13_1P_64x64_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$netlist" scripts/scan_shift_tb.sv >"$work/build.log" 2>&1 || { tail -20 "$work/build.log"; exit 1; }

# two runs from different random start states
# The simulation has two states, so a bit that hangs on an unset value reads as a random one
# and is likely to differ from the pattern in one run or the other.
for seed in 1 2; do
  echo "run with start state seed $seed"
  "$work/obj/Vscan_shift_tb" $(cat "$work/plusargs") +verilator+rand+reset+2 +verilator+seed+$seed | tee "$work/run_$seed.log"
  grep -q '^PASS scan shift' "$work/run_$seed.log"
done
