#!/usr/bin/env bash
# Equivalence of one unit's RTL with its reference RTL
#
# Usage: tools/rtl_equivalence.sh REFERENCE_LIST CANDIDATE_LIST UNIT WORKDIR "BOXES"
# Each list holds the full paths of one design's sources. The verdict goes to
# WORKDIR/verdict as "UNIT VERDICT STAGE POINTS", with VERDICT equal, differs
# or unproved.

set -euo pipefail
cd "$(dirname "$0")/.."
root=$PWD
reference_files=$(cat "$1")
candidate_files=$(cat "$2")
unit=$3
work=$(realpath -m "$4")
boxes=$5
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
lib=$kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
srams="$kit/sg13g2_sram/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_slow_1p08V_125C.lib $kit/sg13g2_sram/lib/RM_IHPSG13_1P_1024x32_c2_bm_bist_slow_1p08V_125C.lib"
threads=${THREADS:-4}
paired_budget=${PAIRED_BUDGET:-600}
free_budget=${FREE_BUDGET:-600}

# eqcheck refuses inputs in its working folder and paths through links
rm -rf "$work"
mkdir -p "$work/in"
cd "$work"

verdict() {
    echo "$unit $1 $2 ${3:--}" > verdict
    echo "rtl-equivalence: $unit $1 ($2) ${3:-}"
}

# Write the reference as word cells
box_flags=""
for box in $boxes; do
    box_flags="$box_flags --blackbox $box"
done
if ! gatesyn ref --top "$unit" --lib "$lib" $(for sram in $srams; do echo --lib "$sram"; done) $box_flags \
        -o "$work/in/ref.v" --findings "$work/in/ref.findings" $reference_files > ref.log 2>&1; then
    tail -3 ref.log
    verdict unproved reference-refused
    exit 0
fi
[ -f in/ref.v.boxes ] || echo "/* no boxes */" > in/ref.v.boxes

# Write the candidate as gate cells with the open tools
if ! LIBERTY="$lib $srams" "$root/tests/equivalence/write_cells.sh" "$unit" "$work/in/cand.v" "$boxes" \
        $candidate_files > cells.log 2>&1; then
    tail -3 cells.log
    verdict unproved candidate-refused
    exit 0
fi

# Find the clocks, resets and test inputs of the unit
ports=$(sed -n "/^module $unit(/,/;/p" in/ref.v | tr -d '\n' | sed 's/.*(\(.*\)).*/\1/' | tr -d ' ' | tr ',' ' ')
has() { [[ " $ports " == *" $1 "* ]]; }
clocks=""; constants=""; resets=""
for name in clk ring_clk; do has $name && clocks="$clocks${clocks:+, }'$name'"; done
for name in scan_en scan_mode; do has $name && constants="$constants${constants:+, }$name: 0"; done
for name in rst_n ring_rst_n; do has $name && resets="$resets${resets:+, }$name: 0"; done

# Write a job for both stages
# The control rule is off because it flags every clock gate that the
# candidate adds in front of a free-running register. The gates are the kit's
# latch-based cell, whose glitch and timing checks belong to synthesis and
# timing, not to this comparison of function.
write_job() {
    cat > "$1" <<YAML
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/cand.v', 'in/ref.v.boxes']
verilog_design1_top: '$unit'
verilog_design2_top: '$unit'
liberty_files: ['$lib'$(for sram in $srams; do echo -n ", '$sram'"; done)]
coarse_cells: true
fine_cells: both
clock_gates: as_enables
golden_x: free
control_rule: off
threads: $threads
report_json: '${1%.yaml}.json'
log_file: '${1%.yaml}.eq.log'
YAML
    [ -n "$clocks" ] && echo "clock: [$clocks]" >> "$1"
    [ -n "$constants" ] && echo "constants: {$constants}" >> "$1"
    cat >> "$1"
}

points() {
    python3 - "$1" <<'PY'
import json, re, sys
try:
    report = json.load(open(sys.argv[1]))
except (OSError, ValueError):
    sys.exit(0)
found = []
for item in report.get("comparison", {}).get("differences", []) + report.get("diagnosis", {}).get("failing", []):
    name = item.get("candidate") or item.get("golden") or item.get("name") if isinstance(item, dict) else str(item)
    name = re.sub(r"(_reg)?(\[\d+\])?(:\w+)?$", "", str(name)).lstrip("\\")
    if name not in found:
        found.append(name)
print(",".join(found[:8]) + (",..." if len(found) > 8 else ""))
PY
}

# Prove register by register
echo "rtl-equivalence: $unit paired"
write_job paired.yaml <<YAML
mode: strict
registers: paired
budget_wall_s: $paired_budget
YAML
set +e
eqcheck --config paired.yaml > paired.log 2>&1
status=$?
set -e
grep -h "Verdict" paired.log || tail -3 paired.log
case $status in
    0) verdict equal paired; exit 0 ;;
    1|2) ;;
    *) verdict unproved "paired-exit-$status"; exit 0 ;;
esac
paired_points=$(points paired.json)

# Prove the outputs from reset with free registers
if [ -z "$resets" ]; then
    if [ $status -eq 1 ]; then verdict differs paired "$paired_points"; else verdict unproved paired "$paired_points"; fi
    exit 0
fi
echo "rtl-equivalence: $unit free registers from reset"
write_job free.yaml <<YAML
mode: reset
registers: free
reset: {$resets}
reset_cycles: 3
budget_wall_s: $free_budget
YAML
set +e
eqcheck --config free.yaml > free.log 2>&1
status=$?
set -e
grep -h "Verdict" free.log || tail -3 free.log
case $status in
    0) verdict equal free ;;
    1) verdict differs free "$(points free.json)${paired_points:+ paired:$paired_points}" ;;
    *) verdict unproved "free-exit-$status" "$paired_points" ;;
esac
