#!/usr/bin/env bash
# Whole sign-off of every level
#
# SIGNOFF_FLAGS adds flags to both whole runs, for example --release --record.

set -u
cd "$(dirname "$0")/.."

signoff_command=${SIGNOFF:-signoff}
flags=${SIGNOFF_FLAGS:-}
results=()
failed=0
mkdir -p build/signoff

# Run one step and keep its verdict
run_step() {
    local name=$1
    shift
    local log=build/signoff/$name.log
    local start=$SECONDS
    echo "== $name: $*"
    if "$@" > "$log" 2>&1; then
        results+=("$name: pass ($((SECONDS - start)) s)")
    else
        results+=("$name: FAIL ($((SECONDS - start)) s), see $log")
        failed=$((failed + 1))
    fi
    tail -1 "$log"
}

# Sign off the tile first, since the top reads its views
run_step extract_tile tests/extract_parasitics.sh mgm_tile
run_step mgm_tile $signoff_command run signoff/mgm_tile.toml $flags --out build/signoff/mgm_tile
run_step extract_top tests/extract_parasitics.sh hussar_mgm

# Check the antennas of the top's GDS beside the top's run
echo "== antenna_strict: make antenna-strict, in the background"
antenna_start=$SECONDS
make --no-print-directory antenna-strict > build/signoff/antenna_strict.log 2>&1 &
antenna_job=$!
run_step hussar_mgm $signoff_command run signoff/hussar_mgm.toml $flags --out build/signoff/hussar_mgm

# Run the project's own checks
run_step scan_tile make --no-print-directory scan-tile
run_step scan_top make --no-print-directory scan-top
run_step fourstate make --no-print-directory fourstate
run_step floorplan_tile make --no-print-directory tile-check
run_step floorplan_top make --no-print-directory top-check
run_step regfile_tile make --no-print-directory tile-regfile-routed
run_step flat_timing_tile make --no-print-directory flat-timing-tile
run_step flat_timing_top make --no-print-directory flat-timing-top
run_step tile_ports make --no-print-directory tile-ports
run_step detours_top make --no-print-directory detours-top
run_step diodes_top make --no-print-directory diodes-top
run_step antenna_strict_tile make --no-print-directory antenna-strict-tile
if wait $antenna_job; then
    results+=("antenna_strict: pass ($((SECONDS - antenna_start)) s)")
else
    results+=("antenna_strict: FAIL ($((SECONDS - antenna_start)) s), see build/signoff/antenna_strict.log")
    failed=$((failed + 1))
fi
tail -1 build/signoff/antenna_strict.log

echo
printf '%s\n' "${results[@]}"
echo "signoff: $((${#results[@]} - failed)) passed, $failed failed"
[ $failed -eq 0 ]
