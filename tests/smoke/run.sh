#!/usr/bin/env bash
# Top-level smoke test
#
# Usage: tests/smoke/run.sh
# BUILD_DIR sets the scratch folder (default build/smoke).

set -eu

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

build_dir=${BUILD_DIR:-build/smoke}
jobs=${JOBS:-4}
sram_dir=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p "$build_dir"

# Make the pixels and, from the model, the expected results
echo "generating the frames"
python3 tests/smoke/gen_smoke.py "$build_dir"

# Build the block with the kit's SRAM models and the clock gate model
echo "building"
verilator --binary --timing --assert -j "$jobs" -Wno-fatal -Wno-lint -Wno-style \
    +define+FUNCTIONAL --timescale 1ns/1ps \
    --top-module smoke_tb --Mdir "$build_dir/obj_dir" -o smoke_tb \
    tests/smoke/smoke_tb.sv rtl/*.sv tb/models/sg13g2_slgcp_1.v tb/models/sg13g2_mux2_1.v \
    "$sram_dir/RM_IHPSG13_1P_1024x64_c2_bm_bist.v" \
    "$sram_dir/RM_IHPSG13_1P_1024x32_c2_bm_bist.v" \
    "$sram_dir/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    > "$build_dir/build.log" 2>&1 || { grep -E '^%Error' "$build_dir/build.log" | head; exit 1; }

# Run and keep the log
echo "running"
"$build_dir/obj_dir/smoke_tb" "+data=$build_dir" | tee "$build_dir/smoke.log"
grep -q '^SMOKE PASS' "$build_dir/smoke.log"
