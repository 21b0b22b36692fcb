#!/usr/bin/env bash
# Planted faults of the power scripts

set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

top_run=${TOP_RUN:?TOP_RUN must name a power run of the top}
tile_run=${TILE_RUN:?TILE_RUN must name a power run of the tile}
tile_lef=${TILE_LEF:?TILE_LEF must name the tile LEF}
sram_log=${SRAM_LOG:-build/power/sram_pins/sim.log}
work=${BUILD_DIR:-build/power}/faults
rm -rf "$work"
mkdir -p "$work"
caught=0
missed=0

expect_fail() {
    local name=$1 says=$2
    shift 2
    "$@" > "$work/$name.log" 2>&1
    if [ $? -ne 0 ] && grep -q "$says" "$work/$name.log"; then
        echo "faults: $name caught ($(grep -m 1 "$says" "$work/$name.log"))"
        caught=$((caught + 1))
    else
        echo "faults: $name MISSED, see $work/$name.log"
        missed=$((missed + 1))
    fi
}

# Copy a run with one file damaged
damaged_run() {
    local name=$1 source=$2
    mkdir -p "$work/$name/power" "$work/$name/activity" "$work/$name/layout" "$work/$name/parasitics"
    ln -sf "$(realpath "$source/report.json")" "$work/$name/report.json"
    for file in power/instances.tsv activity/activity.tcl layout/final.v parasitics/typ_1p20V_25C.spef; do
        ln -sf "$(realpath "$source/$file")" "$work/$name/$file"
    done
}

# Garble one line of the power table
damaged_run table "$tile_run"
rm "$work/table/power/instances.tsv"
sed '100s/\t/ /g' "$tile_run/power/instances.tsv" > "$work/table/power/instances.tsv"
expect_fail table_line "cannot parse" python3 tests/power/breakdown.py --level tile --run "$work/table" --lef "$tile_lef"

# Drop the clock gates' pins from the activity
damaged_run activity "$tile_run"
rm "$work/activity/activity/activity.tcl"
grep -v 'u_gate.u_cell.GATE' "$tile_run/activity/activity.tcl" > "$work/activity/activity/activity.tcl"
expect_fail gate_activity "no activity for the pins" python3 tests/power/clock_gating.py --run "$work/activity" --lef "$tile_lef"

# Leave out the capacitance unit
damaged_run spef "$tile_run"
rm "$work/spef/parasitics/typ_1p20V_25C.spef"
grep -v '^\*C_UNIT' "$tile_run/parasitics/typ_1p20V_25C.spef" > "$work/spef/parasitics/typ_1p20V_25C.spef"
expect_fail spef_unit "no \*C_UNIT" python3 tests/power/switching_nets.py --level tile --run "$work/spef" --lef "$tile_lef"

# Lose one SRAM probe, then skip every tenth write of one row buffer
grep -v 'u_rb_up.u_sram_2' "$sram_log" > "$work/sram_missing.sim"
expect_fail sram_probe_missing "expected 14 SRAM" python3 tests/power/sram_pins.py --log "$work/sram_missing.sim" --run "$top_run"
sed -E '/u_rb_left\.u_sram_[0-9]/s/writes=4608/writes=4147/' "$sram_log" > "$work/sram_writes.sim"
expect_fail sram_writes "writes per slot" python3 tests/power/sram_pins.py --log "$work/sram_writes.sim" --run "$top_run"

echo "faults: $caught caught, $missed missed"
[ $missed -eq 0 ]
