#!/usr/bin/env bash
# Flat timing of a level at the sign-off corners

set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

level=${1:-tile}
timer=${TIMER:-openroad}
threads=${THREADS:-4}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/ihp-sg13g2
tile_signoff=$(realpath -m "${TILE_SIGNOFF_DIR:-build/mgm_tile/extracted}")
top_signoff=$(realpath -m "${TOP_SIGNOFF_DIR:-build/hussar_mgm/extracted}")
tile_instances="u_tile_left u_tile_up u_tile_upleft u_tile_upright"
cell_lefs="$kit/sg13g2_stdcell/lef/sg13g2_tech.lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef"

if ! command -v "$timer" > /dev/null; then
    echo "flat: no timing tool $timer"
    echo "0 passed, 1 failed"
    exit 1
fi

# Take the register file's storage pattern from the tile's settings
regfile_cells=${REGFILE_CELLS:-$(sed -n 's/^export REGFILE_CELLS *= *//p' flow/mgm_tile/config.mk)}
if [ -z "$regfile_cells" ]; then
    echo "flat: no REGFILE_CELLS in flow/mgm_tile/config.mk"
    echo "0 passed, 1 failed"
    exit 1
fi

work=${BUILD_DIR:-build/timing}/$level
mkdir -p "$work"
summary=$work/summary.txt
: > "$summary"
passed=0
failed=0

# Write the tile's routed net lengths
# The flat session links netlists only, so the register file's nets get their
# routed lengths from the tile's DEF in a session of their own.
lengths=$(realpath -m "$work/mgm_tile_lengths.tsv")
rm -f "$lengths"
echo "flat: routed lengths of mgm_tile"
LENGTHS_LEFS=$cell_lefs LENGTHS_DEF=$(realpath -m "${TILE_DEF:-$tile_signoff/layout/final.def}") \
    LENGTHS_TABLE=$lengths "$timer" -no_init -exit -threads "$threads" tests/timing/net_lengths.tcl \
    > "$work/lengths.log" 2>&1
status=$?
verdict=$(grep -E '^lengths: (PASS|FAIL|ERROR)' "$work/lengths.log" | tail -1)
echo "${verdict:-lengths: no verdict, exit $status}"
if [ $status -eq 0 ] && [[ $verdict == "lengths: PASS"* ]] && [ -s "$lengths" ]; then
    passed=$((passed + 1))
else
    failed=$((failed + 1))
    [ -z "$verdict" ] && tail -5 "$work/lengths.log" | sed 's/^/    /'
fi

# Pick the level's netlists, parasitics and constraints
export FLAT_BLOCK_DESIGN=mgm_tile
case $level in
    tile)
        export FLAT_TOP=mgm_tile
        export FLAT_NETLISTS=$(realpath -m "${TILE_NETLIST:-$tile_signoff/layout/final.v}")
        export FLAT_SDC=$root/constraints/mgm_tile.sdc
        export FLAT_LEFS=$cell_lefs
        export FLAT_LENGTHS="{} $lengths"
        ;;
    top)
        export FLAT_TOP=hussar_mgm
        export FLAT_NETLISTS="$(realpath -m "${TOP_NETLIST:-$top_signoff/layout/final.v}") $(realpath -m "${TILE_NETLIST:-$tile_signoff/layout/final.v}")"
        export FLAT_SDC=$root/constraints/hussar_mgm.sdc
        export FLAT_LEFS=$cell_lefs
        for size in 1024x64 1024x32; do
            FLAT_LEFS+=" $kit/sg13g2_sram/lef/RM_IHPSG13_1P_${size}_c2_bm_bist.lef"
        done
        export FLAT_LENGTHS=$(for instance in $tile_instances; do printf '%s %s ' "$instance" "$lengths"; done)
        ;;
    *)
        echo "flat: unknown level $level"
        exit 2
        ;;
esac

for corner in slow fast; do
    case $corner in
        slow) extraction=slow_1p08V_125C; cells=sg13g2_stdcell_slow_1p08V_125C; srams=slow_1p08V_125C ;;
        fast) extraction=fast_1p32V_m40C; cells=sg13g2_stdcell_fast_1p32V_m40C; srams=fast_1p32V_m55C ;;
    esac

    # Read sign-off's extraction of the same corner at every level
    if [ "$level" = tile ]; then
        export FLAT_SPEF=$tile_signoff/parasitics/$extraction.spef
        export FLAT_BLOCKS=
    else
        export FLAT_SPEF=$top_signoff/parasitics/$extraction.spef
        export FLAT_BLOCKS=$(for instance in $tile_instances; do
            printf '%s %s ' "$instance" "$tile_signoff/parasitics/$extraction.spef"; done)
    fi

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
        # The register file is reported at the slow corner in func mode.
        export FLAT_CORNER=$corner FLAT_MODE=$mode FLAT_REPORT=$work/${corner}_$mode.txt
        export FLAT_REGFILE_CELLS=
        [ "$corner/$mode" = slow/func ] && FLAT_REGFILE_CELLS=$regfile_cells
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
    done
done

# Print the summary
reports=
for session in slow_func slow_shift fast_func fast_shift; do
    [ -s "$work/$session.txt" ] && reports+=" $work/$session.txt"
done
{
    printf '%-12s %10s %10s %10s %10s\n' "" "Setup WNS" "Setup TNS" "Hold WNS" "Hold TNS"
    for report in $reports; do
        grep -A1 -- '^ *Setup WNS' "$report" | tail -1
    done
    echo
    for report in $reports; do
        grep -E '^[a-z]+/[a-z]+ Edge ' "$report"
    done
    for report in $reports; do
        grep -E '^Unannotated' "$report" | sed "s|^|$(basename "$report" .txt) |"
    done
    for report in $reports; do
        sed -n '/^Register file read paths/,$p' "$report"
    done
} > "$summary"
cat "$summary"
echo "flat: reports in $work"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
