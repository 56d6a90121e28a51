#!/usr/bin/env bash
set -euo pipefail
usage="usage: tools/simulate.sh [--cells] [--power-up SEED] TOP FILE_LIST LOG [+PLUSARG..]"

# Kit cell models run without their specify blocks, so they keep only their function and the
# delays that the cell script adds
options=()
if [ "${1:-}" = "--cells" ]; then
    options+=(-nospecify)
    shift
fi

# The kit cells' flops start from a state drawn from SEED instead of unknown. The full testbench needs
# this on a netlist, because the epoch flop has no reset and stays unknown in four states.
if [ "${1:-}" = "--power-up" ]; then
    options+=(-initreg "random:$2")
    shift 2
fi

if [ $# -lt 3 ]; then
    echo "$usage" >&2
    exit 2
fi
top=$1
list=$2
log=$3
shift 3
sim=${SIM:-poppy}
threads=${SIM_THREADS:-4}

mkdir -p "$(dirname "$log")"
exec "$sim" sim -f "$list" --top "$top" --seed 1 --timescale 1ns/1ps --threads "$threads" --build-threads "$threads" \
    "${options[@]}" "$@" > "$log" 2>&1
