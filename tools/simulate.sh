#!/usr/bin/env bash
# Simulator for the project's own checks: simulate.sh [--gate] TOP FILE_LIST LOG [+PLUSARG ...]
set -euo pipefail

gate=0
if [ "${1:-}" = "--gate" ]; then
    gate=1
    shift
fi
if [ $# -lt 3 ]; then
    echo "usage: simulate.sh [--gate] TOP FILE_LIST LOG [+PLUSARG ...]" >&2
    exit 2
fi
top=$1
file_list=$2
log=$3
shift 3

# Four states, so every register starts unknown
# The kit's flop models take their clock-to-output delay from UNIT_DELAY and
# every other cell is zero delay. One unit keeps a flop from racing a clock
# that reaches its neighbour through buffers or a clock gate.
options=(sim -f "$file_list" --top "$top" --seed 1 --threads "${SIM_THREADS:-3}"
    --timescale 1ns/1ps -DFUNCTIONAL "-DUNIT_DELAY=#1")

# Netlists run without the cells' specify blocks
if [ $gate -eq 1 ]; then
    options+=(-nospecify)
fi

exec "${SIM_TOOL:-poppy}" "${options[@]}" "$@" > "$log" 2>&1
