#!/usr/bin/env bash
# Unknown result data of the four-state run, traced and checked against defined starts
#
# Usage: tests/fourstate/trace.sh
# TILE_NETLIST replaces the routed tile, for example by a faulty copy.
# STARTS lists the defined starts (random:SEED, 0 or 1), CYCLES the run length.

set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

work=${BUILD_DIR:-build/fourstate/trace}
top_netlist=${TOP_NETLIST:-build/hussar_mgm/final/hussar_mgm.v}
tile_netlist=${TILE_NETLIST:-build/mgm_tile/final/mgm_tile.v}
scopes=${TRACE_TILES:-u_tile_left u_tile_upleft}
starts=${STARTS:-random:1 random:2 random:3 random:4 0 1}
cycles=${CYCLES:-2400}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
failures=0
rm -rf "$work"
mkdir -p "$work"

fail() {
    echo "trace: FAIL, $1"
    failures=$((failures + 1))
}

for file in "$top_netlist" "$tile_netlist" "$kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"; do
    if [ ! -f "$file" ]; then
        echo "trace: missing $file"
        echo "0 passed, 1 failed"
        exit 1
    fi
done

# Run one case of the four-state testbench
# Arguments: name, tile view, start of the cells and SRAMs (or x), probe options
run_case() {
    local name=$1 tiles=$2 start=$3
    shift 3
    mkdir -p "$work/$name"
    python3 tests/fourstate/probe_testbench.py tests/fourstate/fourstate_tb.sv "$work/$name/fourstate_tb.sv" \
        --netlist "$top_netlist" "$@" > "$work/$name/probe.log" 2>&1 || { cat "$work/$name/probe.log"; return 1; }
    local state=()
    [ "$start" != x ] && state=(START_STATE="$start")
    env "${state[@]}" TESTBENCH="$work/$name/fourstate_tb.sv" TILES="$tiles" TOP_NETLIST="$top_netlist" \
        TILE_NETLIST="$tile_netlist" BUILD_DIR="$work/$name" CYCLES="$cycles" tests/fourstate/run.sh \
        > "$work/$name/run.log" 2>&1
    local status=$?
    grep '^fourstate: result ' "$work/$name/"*/sim.log | sed 's/.*fourstate: //' > "$work/$name/results.txt"
    echo "trace: $name: $(grep -h 'results with unknown' "$work/$name/run.log" | sed 's/^fourstate: //')"
    return $status
}

# Count results that differ from the reference or carry unknown bits
compare() {
    local name=$1
    python3 - "$work/reference/results.txt" "$work/$name/results.txt" <<'EOF'
import sys
reference = [line.split()[3] for line in open(sys.argv[1])]
results = [line.split()[3] for line in open(sys.argv[2])]
unknown = sum(1 for value in results if any(c in 'xXzZ' for c in value))
differ = sum(1 for a, b in zip(reference, results) if a != b)
print(f"{len(results)} results, {len(reference)} in the reference, {unknown} with unknown bits, {differ} differ")
sys.exit(0 if results and len(results) == len(reference) and unknown == 0 and differ == 0 else 1)
EOF
}

# Reference: the routed top with the tiles' RTL, from X
echo "trace: reference run, routed top with the tiles' RTL, $cycles cycles"
if run_case reference rtl x --dump "$work/reference/dump.vcd" --scope u_tile_left; then
    python3 tests/fourstate/trace_unknown.py --dump "$work/reference/dump.vcd" --scope fourstate_tb.dut.u_tile_left \
        --show penalty_change penalty_clk p1_in stage_b_p2 select_change second_stored --limit 4 \
        || fail "the reference dump has no penalty or select signals"
else
    fail "the reference run did not pass"
fi
if [ ! -s "$work/reference/results.txt" ] || grep -q 'data [0-9a-f]*[xXzZ]' "$work/reference/results.txt"; then
    fail "the reference has no results or unknown result data"
fi

# Trace the routed run from X into the top and the tiles
echo "trace: routed top and tiles from X"
run_case routed netlist x --dump "$work/routed/dump.vcd" $(printf -- '--scope %s ' $scopes) \
    || fail "the routed run did not pass"
libraries=(--library "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
           --library "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_1024x64_c2_bm_bist.v"
           --library "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_1024x32_c2_bm_bist.v"
           --liberty "$kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib")
python3 tests/fourstate/trace_unknown.py --netlist "$top_netlist" --module hussar_mgm "${libraries[@]}" \
    --library "$tile_netlist" --dump "$work/routed/dump.vcd" --scope fourstate_tb.dut \
    --watch out_tdata --valid out_tvalid > "$work/routed/trace_top.log" 2>&1 \
    || fail "the trace of the top did not finish"
grep -E 'stage|origin|also from|origins|FAIL' "$work/routed/trace_top.log" | sed 's/^/    /' | cut -c1-240
for scope in $scopes; do
    python3 tests/fourstate/trace_unknown.py --netlist "$tile_netlist" --module mgm_tile "${libraries[@]}" \
        --dump "$work/routed/dump.vcd" --scope "fourstate_tb.dut.$scope" --watch agg_data --valid agg_valid \
        > "$work/routed/trace_$scope.log" 2>&1 || fail "the trace of $scope did not finish"
    echo "trace: $scope"
    grep -E 'unknown at|origin|GATE|never clocked|origins|FAIL' "$work/routed/trace_$scope.log" | sed 's/^/    /' | cut -c1-240
done

# Start every flop, latch and SRAM word from a defined value, as silicon does
for start in $starts; do
    name=start_${start/:/_}
    run_case "$name" netlist "$start" --sram-start "$start" || fail "the run from $start did not pass"
    summary=$(compare "$name") || fail "the run from $start does not match the reference"
    echo "trace: $name: $summary"
done

if [ $failures -eq 0 ]; then
    echo "trace: PASS, every defined start gives the reference results"
    echo "1 passed, 0 failed"
    exit 0
fi
echo "0 passed, 1 failed"
exit 1
