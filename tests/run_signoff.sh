#!/usr/bin/env bash
# Whole sign-off of every level

set -u
cd "$(dirname "$0")/.."

signoff_command=${SIGNOFF:-signoff}
results=()
failed=0

# Run one step and keep its verdict
run_step() {
    local name=$1
    shift
    local log=build/signoff/$name.log
    mkdir -p build/signoff
    echo "== $name: $*"
    if "$@" > "$log" 2>&1; then
        results+=("$name: pass")
    else
        results+=("$name: FAIL, see $log")
        failed=$((failed + 1))
    fi
    tail -1 "$log"
}

# Sign off the tile first, since the top reads its views
run_step mgm_tile $signoff_command run signoff/mgm_tile.toml --out build/signoff/mgm_tile
run_step hussar_mgm $signoff_command run signoff/hussar_mgm.toml --out build/signoff/hussar_mgm

# Run the project's own checks
run_step scan_tile make --no-print-directory scan-tile
run_step scan_top make --no-print-directory scan-top
run_step fourstate make --no-print-directory fourstate
run_step flat_timing_tile make --no-print-directory flat-timing-tile
run_step flat_timing_top make --no-print-directory flat-timing-top

echo
printf '%s\n' "${results[@]}"
echo "signoff: $((${#results[@]} - failed)) passed, $failed failed"
[ $failed -eq 0 ]
