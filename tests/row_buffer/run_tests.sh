#!/bin/bash
# Row buffer unit tests

set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build=$root/build/row_buffer
jobs=${JOBS:-4}
slots=${SLOTS:-200000}
sram_models=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

sources=(
  "$root/tests/row_buffer/tb_mgm_row_buffer.sv"
  "$root/rtl/mgm_row_buffer.sv"
  "$root/rtl/mgm_sram_1024x64.sv"
  "$root/rtl/mgm_clock_gate.sv"
  "$root/tb/models/sg13g2_slgcp_1.v"
  "$sram_models/RM_IHPSG13_1P_1024x64_c2_bm_bist.v"
  "$sram_models/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
)

passed=0
failed=0

# Run one case and count it
run_case() {
  local name=$1
  shift
  local log=$build/logs/$name.log
  if "$@" > "$log" 2>&1 && grep -qE ': PASS|DONE \(PASS' "$log" && ! grep -q '^ERROR' "$log"; then
    passed=$((passed + 1))
    echo "pass  $name  $(grep -m 1 -E '^[a-z ]+: PASS, ' "$log" | sed 's/^.*: PASS, //')"
  else
    failed=$((failed + 1))
    echo "FAIL  $name  (see $log)"
    grep -m 3 -E 'ERROR|Error|Assertion|FAIL' "$log" | sed 's/^/      /'
  fi
}

mkdir -p "$build/logs"

# Walk the states of the prefetch queue
run_case queue_states python3 "$root/tests/row_buffer/queue_states.py"

# Prove the queue invariants on the RTL
run_case queue_proof bash -c "cd '$root/tests/row_buffer' && sby -f -d '$build/formal' row_buffer.sby"

# Build with Verilator
echo "row buffer: building with Verilator"
verilator --binary --timing -j "$jobs" --top-module tb_mgm_row_buffer \
  +define+FUNCTIONAL --x-assign unique --x-initial unique \
  -Wno-fatal -Wno-lint -Wno-style \
  -Mdir "$build/verilator" -o tb_mgm_row_buffer "${sources[@]}" \
  > "$build/logs/verilator_build.log" 2>&1 || {
  tail -20 "$build/logs/verilator_build.log"
  echo "0 passed, 1 failed"
  exit 1
}
bench=$build/verilator/tb_mgm_row_buffer

# Sweep widths and slot patterns
seed=1
for width in 64 65 639 640; do
  for gaps in 0 1 2; do
    name=w${width}_g${gaps}
    run_case "$name" "$bench" +width=$width +gaps=$gaps +slots=$slots +seed=$seed \
      +verilator+rand+reset+2 +verilator+seed+$seed
    seed=$((seed + 1))
  done
done

# Change the width between segments, with and without the idle rows
for settle in 1 0; do
  for gaps in 0 1 2; do
    name=mixed_s${settle}_g${gaps}
    run_case "$name" "$bench" +mixed=1 +segment=3000 +settle=$settle +gaps=$gaps +slots=$slots +seed=$seed \
      +verilator+rand+reset+2 +verilator+seed+$seed
    seed=$((seed + 1))
  done
done

# Reset the core in the middle of the stream
name=mixed_resets
run_case "$name" "$bench" +mixed=1 +segment=2000 +gaps=1 +resets=1 +slots=$slots +seed=$seed \
  +verilator+rand+reset+2 +verilator+seed+$seed
seed=$((seed + 1))

# Build with Icarus for the four-state runs
# The SRAMs start unknown and the tile chunks are unknown outside agg_valid,
# so any control that reads data would turn rb_valid unknown.
echo "row buffer: building with Icarus"
if iverilog -g2012 -gsupported-assertions -DFUNCTIONAL -o "$build/tb_mgm_row_buffer.vvp" -s tb_mgm_row_buffer "${sources[@]}" \
  > "$build/logs/icarus_build.log" 2>&1; then
  for width in 64 65; do
    name=icarus_w${width}
    run_case "$name" vvp -n "$build/tb_mgm_row_buffer.vvp" \
      +width=$width +gaps=1 +slots=20000 +seed=$seed
    seed=$((seed + 1))
  done
  name=icarus_mixed
  run_case "$name" vvp -n "$build/tb_mgm_row_buffer.vvp" \
    +mixed=1 +segment=1500 +settle=0 +gaps=2 +slots=20000 +seed=$seed
else
  grep -v 'sorry' "$build/logs/icarus_build.log" | tail -20
  failed=$((failed + 1))
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
