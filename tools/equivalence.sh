#!/usr/bin/env bash
# Equivalence of a placed tile with its RTL
#
# Usage: tools/equivalence.sh ODB WORKDIR [fault]
# With "fault" one gate of the netlist is changed first, and the run must then
# find a difference.

set -euo pipefail
cd "$(dirname "$0")/.."
root=$PWD
odb=$(realpath "$1")
work=$(realpath -m "$2")
fault=${3:-}
lib=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
rtl=$(ls rtl/mgm_tile*.sv rtl/mgm_clock_gate.sv)

# Work in the real folder, with the inputs one folder below
rm -rf "$work"
mkdir -p "$work/in"
cd "$work"

# Write the placed netlist
echo "equivalence: writing the netlist of $odb"
cat > write_netlist.tcl <<TCL
read_db $odb
write_verilog $work/in/placed_full.v
exit
TCL
laypnr -exit write_netlist.tcl > write_netlist.log 2>&1

# Take the scan outputs off the netlist and the reference
# In functional mode the netlist's scan_out follows the last flop of each chain
# while the RTL ties it low, so both sides drop the port.
python3 - "$fault" <<'PY'
import re, sys
text = open("in/placed_full.v").read()
count = text.count("    scan_in,\n    scan_out);") + text.count(" output [1:0] scan_out;")
if count != 2:
    sys.exit("equivalence: scan_out port not found in the netlist")
text = text.replace("    scan_in,\n    scan_out);", "    scan_in);", 1)
text = text.replace(" output [1:0] scan_out;", " wire [1:0] scan_out;", 1)
if sys.argv[1] == "fault":
    match = re.search(r"sg13g2_nand2_1 (\S+) \(", text)
    if not match:
        sys.exit("equivalence: no gate to change for the fault run")
    text = text[:match.start()] + "sg13g2_nor2_1 " + text[match.start() + len("sg13g2_nand2_1 "):]
    print("equivalence: changed", match.group(1), "from nand2 to nor2")
open("in/placed.v", "w").write(text)
PY
rm in/placed_full.v

echo "equivalence: writing the reference"
(cd "$root" && gatesyn ref --top mgm_tile --lib "$lib" --remove-port scan_out -o "$work/in/ref.v" $rtl) > ref.log 2>&1

cat > job.yaml <<YAML
input_paths: ['in/ref.v', 'in/placed.v']
verilog_design1_top: 'mgm_tile'
verilog_design2_top: 'mgm_tile'
liberty_files: ['$lib']
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk']
constants: {scan_en: 0}
threads: 4
budget_wall_s: 900
report_json: 'report.json'
log_file: 'eq.log'
YAML

# Prove; only exit 0 passes
echo "equivalence: proving"
set +e
eqcheck --config job.yaml > eqcheck.log 2>&1
status=$?
set -e
grep -h "Verdict" eqcheck.log || tail -5 eqcheck.log
echo "equivalence: exit $status"
if [ "$fault" = "fault" ]; then
    [ $status -eq 1 ] && { echo "equivalence: the changed gate was found"; exit 0; }
    echo "equivalence: the changed gate was not found"
    exit 1
fi
exit $status
