#!/usr/bin/env bash
# RTL as Yosys gate cells
#
# Usage: tests/equivalence/write_cells.sh TOP OUTPUT "BOXES" FILES..

set -euo pipefail
top=$1
output=$2
boxes=$3
shift 3
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
liberty=${LIBERTY:-$kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
$kit/sg13g2_sram/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_slow_1p08V_125C.lib
$kit/sg13g2_sram/lib/RM_IHPSG13_1P_1024x32_c2_bm_bist_slow_1p08V_125C.lib}
script=${output%.v}.ys

# Read the kit's cells as boxes, then the sources
{
    for lib in $liberty; do
        echo "read_liberty -lib $lib"
    done
    options=""
    for box in $boxes; do
        options="$options --blackboxed-module $box"
    done
    echo "read_slang --top $top --ignore-assertions$options $*"
    echo "hierarchy -top $top"

    # Flatten and lower to single-bit cells
    # Asynchronous loads with a constant value are first turned into plain
    # resets, which the equivalence check reads. Undefined bits become 0 on
    # this side only, so that an x of the reference stays free there.
    echo "proc"
    echo "flatten"
    echo "opt_clean"
    echo "setundef -zero"
    echo "techmap"
    echo "setundef -zero"
    echo "opt_clean"
    echo "check -assert"
    echo "write_verilog -noattr -noexpr $output"
} > "$script"
yosys -q -l "${output%.v}.log" "$script" > /dev/null

# Drop the parameters that the front end leaves on box instances
# The front end also writes every asynchronous reset as an asynchronous load
# of a constant, which the check does not read, so those become resets.
python3 - "$output" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
text = re.sub(r"\n  (\S+) #\(\n(?:    \.[^\n]*\n)*  \) ", r"\n  \1 ", text)

def reset_flop(match):
    value = match.group(2)
    if value not in "01":
        sys.exit("write_cells: asynchronous load of a signal in " + match.group(1))
    return "\\$_DFF_PN%s_ %s(\n    .C(%s),\n    .D(%s),\n    .R(%s),\n    .Q(%s)\n  );" % (
        value, match.group(1), match.group(3), match.group(4), match.group(5), match.group(6))

text = re.sub(r"\\\$_ALDFF_PN_ +([^\n]*?)\(\n    \.AD\(1'h(.)\),\n    \.C\(([^\n]*)\),\n    \.D\(([^\n]*)\),\n"
              r"    \.L\(([^\n]*)\),\n    \.Q\(([^\n]*)\)\n  \);", reset_flop, text)
if "$_ALDFF" in text:
    sys.exit("write_cells: an asynchronous load is left")
open(sys.argv[1], "w").write(text)
PY
