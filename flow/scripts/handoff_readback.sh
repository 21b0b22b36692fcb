#!/usr/bin/env bash
# Read-back of the hand-off views

set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

timer=${TIMER:-openroad}
threads=${THREADS:-4}
handoff=$(realpath -m "${HANDOFF:-build/handoff}")
work=$(realpath -m "${BUILD_DIR:-build/handoff_readback}")
platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/ihp-sg13g2
srams=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib
passed=0
failed=0

if ! command -v "$timer" > /dev/null; then
    echo "readback: no timing tool $timer"
    echo "0 passed, 1 failed"
    exit 1
fi
mkdir -p "$work"

# Run one session and judge its log
# The netlist leaves out the antenna diodes that the SPEF holds, a session
# without LEF can only time, the tiles' tied pins are reported as within a
# model, and the probe leaves most of the block's inputs open, so those
# warnings are expected. Any other warning or error fails the
# session.
session() {
    local name=$1
    local log=$work/$name.log
    echo "== $name"
    HANDOFF_WORK=$work "$timer" -no_init -exit -threads "$threads" flow/scripts/handoff_check.tcl > "$log" 2>&1
    local status=$?
    grep -E '^(timer|placer|readback):|^Found [0-9]+ |^ [a-z_]+$|^worst slack|^(u_block/|data_out )' "$log" \
        | grep -v '^readback: PASS' | sed 's/^/    /'
    local unexpected
    unexpected=$(grep -E '^\[(WARNING|ERROR)|^Error' "$log" \
        | grep -vE 'STA-16(47|54)\].* has no (pin|node) (ANTENNA|tile_antenna)_[0-9]+:A\.$|STA-1647\] message limit|LPN-0068|STA-3793|STA-9701\].* first u_block/' \
        | head -5)
    local diodes
    diodes=$(grep -cE 'STA-1647\].* has no pin (ANTENNA|tile_antenna)_' "$log")
    [ "$diodes" -gt 0 ] && echo "    timer: $diodes SPEF pins of antenna diodes not in the netlist (STA-1647)"
    if [ $status -eq 0 ] && grep -q '^readback: PASS' "$log" && [ -z "$unexpected" ]; then
        echo "readback: $name ok"
        passed=$((passed + 1))
    else
        echo "readback: $name FAIL, exit $status, see $log"
        [ -n "$unexpected" ] && echo "$unexpected" | sed 's/^/    /'
        failed=$((failed + 1))
    fi
}

for level in mgm_tile hussar_mgm; do
    export HANDOFF_LEVEL=$level HANDOFF_LEVEL_DIR=$handoff/$level
    export HANDOFF_TECH_LEF=$platform/lef/sg13g2_tech.lef
    if [ ! -d "$HANDOFF_LEVEL_DIR" ]; then
        echo "readback: no folder $HANDOFF_LEVEL_DIR, run make handoff first"
        failed=$((failed + 1))
        continue
    fi
    case $level in
        mgm_tile)
            export HANDOFF_PROBE="clk cost_valid agg_valid"
            export HANDOFF_CLOCKS="clk 8.333"
            ;;
        hussar_mgm)
            export HANDOFF_PROBE="clk in_tvalid out_tvalid"
            export HANDOFF_CLOCKS="clk 8.333 ring_clk 40"
            ;;
    esac

    # Read each Liberty view alone, and the abstract with the slow one
    for corner in slow typ fast; do
        HANDOFF_STEP=views HANDOFF_CORNER=$corner session "${level}_views_$corner"
    done

    # Check each view's clock tree arcs against the timer at its corner
    # The SRAMs' only fast corner is fast_1p32V_m55C.
    for corner in slow typ fast; do
        case $corner in
            slow) extraction=slow_1p08V_125C sram=slow_1p08V_125C ;;
            typ) extraction=typ_1p20V_25C sram=typ_1p20V_25C ;;
            fast) extraction=fast_1p32V_m40C sram=fast_1p32V_m55C ;;
        esac
        libs="$platform/lib/sg13g2_stdcell_$extraction.lib"
        blocks=
        if [ $level = hussar_mgm ]; then
            for size in 1024x64 1024x32; do
                libs+=" $srams/RM_IHPSG13_1P_${size}_c2_bm_bist_$sram.lib"
            done
            libs+=" $handoff/mgm_tile/mgm_tile_$corner.lib"
            blocks="mgm_tile $handoff/mgm_tile/mgm_tile_$corner.lib"
        fi
        HANDOFF_STEP=tree HANDOFF_CORNER=$corner HANDOFF_EXTRACTION=$extraction HANDOFF_LIBS=$libs \
            HANDOFF_BLOCKS=$blocks session "${level}_tree_$corner"
    done

    # Check that every clock tree arc falls from slow to typ to fast
    echo "== ${level}_tree_order"
    order=$(for corner in slow typ fast; do
        sed -nE "s/^timer: (\S+) (\S+) ([-0-9.]+) ns in the view.*/$corner \1 \2 \3/p" "$work/${level}_tree_$corner.log"
    done | awk '
        { arc = $2 " " $3; value[$1, arc] = $4; arcs[arc] = 1 }
        END {
            for (arc in arcs) {
                if (!(("slow", arc) in value) || !(("typ", arc) in value) || !(("fast", arc) in value)) {
                    print "ERROR " arc " is missing at a corner"
                } else if (value["slow", arc] > value["typ", arc] && value["typ", arc] > value["fast", arc]) {
                    print "ok " arc ": slow " value["slow", arc] " > typ " value["typ", arc] " > fast " value["fast", arc]
                } else {
                    print "ERROR " arc ": slow " value["slow", arc] ", typ " value["typ", arc] ", fast " value["fast", arc]
                }
            }
        }' | sort -k2)
    echo "$order" | sed 's/^/    /'
    if [ -n "$order" ] && ! echo "$order" | grep -q '^ERROR'; then
        echo "readback: ${level}_tree_order ok"
        passed=$((passed + 1))
    else
        echo "readback: ${level}_tree_order FAIL"
        failed=$((failed + 1))
    fi

    # Link the netlist at the slow corner and read each mode's constraints
    libs="$platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib"
    if [ $level = hussar_mgm ]; then
        for size in 1024x64 1024x32; do
            libs+=" $srams/RM_IHPSG13_1P_${size}_c2_bm_bist_slow_1p08V_125C.lib"
        done
        libs+=" $handoff/mgm_tile/mgm_tile_slow.lib"
    fi
    for mode in func shift; do
        HANDOFF_STEP=sdc HANDOFF_CORNER=slow HANDOFF_MODE=$mode HANDOFF_LIBS=$libs session "${level}_sdc_$mode"
    done
done

echo
echo "readback: $passed passed, $failed failed"
[ $failed -eq 0 ]
