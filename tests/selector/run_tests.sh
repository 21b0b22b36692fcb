#!/bin/bash
# Selector unit tests

set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/selector}
jobs=${JOBS:-4}
slots=${SLOTS:-200000}
four_state_slots=${FOUR_STATE_SLOTS:-20000}

# take the selector from rtl/, or SELECTOR_RTL to try another one
selector=${SELECTOR_RTL:-$root/rtl/mgm_selector.sv}
if [ ! -f "$selector" ]; then
  echo "selector: missing $selector"
  echo "0 passed, 1 failed"
  exit 1
fi
echo "selector: testing $selector"

sources=(
  "$root/tests/selector/tb_mgm_selector.sv"
  "$selector"
  "$root/rtl/mgm_clock_gate.sv"
  "$root/tb/models/sg13g2_slgcp_1.v"
)

passed=0
failed=0

# Run one case and count it
run_case() {
  local name=$1
  shift
  local log=$build/logs/$name.log
  if "$@" > "$log" 2>&1 && grep -q '^selector: PASS' "$log" && ! grep -q '^ERROR' "$log"; then
    passed=$((passed + 1))
    echo "pass  $name  $(grep '^selector: PASS' "$log" | sed 's/^selector: PASS, //')"
  else
    failed=$((failed + 1))
    echo "FAIL  $name  (see $log)"
    grep -m 3 -E 'ERROR|Error|FAIL' "$log" | sed 's/^/      /'
  fi
}

mkdir -p "$build/logs"

# Build with Verilator
echo "selector: building with Verilator"
verilator --binary --timing -j "$jobs" --top-module tb_mgm_selector \
  --x-assign unique --x-initial unique -Wno-fatal -Wno-lint -Wno-style \
  -Mdir "$build/verilator" -o tb_mgm_selector "${sources[@]}" \
  > "$build/logs/verilator_build.log" 2>&1 || {
  tail -20 "$build/logs/verilator_build.log"
  echo "0 passed, 1 failed"
  exit 1
}
bench=$build/verilator/tb_mgm_selector

# Sweep cost styles and slot spacing
seed=1
for style in 0 1 2 3 4 5; do
  for gaps in 0 1; do
    name=style${style}_g${gaps}
    run_case "$name" "$bench" +style=$style +gaps=$gaps +slots=$slots +seed=$seed \
      +verilator+rand+reset+2 +verilator+seed+$seed
    seed=$((seed + 1))
  done
done

# Build with Icarus for the four-state runs
# Inputs are unknown outside their valid cycles, so a stage that loads at the
# wrong time shows up as an unknown result.
echo "selector: building with Icarus"
if iverilog -g2012 -o "$build/tb_mgm_selector.vvp" -s tb_mgm_selector "${sources[@]}" \
  > "$build/logs/icarus_build.log" 2>&1; then
  for gaps in 0 1; do
    name=icarus_g${gaps}
    run_case "$name" vvp -n "$build/tb_mgm_selector.vvp" +gaps=$gaps +slots=$four_state_slots +seed=$seed
    seed=$((seed + 1))
  done
else
  grep -v 'sorry' "$build/logs/icarus_build.log" | tail -20
  failed=$((failed + 1))
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
