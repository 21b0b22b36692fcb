#!/usr/bin/env bash
# Simulator call of the project's checks
#
# Usage: tools/simulate.sh gates|rtl TOP FILELIST [ARGUMENTS...]
# Both kinds run in four states from X. Gate-level runs leave out the cells'
# specify blocks, so every cell has zero delay.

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

exec poppy sim -f "$files" "${options[@]}" "$@"
