#!/usr/bin/env bash
# tools/bench_run.sh FILES TOP [PLUSARGS..]: one run of a testbench, sources as in tools/sim.sh
set -euo pipefail

files=$1
top=$2
shift 2
poppy sim -f "$files" --top "$top" --timescale 1ns/1ps -D FUNCTIONAL --seed 1 --threads 4 "$@"
