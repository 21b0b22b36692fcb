#!/bin/bash
# Tile unit tests

set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build=$root/build/tile
jobs=${JOBS:-4}

sources=(
  "$root/tests/tile/tb_mgm_tile.sv"
  "$root/rtl/mgm_tile.sv"
  "$root/rtl/mgm_tile_lane.sv"
  "$root/rtl/mgm_tile_minimum.sv"
  "$root/rtl/mgm_tile_read_port.sv"
  "$root/rtl/mgm_tile_register_file.sv"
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
  if "$@" > "$log" 2>&1 && grep -q '^tile: PASS' "$log"; then
    passed=$((passed + 1))
    echo "pass  $name  $(grep '^tile: PASS' "$log" | sed 's/^tile: PASS, //')"
  else
    failed=$((failed + 1))
    echo "FAIL  $name  (see $log)"
    grep -m 3 -E 'Error|ERROR|FAIL' "$log" | sed 's/^/      /'
  fi
}

mkdir -p "$build/logs"

# Build with Verilator
echo "tile: building with Verilator"
verilator --binary --timing -j "$jobs" --top-module tb_mgm_tile \
  --x-assign unique --x-initial unique \
  -Mdir "$build/verilator" -o tb_mgm_tile "${sources[@]}" \
  > "$build/logs/verilator_build.log" 2>&1 || {
  tail -20 "$build/logs/verilator_build.log"
  echo "0 passed, 1 failed"
  exit 1
}

# Sweep kinds, widths, gaps and fills
seed=1
for kind in 0 1; do
  for width in 7 8; do
    for gaps in 0 1; do
      for feed in 0 1; do
        for abandon in 0 1; do
          name=verilator_k${kind}_w${width}_g${gaps}_f${feed}_a${abandon}
          run_case "$name" "$build/verilator/tb_mgm_tile" \
            +kind=$kind +width=$width +height=6 +frames=5 +gaps=$gaps +feed=$feed +abandon=$abandon +seed=$seed \
            +verilator+rand+reset+2 +verilator+seed+$seed +verilator+error+limit+10
          seed=$((seed + 1))
        done
      done
    done
  done
  for width in 3 16; do
    name=verilator_k${kind}_w${width}_long
    run_case "$name" "$build/verilator/tb_mgm_tile" \
      +kind=$kind +width=$width +height=8 +frames=12 +gaps=1 +abandon=1 +seed=$seed \
      +verilator+rand+reset+2 +verilator+seed+$seed +verilator+error+limit+10
    seed=$((seed + 1))
  done
  name=verilator_k${kind}_stress
  run_case "$name" "$build/verilator/tb_mgm_tile" \
    +kind=$kind +width=8 +height=6 +frames=6 +feed=1 +stress=1 +seed=$seed \
    +verilator+rand+reset+2 +verilator+seed+$seed +verilator+error+limit+10
  seed=$((seed + 1))
done

# Build with Icarus for the four-state runs
# Inputs are driven unknown outside their valid cycles, so any read of an
# unwritten entry that is not masked shows up as X on agg_data.
echo "tile: building with Icarus"
if iverilog -g2012 -o "$build/tb_mgm_tile.vvp" -s tb_mgm_tile "${sources[@]}" \
  > "$build/logs/icarus_build.log" 2>&1; then
  for kind in 0 1; do
    for width in 7 8; do
      for gaps in 0 1; do
        name=icarus_k${kind}_w${width}_g${gaps}
        run_case "$name" vvp -n "$build/tb_mgm_tile.vvp" \
          +kind=$kind +width=$width +height=5 +frames=3 +gaps=$gaps +feed=$gaps +abandon=1 +seed=$seed
        seed=$((seed + 1))
      done
    done
  done
else
  grep -v 'sorry' "$build/logs/icarus_build.log" | tail -20
  failed=$((failed + 1))
fi

# Run a synthesized netlist when one is given
# The kit's cell models take Icarus about a minute and a half per case.
if [ -n "${NETLIST:-}" ]; then
  cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
  echo "tile: building $NETLIST with the kit's cell models"
  if iverilog -g2012 -gspecify -o "$build/tb_mgm_tile_gates.vvp" -s tb_mgm_tile \
    "$root/tests/tile/tb_mgm_tile.sv" "$NETLIST" "$cells/sg13g2_udp.v" "$cells/sg13g2_stdcell.v" \
    > "$build/logs/gates_build.log" 2>&1; then
    for kind in 0 1; do
      run_case gates_k$kind vvp -n "$build/tb_mgm_tile_gates.vvp" \
        +kind=$kind +width=7 +height=5 +frames=3 +gaps=1 +abandon=1 +seed=$seed
      seed=$((seed + 1))
    done
  else
    grep -v 'sorry\|Timing checks' "$build/logs/gates_build.log" | tail -20
    failed=$((failed + 1))
  fi
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
