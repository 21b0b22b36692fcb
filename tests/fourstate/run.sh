#!/usr/bin/env bash
# Four-state simulation after reset
#
# Usage: tests/fourstate/run.sh
# TOP=netlist (default) runs the routed top, TOP=rtl its RTL.
# TILES=netlist (default) runs the routed tile in each tile instance, TILES=rtl its RTL.
# TOP_NETLIST and TILE_NETLIST replace the netlists, for example by a faulty copy.
# TESTBENCH replaces the testbench by a probed copy.

set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

top_view=${TOP:-netlist}
tile_view=${TILES:-netlist}
simulate=${SIMULATE:-$root/tools/simulate.sh}
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
srams=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
work=${BUILD_DIR:-build/fourstate}/${top_view}_${tile_view}
mkdir -p "$work"

# Collect the design's views
files=("${TESTBENCH:-tests/fourstate/fourstate_tb.sv}")
case $top_view in
    netlist) files+=("${TOP_NETLIST:-build/hussar_mgm/final/hussar_mgm.v}") ;;
    rtl) files+=($(ls rtl/*.sv | grep -v '/mgm_tile')) ;;
    *) echo "fourstate: TOP must be netlist or rtl"; exit 2 ;;
esac
case $tile_view in
    netlist) files+=("${TILE_NETLIST:-build/mgm_tile/final/mgm_tile.v}") ;;
    rtl) files+=(rtl/mgm_tile*.sv rtl/mgm_clock_gate.sv) ;;
    *) echo "fourstate: TILES must be netlist or rtl"; exit 2 ;;
esac
if [ "$top_view" = rtl ] && [ "$tile_view" = rtl ]; then
    kind=rtl
    files+=(tb/models/sg13g2_slgcp_1.v tb/models/sg13g2_mux2_1.v)
else
    kind=gates
    files+=("$cells/sg13g2_udp.v" "$cells/sg13g2_stdcell.v")
fi
files+=("$srams/RM_IHPSG13_1P_1024x64_c2_bm_bist.v" "$srams/RM_IHPSG13_1P_1024x32_c2_bm_bist.v"
        "$srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v")
for file in "${files[@]}"; do
    if [ ! -f "$file" ]; then
        echo "fourstate: missing $file"
        echo "0 passed, 1 failed"
        exit 1
    fi
done
realpath "${files[@]}" > "$work/files.f"

# Simulate from X with the SRAMs' functional models
echo "fourstate: top as $top_view, tiles as $tile_view, ${#files[@]} files"
start=$SECONDS
"$simulate" "$kind" fourstate_tb "$work/files.f" +define+FUNCTIONAL "+cycles=${CYCLES:-1200}" \
    > "$work/sim.log" 2>&1
status=$?
grep '^fourstate:' "$work/sim.log"
echo "fourstate: simulation took $((SECONDS - start)) s, log in $work/sim.log"

if [ $status -eq 0 ] && grep -q '^fourstate: PASS' "$work/sim.log"; then
    echo "1 passed, 0 failed"
    exit 0
fi
grep -m 5 -iE '^error|fatal' "$work/sim.log" | sed 's/^/    /'
echo "0 passed, 1 failed"
exit 1
