#!/usr/bin/env bash
set -euo pipefail
if [ $# -lt 3 ]; then
    echo "usage: tools/simulate.sh [--cells] TOP FILE_LIST LOG [+PLUSARG..]" >&2
    exit 2
fi

# Kit cell models run without their specify blocks, so they keep only their function and the
# delays that the cell script adds
options=()
if [ "$1" = "--cells" ]; then
    options+=(-nospecify)
    shift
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
