#!/usr/bin/env bash
# RTL equivalence with the reference commit
#
# Usage: tests/equivalence/run.sh [CANDIDATE_ROOT]
# CANDIDATE_ROOT holds rtl/, design.json and designs/ (the working tree by
# default). REFERENCE names the reference commit, BUILD_DIR the work folder.

set -euo pipefail
cd "$(dirname "$0")/../.."
project=$PWD
candidate=$(realpath "${1:-.}")
reference=${REFERENCE:-1ae235a}
work=$(realpath -m "${BUILD_DIR:-build/rtl_equivalence}")
units=${UNITS:-tests/equivalence/units.txt}
changed=${CHANGED:-tests/equivalence/changed.txt}
check=${EQUIVALENCE_SCRIPT:-tools/rtl_equivalence.sh}
start=$(date +%s)

# Extract the reference RTL from its commit
rm -rf "$work"
mkdir -p "$work/reference"
commit=$(git rev-parse --short "$reference^{commit}")
for file in $(git ls-tree -r --name-only "$commit" rtl design.json designs); do
    mkdir -p "$work/reference/$(dirname "$file")"
    git show "$commit:$file" > "$work/reference/$file"
done
echo "rtl-equivalence: reference $reference ($commit) in $work/reference, candidate $candidate"

# List the sources of one design file
sources() {
    python3 - "$1" "$2" <<'PY'
import json, os, sys
root, design = sys.argv[1], sys.argv[2]
for name in json.load(open(os.path.join(root, design)))["files"]:
    path = os.path.join(root, name)
    if not os.path.isfile(path):
        sys.exit("rtl-equivalence: %s lists %s, which is missing" % (design, name))
    print(path)
PY
}

# Read the units that differ on purpose, each with the points that may
# differ and its reason
declare -A reasons
declare -A allowed
if [ -f "$changed" ]; then
    while read -r unit points reason; do
        [[ -z "$unit" || "$unit" == \#* ]] && continue
        [ -n "$reason" ] || { echo "rtl-equivalence: FAIL, $changed gives $unit no points or no reason"; exit 1; }
        reasons[$unit]=$reason
        allowed[$unit]=$points
    done < "$changed"
fi

# Tell whether every differing point of a unit is one that may differ
# The verdict's points are a comma list, with the paired stage's after
# "paired:"; both parts must lie within the allowed list.
points_allowed() {
    local found=$1 list=$2 point
    [ "$found" != "-" ] || return 1
    for point in $(echo "$found" | sed 's/paired://g' | tr ',' ' '); do
        [[ ",$list," == *",$point,"* ]] || { echo "    point $point may not differ"; return 1; }
    done
    return 0
}

# Run every proof of the list
failed=0
passed=0
listed=0
: > "$work/verdicts.txt"
while read -r proof top design boxes; do
    [[ -z "$proof" || "$proof" == \#* ]] && continue
    [ "$boxes" = "-" ] && boxes=""
    mkdir -p "$work/$proof"
    sources "$work/reference" "$design" > "$work/$proof/reference.list"
    sources "$candidate" "$design" > "$work/$proof/candidate.list"
    proof_start=$(date +%s)
    "$check" "$work/$proof/reference.list" "$work/$proof/candidate.list" "$top" "$work/$proof/run" "$boxes" \
        > "$work/$proof/check.log" 2>&1 || true
    seconds=$(( $(date +%s) - proof_start ))
    if [ -f "$work/$proof/run/verdict" ]; then
        read -r _ verdict stage points < "$work/$proof/run/verdict"
    else
        verdict=unproved stage=crash points=-
        tail -3 "$work/$proof/check.log"
    fi
    printf "%-24s %-22s %-9s %-8s %5d s  %s\n" "$proof" "$top" "$verdict" "$stage" "$seconds" "$points" \
        | tee -a "$work/verdicts.txt"
    if [ "$verdict" = "equal" ]; then
        passed=$((passed + 1))
    elif [ -n "${reasons[$proof]:-}" ] && [ "$verdict" = "differs" ] \
            && points_allowed "$points" "${allowed[$proof]}" | tee -a "$work/verdicts.txt" \
            && [ "${PIPESTATUS[0]}" -eq 0 ]; then
        listed=$((listed + 1))
        echo "    changed on purpose: ${reasons[$proof]}" | tee -a "$work/verdicts.txt"
    else
        failed=$((failed + 1))
    fi
done < "$units"

# Close with the totals
total=$(( $(date +%s) - start ))
if [ $((passed + failed)) -eq 0 ]; then
    echo "rtl-equivalence: FAIL, no proof ran"
    exit 1
fi
echo "rtl-equivalence: $passed equal, $listed changed on purpose, $failed not, in $total s"
echo "$passed passed, $failed failed"
[ $failed -eq 0 ] && echo "rtl-equivalence: PASS" || { echo "rtl-equivalence: FAIL"; exit 1; }
