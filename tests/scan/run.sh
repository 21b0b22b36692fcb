#!/usr/bin/env bash
# Scan shift simulation
#
# Usage: tests/scan/run.sh tile|top
# NETLIST replaces the level's routed netlist and TILE_NETLIST the tile's.
# LENGTHS="CHAIN=LENGTH ..." replaces expected lengths, to see the check fail.
# SPARES_USED names the list of spare cells that an ECO took into use.
# REFERENCE names the chains.json of an earlier netlist, whose chain lengths
# and flop order replace the stitch records.

set -u
shopt -s nullglob

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

level=${1:-tile}
simulate=${SIMULATE:-$root/tools/simulate.sh}
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
srams=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
tile_netlist=${TILE_NETLIST:-build/mgm_tile/final/mgm_tile.v}
tile_logs=(build/mgm_tile/orfs/logs/ihp-sg13g2/mgm_tile/base/*.log)

# Pick the level's netlists, models and stitch logs
case $level in
    tile)
        top=mgm_tile
        chains=2
        netlists=("${NETLIST:-$tile_netlist}")
        stitch_logs=("${tile_logs[@]}")
        trace_options=()
        defines=(+define+SCAN_CHAINS=2)
        ;;
    top)
        top=hussar_mgm
        chains=14
        netlists=("${NETLIST:-build/hussar_mgm/final/hussar_mgm.v}" "$tile_netlist")
        stitch_logs=(build/hussar_mgm/orfs/logs/ihp-sg13g2/hussar_mgm/base/*.log)
        trace_options=(--tile-chains 8 --tile-log "${tile_logs[@]}")
        defines=(+define+SCAN_CHAINS=14 +define+SCAN_TOP +define+FUNCTIONAL)
        ;;
    *)
        echo "scan: unknown level $level"
        exit 2
        ;;
esac
models=("$cells/sg13g2_stdcell.v")
if [ "$level" = top ]; then
    models+=("$srams/RM_IHPSG13_1P_1024x64_c2_bm_bist.v" "$srams/RM_IHPSG13_1P_1024x32_c2_bm_bist.v")
fi
for file in "${netlists[@]}" "${models[@]}"; do
    if [ ! -f "$file" ]; then
        echo "scan: missing $file"
        echo "0 passed, 1 failed"
        exit 1
    fi
done

work=${BUILD_DIR:-build/scan}/$level
mkdir -p "$work"
rm -f "$work/lengths.f" "$work/chains.json"

# Trace the chains and take the expected lengths from the stitch step
echo "scan: tracing the chains of $top"
read -r -a overrides <<< "${LENGTHS:-}"
if [ -n "${SPARES_USED:-}" ]; then
    trace_options+=(--spares-used "$SPARES_USED")
fi
if [ -n "${REFERENCE:-}" ]; then
    trace_options+=(--reference "$REFERENCE")
fi
python3 tests/scan/trace_chains.py --top "$top" --chains "$chains" --models "${models[@]}" \
    --json "$work/chains.json" --plusargs "$work/lengths.f" \
    --stitch-log "${stitch_logs[@]}" "${trace_options[@]}" --override "${overrides[@]}" \
    --netlists "${netlists[@]}" 2>&1 | tee "$work/trace.log"
trace_status=${PIPESTATUS[0]}
if [ ! -s "$work/lengths.f" ]; then
    echo "scan: no expected lengths, nothing simulated"
    echo "0 passed, 1 failed"
    exit 1
fi

# Shift through every chain at once
{
    printf '%s\n' "$root/tests/scan/scan_shift_tb.sv"
    realpath "${netlists[@]}"
    printf '%s\n' "$cells/sg13g2_udp.v" "${models[@]}"
    if [ "$level" = top ]; then
        printf '%s\n' "$srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
    fi
} > "$work/files.f"
echo "scan: simulating $top from X"
read -r -a lengths < <(tr '\n' ' ' < "$work/lengths.f")
start=$SECONDS
"$simulate" gates scan_shift_tb "$work/files.f" "${defines[@]}" "${lengths[@]}" > "$work/sim.log" 2>&1
sim_status=$?
grep '^scan:' "$work/sim.log"
echo "scan: simulation took $((SECONDS - start)) s, log in $work/sim.log"

passed=0
failed=0
if [ "$trace_status" -eq 0 ]; then
    passed=$((passed + 1))
else
    failed=$((failed + 1))
    echo "scan: FAIL, the traced chains or spare cells break the rule"
fi
if [ "$sim_status" -eq 0 ] && grep -q '^scan: PASS' "$work/sim.log"; then
    passed=$((passed + 1))
else
    failed=$((failed + 1))
    echo "scan: FAIL, the simulated chains differ (exit $sim_status)"
    grep -m 5 -iE 'error|fatal' "$work/sim.log" | sed 's/^/    /'
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
