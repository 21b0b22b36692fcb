#!/usr/bin/env bash
# Top-level testbench runs

set -u

elapsed() {
    awk -v from="$1" -v to="$(date +%s.%N)" 'BEGIN { printf "%.1f", to - from }'
}

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

build_dir=${BUILD_DIR:-build/bench}
period_ns=${PERIOD_NS:-8.333}
jobs=${JOBS:-4}

# take the sources from design.json, or RTL to try other ones
if [ -n "${RTL:-}" ]; then
    read -r -a rtl_files <<< "$RTL"
elif [ -f design.json ]; then
    rtl_files=($(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'))
else
    rtl_files=(rtl/*.sv)
fi

# add the SRAM and clock gate models
sram_dir=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
model_files=(
    "$sram_dir/RM_IHPSG13_1P_1024x64_c2_bm_bist.v"
    "$sram_dir/RM_IHPSG13_1P_1024x32_c2_bm_bist.v"
    "$sram_dir/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
    tb/models/sg13g2_slgcp_1.v
    tb/models/sg13g2_mux2_1.v
)

# pick the tests, by default those of design.json
if [ $# -gt 0 ]; then
    tests=("$@")
elif [ -f design.json ]; then
    tests=($(python3 -c 'import json
for run in json.load(open("design.json"))["bench"]["plusargs"]:
    print(run.split("+test=")[1].split()[0])'))
else
    tests=($(ls tests/cases))
fi

# build the bench
mkdir -p "$build_dir"
echo "building the bench with ${#rtl_files[@]} RTL files"
start=$(date +%s.%N)
if ! verilator --binary --timing -j "$jobs" -Wno-fatal -Wno-lint -Wno-style \
        +define+FUNCTIONAL --timescale 1ns/1ps \
        --top-module hussar_mgm_tb --Mdir "$build_dir/obj_dir" -o hussar_mgm_tb \
        tb/hussar_mgm_tb.sv "${rtl_files[@]}" "${model_files[@]}" \
        > "$build_dir/build.log" 2>&1; then
    grep -E '^%Error' "$build_dir/build.log" | head -20
    echo "build failed, see $build_dir/build.log"
    exit 1
fi
echo "built in $(elapsed "$start") s"
built=$(date +%s.%N)

# run each test from the project root
passed=0
failed=0
for test in "${tests[@]}"; do
    log=$build_dir/$test.log
    begin=$(date +%s.%N)
    "$build_dir/obj_dir/hussar_mgm_tb" "+test=$test" "+period_ns=$period_ns" > "$log" 2>&1
    status=$?
    seconds=$(elapsed "$begin")

    # Skip the simulator's own closing lines, which start with "- ".
    last=$(grep -v '^- ' "$log" | tail -n 1)
    if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' "$log"; then
        passed=$((passed + 1))
        verdict=PASS
    else
        failed=$((failed + 1))
        verdict=FAIL
    fi
    figures=$(grep '^FIGURE' "$log" | awk '{printf " %s=%s", $2, $3}')
    printf '%-14s %s %6s s%s\n' "$test" "$verdict" "$seconds" "$figures"
    if [ $verdict = FAIL ]; then
        grep -m 3 -E '^ERROR|%Error|%Fatal' "$log" | sed 's/^/    /'
    fi
done

echo "runs took $(elapsed "$built") s"
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
