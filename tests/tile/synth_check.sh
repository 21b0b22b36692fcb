#!/bin/bash
# Tile synthesis check

set -eu

root=$(cd "$(dirname "$0")/../.." && pwd)
build=$root/build/tile/synth
liberty=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
netlist=${1:-}

sources="$root/rtl/mgm_tile.sv $root/rtl/mgm_tile_lane.sv $root/rtl/mgm_tile_minimum.sv \
  $root/rtl/mgm_tile_read_port.sv $root/rtl/mgm_tile_register_file.sv $root/rtl/mgm_clock_gate.sv"

mkdir -p "$build"

# Count cells with a generic mapping
# Yosys leaves high fan-out nets unbuffered, so its netlist is counted here
# but not timed.
if [ -z "$netlist" ]; then
  echo "tile: synthesizing with Yosys into $build"
  yosys -q -l "$build/yosys.log" -p "
    read_liberty -lib $liberty
    read_slang $sources --top mgm_tile
    synth -top mgm_tile -flatten
    dfflibmap -liberty $liberty
    abc -D 9800 -liberty $liberty
    opt_clean
    tee -o $build/stat.txt stat -liberty $liberty
    write_verilog -noattr $build/mgm_tile.v
  "
  grep -E '^ +[0-9]+ .*cells$|sg13g2_(dfrbp|slgcp)|Chip area' "$build/stat.txt"
  echo "tile: give the synthesized netlist of the flow as the argument to time it"
  exit 0
fi

# Time the given netlist at the slow corner
echo "tile: timing $netlist"
LIBERTY=$liberty NETLIST=$netlist CONSTRAINTS=$root/constraints/mgm_tile.sdc \
  sta -no_init -exit "$root/tests/tile/timing_check.tcl" > "$build/timing.txt" 2>&1
grep -E '^tile:|^worst slack|^tns' "$build/timing.txt"
echo "tile: full report in $build/timing.txt"
