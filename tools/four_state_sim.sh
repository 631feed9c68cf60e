#!/usr/bin/env bash
set -euo pipefail

# every variable starts at X and stays four-state
files=$1
top=$2
poppy sim -f "$files" --top "$top" --seed 1
