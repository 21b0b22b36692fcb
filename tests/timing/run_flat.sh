#!/usr/bin/env bash
# Flat timing of a level
#
# Usage: tests/timing/run_flat.sh tile|top
# TIMER names the timing tool, which must take OpenROAD's Tcl. TOP_SPEF,
# TILE_SPEF, TOP_NETLIST and TILE_NETLIST replace the level's files.

set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

level=${1:-tile}
timer=${TIMER:-openroad}
threads=${THREADS:-4}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/ihp-sg13g2
tile_final=build/mgm_tile/final
top_final=build/hussar_mgm/final
tile_instances="u_tile_left u_tile_up u_tile_upleft u_tile_upright"

if ! command -v "$timer" > /dev/null; then
    echo "flat: no timing tool $timer"
    echo "0 passed, 1 failed"
    exit 1
fi

# Pick the level's netlists, parasitics and constraints
case $level in
    tile)
        export FLAT_TOP=mgm_tile
        export FLAT_NETLISTS=$(realpath -m "${TILE_NETLIST:-$tile_final/mgm_tile.v}")
        export FLAT_SPEF=$(realpath -m "${TILE_SPEF:-$tile_final/mgm_tile.spef}")
        export FLAT_BLOCKS=
        export FLAT_SDC=$root/constraints/mgm_tile.sdc
        export FLAT_LEFS="$kit/sg13g2_stdcell/lef/sg13g2_tech.lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef"
        ;;
    top)
        export FLAT_TOP=hussar_mgm
        tile_netlist=$(realpath -m "${TILE_NETLIST:-$tile_final/mgm_tile.v}")
        tile_spef=$(realpath -m "${TILE_SPEF:-$tile_final/mgm_tile.spef}")
        export FLAT_NETLISTS="$(realpath -m "${TOP_NETLIST:-$top_final/hussar_mgm.v}") $tile_netlist"
        export FLAT_SPEF=$(realpath -m "${TOP_SPEF:-$top_final/hussar_mgm.spef}")
        export FLAT_BLOCKS=$(for instance in $tile_instances; do printf '%s %s ' "$instance" "$tile_spef"; done)
        export FLAT_SDC=$root/constraints/hussar_mgm.sdc
        export FLAT_LEFS="$kit/sg13g2_stdcell/lef/sg13g2_tech.lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef"
        for size in 1024x64 1024x32; do
            FLAT_LEFS+=" $kit/sg13g2_sram/lef/RM_IHPSG13_1P_${size}_c2_bm_bist.lef"
        done
        ;;
    *)
        echo "flat: unknown level $level"
        exit 2
        ;;
esac

work=${BUILD_DIR:-build/timing}/$level
mkdir -p "$work"
summary=$work/summary.txt
: > "$summary"

passed=0
failed=0
for corner in slow fast; do
    case $corner in
        slow) cells=sg13g2_stdcell_slow_1p08V_125C; srams=slow_1p08V_125C ;;
        fast) cells=sg13g2_stdcell_fast_1p32V_m40C; srams=fast_1p32V_m55C ;;
    esac
    # Take the cells' Liberty from the flow's platform, which the layout and
    # sign-off also read; the kit's newer revision times hold differently.
    export FLAT_LIBS="$platform/lib/$cells.lib"
    if [ "$level" = top ]; then
        for size in 1024x64 1024x32; do
            FLAT_LIBS+=" $kit/sg13g2_sram/lib/RM_IHPSG13_1P_${size}_c2_bm_bist_$srams.lib"
        done
    fi
    for mode in func shift; do

        # Time one corner and mode in a session of its own
        export FLAT_CORNER=$corner FLAT_MODE=$mode FLAT_REPORT=$work/${corner}_$mode.txt
        log=$work/${corner}_$mode.log
        rm -f "$FLAT_REPORT"
        start=$SECONDS
        "$timer" -no_init -exit -threads "$threads" flow/scripts/flat_timing.tcl > "$log" 2>&1
        status=$?
        verdict=$(grep -E '^flat: (PASS|FAIL|ERROR)' "$log" | tail -1)
        echo "${verdict:-flat: no verdict, exit $status} ($((SECONDS - start)) s)"
        if [ $status -eq 0 ] && [[ $verdict == "flat: PASS"* ]] && [ -s "$FLAT_REPORT" ]; then
            passed=$((passed + 1))
        else
            failed=$((failed + 1))
            [ -z "$verdict" ] && tail -5 "$log" | sed 's/^/    /'
        fi
        if [ -s "$FLAT_REPORT" ]; then
            grep -A1 -- '^ *Setup WNS' "$FLAT_REPORT" | tail -1 >> "$summary"
            grep '^Unannotated' "$FLAT_REPORT" | sed "s|^|$corner/$mode |" >> "$summary"
        fi
    done
done

# Print the summary
printf '%-12s %10s %10s %10s %10s\n' "" "Setup WNS" "Setup TNS" "Hold WNS" "Hold TNS"
grep -v Unannotated "$summary"
grep Unannotated "$summary"
echo "flat: reports in $work"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
