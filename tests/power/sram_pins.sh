#!/usr/bin/env bash
# SRAM pins in the workload, RTL with the pin probes bound in

set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

simulate=${SIMULATE:-$root/tools/simulate.sh}
test_name=${TEST:-workload}
period_ns=${PERIOD_NS:-8.333}
work=${BUILD_DIR:-build/power}/sram_pins
srams=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p "$work"

# Collect the RTL, the models and the probes
files=(tb/hussar_mgm_tb.sv)
files+=($(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')) || exit 1
files+=("$srams/RM_IHPSG13_1P_1024x64_c2_bm_bist.v" "$srams/RM_IHPSG13_1P_1024x32_c2_bm_bist.v"
        "$srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
        tb/models/sg13g2_slgcp_1.v tb/models/sg13g2_mux2_1.v
        tests/power/sram_probe.sv)
for file in "${files[@]}"; do
    if [ ! -f "$file" ]; then
        echo "sram_pins: FAIL, missing $file"
        exit 1
    fi
done
realpath "${files[@]}" > "$work/files.f"

# Run the workload
echo "sram_pins: simulating +test=$test_name with ${#files[@]} files"
start=$SECONDS
"$simulate" rtl hussar_mgm_tb "$work/files.f" +define+FUNCTIONAL "+test=$test_name" "+period_ns=$period_ns" \
    > "$work/sim.log" 2>&1
status=$?
echo "sram_pins: simulation took $((SECONDS - start)) s, log in $work/sim.log"
if [ $status -ne 0 ] || ! grep -q '^BENCH PASS' "$work/sim.log"; then
    grep -m 5 -iE 'error|fatal' "$work/sim.log" | sed 's/^/    /'
    echo "sram_pins: FAIL, the bench did not pass"
    exit 1
fi
grep -c -E '^(SRAMPROBE|RBPROBE|ROWPROBE)' "$work/sim.log" | sed 's/^/sram_pins: probe lines: /'
