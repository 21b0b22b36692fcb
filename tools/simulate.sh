#!/usr/bin/env bash
# Simulator call of the project's checks
#
# Usage: tools/simulate.sh gates|rtl TOP FILELIST [ARGUMENTS...]
# Both kinds run in four states from X. Gate-level runs leave out the cells'
# specify blocks, so every cell has zero delay. START_STATE (random:SEED, 0
# or 1) starts the cells' flops and latches from that value instead.

set -u
kind=$1
top=$2
files=$3
shift 3

options=(--top "$top" --seed 1 --threads "${THREADS:-4}")
case $kind in
    gates) options+=(-nospecify) ;;
    rtl) ;;
    *) echo "simulate: unknown kind $kind" >&2; exit 2 ;;
esac

# Start the cells' flops and latches from a value instead of X
if [ -n "${START_STATE:-}" ]; then
    options+=(-initreg "$START_STATE")
fi

exec poppy sim -f "$files" "${options[@]}" "$@"
