#!/usr/bin/env bash
# Equivalence check on a patched copy of the RTL
#
# Usage: tests/equivalence/case.sh NAME pass|fail [UNIT]
# The copy of rtl/, design.json and designs/ with cases/NAME.patch applied is
# made under BUILD_DIR. With "fail" the check must fail, and UNIT's row must
# not be equal.

set -euo pipefail
cd "$(dirname "$0")/../.."
name=$1
expect=$2
unit=${3:-}
work=$(realpath -m "${BUILD_DIR:-build/rtl_equivalence_cases}/$name")

# Make the patched copy
rm -rf "$work"
mkdir -p "$work/source"
cp -r rtl designs design.json "$work/source/"
patch -s -p1 -d "$work/source" < "tests/equivalence/cases/$name.patch"
echo "case $name: $(grep -c '^[-+][^-+]' "tests/equivalence/cases/$name.patch") changed lines applied in $work/source"

# Run the check on the copy
set +e
BUILD_DIR="$work/check" tests/equivalence/run.sh "$work/source" > "$work/check.log" 2>&1
status=$?
set -e
grep -v "^rtl-equivalence: reference" "$work/check.log"

# Compare with the expected outcome
if [ "$expect" = "pass" ]; then
    [ $status -eq 0 ] && { echo "case $name: PASS, proved equal as expected"; exit 0; }
    echo "case $name: FAIL, expected equal"
    exit 1
fi
row=$(awk -v unit="$unit" '$1 == unit {print $3}' "$work/check/verdicts.txt" 2>/dev/null || true)
if [ $status -ne 0 ] && grep -q "^rtl-equivalence: FAIL" "$work/check.log" && [ -n "$row" ] && [ "$row" != "equal" ]; then
    echo "case $name: PASS, the check failed with $unit $row"
    exit 0
fi
echo "case $name: FAIL, the check did not catch the fault in ${unit:-the copy} (exit $status, row ${row:-missing})"
exit 1
