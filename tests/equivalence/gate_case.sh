#!/usr/bin/env bash
# Clock gates read as enables, on a small case
#
# The reference has enabled registers on the free clock. The gated copy
# moves both behind clock gates and must prove equal; the narrowed copy drops
# one term of an enable and must differ.

set -euo pipefail
cd "$(dirname "$0")/../.."
project=$PWD
work=$(realpath -m "${BUILD_DIR:-build/rtl_equivalence_cases}/gate_case")
check=${EQUIVALENCE_SCRIPT:-tools/rtl_equivalence.sh}
rm -rf "$work"
mkdir -p "$work"
failed=0

printf "%s\n" "$project/rtl/mgm_clock_gate.sv" "$project/tests/equivalence/gate_case/reference.sv" > "$work/reference.list"
for variant in gated:equal narrowed:differs; do
    name=${variant%%:*}
    expect=${variant#*:}
    printf "%s\n" "$project/rtl/mgm_clock_gate.sv" "$project/tests/equivalence/gate_case/$name.sv" > "$work/$name.list"
    "$check" "$work/reference.list" "$work/$name.list" gate_case "$work/$name" "" > "$work/$name.log" 2>&1 || true
    read -r _ verdict stage points < "$work/$name/verdict" || verdict=missing
    if [ "$verdict" = "$expect" ]; then
        echo "gate case $name: $verdict ($stage) $points, as expected"
    else
        echo "gate case $name: $verdict ($stage) $points, expected $expect"
        failed=1
    fi
done
[ $failed -eq 0 ] && echo "gate case: PASS" || { echo "gate case: FAIL"; exit 1; }
