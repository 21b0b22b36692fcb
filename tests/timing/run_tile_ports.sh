#!/usr/bin/env bash
# Tile port budgets on a routed top

set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

timer=${TIMER:-openroad}
threads=${THREADS:-4}
platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/ihp-sg13g2
srams=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram
top_final=${TOP_FINAL:-build/hussar_mgm/final}
tile_final=${TILE_FINAL:-build/mgm_tile/final}
tile_views=${TILE_VIEWS:-build/mgm_tile/views}
work=${BUILD_DIR:-build/tile_ports}

if ! command -v "$timer" > /dev/null; then
    echo "tile-ports: ERROR no timing tool $timer"
    echo "tile-ports: FAIL, nothing was timed"
    exit 1
fi

# Name the inputs of each level
# A layout given as DEF is read with its LEFs, one as .odb needs none.
tile_layout=$(realpath -m "${TILE_LAYOUT:-$tile_final/mgm_tile.odb}")
tile_spef=$(realpath -m "${TILE_SPEF:-$tile_final/mgm_tile.spef}")
tile_sdc=$(realpath -m "${TILE_SDC:-constraints/mgm_tile.sdc}")
tile_libs="$platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib"
tile_lefs="$platform/lef/sg13g2_tech.lef $platform/lef/sg13g2_stdcell.lef"
top_layout=$(realpath -m "${TOP_LAYOUT:-$top_final/hussar_mgm.odb}")
top_spef=$(realpath -m "${TOP_SPEF:-$top_final/hussar_mgm.spef}")
top_sdc=$(realpath -m "${TOP_SDC:-constraints/hussar_mgm.sdc}")
top_libs=$tile_libs
top_lefs=$tile_lefs
for size in 1024x64 1024x32; do
    top_libs+=" $srams/lib/RM_IHPSG13_1P_${size}_c2_bm_bist_slow_1p08V_125C.lib"
    top_lefs+=" $srams/lef/RM_IHPSG13_1P_${size}_c2_bm_bist.lef"
done
top_libs+=" $(realpath -m "$tile_views/mgm_tile_slow.lib")"
top_lefs+=" $(realpath -m "$tile_views/mgm_tile.lef")"
export PORTS_INSTANCES=${TILE_INSTANCES:-u_tile_left u_tile_up u_tile_upleft u_tile_upright}
export PORTS_KINDS=${TILE_KINDS:-u_tile_left 0 u_tile_up 0 u_tile_upleft 1 u_tile_upright 1}

mkdir -p "$work"
work=$(realpath "$work")
rm -f "$work"/*.tsv "$work"/*.tsv.new "$work/report.txt"
start=$SECONDS

# Time the tile, then the top in each mode, one session each
# The tile runs without a sign-off mode, which leaves its scan_in paths
# timed at the core clock.
for session in tile/free top/func top/shift top/free; do
    level=${session%/*}
    mode=${session#*/}
    table=$work/$([ "$level" = tile ] && echo tile || echo "$mode").tsv
    log=${table%.tsv}.log
    if [ "$level" = tile ]; then
        export PORTS_LAYOUT=$tile_layout PORTS_SPEF=$tile_spef PORTS_SDC=$tile_sdc
        export PORTS_LIBS=$tile_libs PORTS_LEFS=$tile_lefs
    else
        export PORTS_LAYOUT=$top_layout PORTS_SPEF=$top_spef PORTS_SDC=$top_sdc
        export PORTS_LIBS=$top_libs PORTS_LEFS=$top_lefs
    fi
    export PORTS_LEVEL=$level PORTS_MODE=$mode PORTS_TABLE=$table
    session_start=$SECONDS
    "$timer" -no_init -exit -threads "$threads" tests/timing/tile_ports.tcl > "$log" 2>&1
    status=$?
    if [ $status -ne 0 ] || [ ! -s "$table" ]; then
        grep '^tile-ports: ERROR' "$log" || tail -5 "$log" | sed 's/^/    /'
        echo "tile-ports: FAIL, the $level session in $mode mode ended without its table (exit $status, $log)"
        exit 1
    fi
    echo "tile-ports: $level in $mode mode timed ($((SECONDS - session_start)) s)"
done

# Judge the figures
echo "tile-ports: timed in $((SECONDS - start)) s"
PORTS_TABLES=$work PORTS_REPORT=$work/report.txt tclsh tests/timing/tile_ports_report.tcl > "$work/report.log" 2>&1
status=$?
cat "$work/report.log"
verdict=$(tail -1 "$work/report.log")
if [ $status -eq 0 ] && [[ $verdict == "tile-ports: PASS"* ]] && [ -s "$work/report.txt" ]; then
    exit 0
fi
if [[ $verdict != "tile-ports: FAIL"* ]]; then
    echo "tile-ports: FAIL, the report ended without a verdict (exit $status)"
fi
exit 1
