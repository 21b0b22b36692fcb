#!/usr/bin/env bash
# Trial of the fix for the unknown result data of the four-state run
#
# Usage: tests/fourstate/fix_trial.sh
# The tile's RTL with fix_trial.patch is synthesized in a copy, and the
# routed top gets a reset on the cost unit's penalty registers in a copy of
# its netlist. Only the full fix may give known results, and those must equal
# the run with the tiles' RTL.

set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

work=$root/${BUILD_DIR:-build/fourstate/fix_trial}
top_netlist=${TOP_NETLIST:-build/hussar_mgm/final/hussar_mgm.v}
routed_tile=${TILE_NETLIST:-build/mgm_tile/final/mgm_tile.v}
synthesized_tile=${SYNTH_TILE_NETLIST:-build/mgm_tile/synth/mgm_tile.v}
cycles=${CYCLES:-2400}
failures=0
rm -rf "$work"
mkdir -p "$work/rtl"

fail() {
    echo "fix-trial: FAIL, $1"
    failures=$((failures + 1))
}

for file in "$top_netlist" "$routed_tile" "$synthesized_tile"; do
    if [ ! -f "$file" ]; then
        echo "fix-trial: missing $file"
        echo "0 passed, 1 failed"
        exit 1
    fi
done

# Patch and synthesize a copy of the tile's RTL
cp rtl/mgm_tile*.sv rtl/mgm_clock_gate.sv "$work/rtl/"
if ! (cd "$work" && patch -s -p1 < "$root/tests/fourstate/fix_trial.patch"); then
    echo "fix-trial: the patch does not apply"
    echo "0 passed, 1 failed"
    exit 1
fi
echo "fix-trial: synthesizing the patched tile"
if ! make --no-print-directory tile-synth THREADS="${THREADS:-4}" TILE_BUILD="$work/mgm_tile" \
        TILE_RTL="$(ls "$work"/rtl/mgm_tile*.sv | tr '\n' ' ') $work/rtl/mgm_clock_gate.sv" \
        > "$work/synth.log" 2>&1; then
    tail -5 "$work/synth.log"
    echo "0 passed, 1 failed"
    exit 1
fi
patched_tile=$work/mgm_tile/synth/mgm_tile.v

# Reset the cost unit's penalty registers and, for a partial trial, the tile's
python3 tests/fourstate/add_reset.py "$top_netlist" "$work/hussar_mgm.v" \
    'u_cost_unit.cost_valid$_DFF_PN0_' 'u_cost_unit\.cfg_p[12]\[\d\]\$\S*' || fail "no reset for the top"
python3 tests/fourstate/add_reset.py "$routed_tile" "$work/mgm_tile_penalty.v" \
    'kind$_DFF_PN0_' '(?:p1_in|p2_in|stage_a_p1|stage_a_p2|stage_b_p2)\[\d\]\$\S*' || fail "no reset for the tile"

# Run one case and count its unknown results
run_case() {
    local name=$1 top=$2 tile=$3 tiles=${4:-netlist}
    mkdir -p "$work/$name"
    python3 tests/fourstate/probe_testbench.py tests/fourstate/fourstate_tb.sv "$work/$name/fourstate_tb.sv" \
        > /dev/null || return 1
    TESTBENCH="$work/$name/fourstate_tb.sv" TILES="$tiles" TOP_NETLIST="$top" TILE_NETLIST="$tile" \
        BUILD_DIR="$work/$name" CYCLES="$cycles" tests/fourstate/run.sh > "$work/$name/run.log" 2>&1
    local status=$?
    grep -h '^fourstate: result ' "$work/$name/"*/sim.log | awk '{print $5}' > "$work/$name/results.txt"
    unknown=$(sed -n 's/.* \([0-9][0-9]*\) results with unknown.*/\1/p' "$work/$name/run.log")
    echo "fix-trial: $name: $(grep -h 'results with unknown' "$work/$name/run.log" | sed 's/^fourstate: //')"
    [ -n "$unknown" ] || return 1
    return $status
}

run_case reference "$top_netlist" "$routed_tile" rtl || fail "the reference run did not pass"
[ "$unknown" = 0 ] && [ -s "$work/reference/results.txt" ] || fail "the reference has unknown or no results"

# Each partial fix must still give unknown results
for trial in "unfixed $work/hussar_mgm.v $synthesized_tile" \
             "penalty_only $work/hussar_mgm.v $work/mgm_tile_penalty.v" \
             "tile_only $top_netlist $patched_tile"; do
    set -- $trial
    run_case "$1" "$2" "$3" || fail "the $1 run did not pass"
    [ "${unknown:-0}" -gt 0 ] || fail "the $1 run shows no unknown results, so the trial cannot tell the fix apart"
done

# The full fix must give the reference results
run_case fixed "$work/hussar_mgm.v" "$patched_tile" || fail "the fixed run did not pass"
[ "$unknown" = 0 ] || fail "the fixed run still has unknown results"
if cmp -s "$work/reference/results.txt" "$work/fixed/results.txt"; then
    echo "fix-trial: fixed: $(wc -l < "$work/fixed/results.txt") results equal to the reference"
else
    fail "the fixed run's results differ from the reference"
fi

if [ $failures -eq 0 ]; then
    echo "fix-trial: PASS"
    echo "1 passed, 0 failed"
    exit 0
fi
echo "0 passed, 1 failed"
exit 1
