#!/usr/bin/env bash
# Strict antenna check of a GDS
#
# Usage: tests/antenna/run.sh
# GDS and TOP_CELL choose the layout (default the routed top), BUILD_DIR the
# output folder, ANTENNA_TIMEOUT the limit in seconds, THREADS the threads and
# ALLOWED_RATIO the largest Ant.b ratio that may stand. REPORT_FLOOR, when
# set, makes the deck report cumulative metal ratios from that value up, so
# that violations.txt also lists the gates below the kit's limit; those are
# marked "below" and change no verdict.

set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

gds=${GDS:-build/hussar_mgm/final/hussar_mgm.gds}
top=${TOP_CELL:-hussar_mgm}
work=${BUILD_DIR:-build/antenna}/$top
limit=${ANTENNA_TIMEOUT:-7200}
threads=${THREADS:-1}
allowed=${ALLOWED_RATIO:-220}
floor=${REPORT_FLOOR:-}
klayout=${KLAYOUT:-klayout}
kit_decks=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks

fail() {
    echo "antenna: ERROR $*"
    echo "0 passed, 1 failed"
    exit 1
}

# Check the inputs
[ -f "$gds" ] || fail "missing $gds"
[ -f "$kit_decks/antenna.drc" ] || fail "missing $kit_decks/antenna.drc"
[ -f "$kit_decks/sg13g2_tech_default.json" ] || fail "missing $kit_decks/sg13g2_tech_default.json"
command -v "$klayout" > /dev/null || fail "no $klayout on PATH"
mkdir -p "$work"
rm -f "$work/strict.drc" "$work/antenna.lyrdb" "$work/klayout.log" "$work/violations.txt"

# Derive the strict deck
# A diode only protects the layers below the one that joins it to the gate, so
# every net is judged against the no-diode limit and a layer's area counts as
# zero once the diode is connected at that layer.
sed -e 's/area(d) > 0.16 ? 1 : 0/0/' \
    -e 's/{ var =>/{ "d" => diode, var =>/' \
    -e 's/area(#{var})/area(d) > 0.16 ? 0 : &/' \
    -e "s|^ *script_dir = .*|  script_dir = '$kit_decks'|" \
    "$kit_decks/antenna.drc" > "$work/strict.drc"
kit_limit=$(python3 -c "import json, sys; print('%g' % float(json.load(open(sys.argv[1]))['drc_rules']['Ant_b']))" \
    "$kit_decks/sg13g2_tech_default.json") || fail "no Ant_b limit in $kit_decks/sg13g2_tech_default.json"

# Refuse a deck where one of the edits found nothing
for pattern in "put('has_diode', 0)" '{ "d" => diode, var =>' "area(d) > 0.16 ? 0 : area(#{var})" \
    "script_dir = '$kit_decks'"; do
    grep -qF "$pattern" "$work/strict.drc" || fail "the kit's antenna deck has changed, no match for: $pattern"
done
if [ -n "$floor" ]; then
    sed -i "s/^ant_b_ratio = drc_rules\['Ant_b'\].to_f/ant_b_ratio = $floor.to_f/" "$work/strict.drc"
    grep -qF "ant_b_ratio = $floor.to_f" "$work/strict.drc" || fail "the kit's antenna deck has changed, no Ant.b limit to lower"
    echo "antenna: cumulative metal ratios reported from $floor up; below the kit's limit of $kit_limit they are listed only"
fi
echo "antenna: strict deck in $work/strict.drc"

# Name the exact layout, since the flow can overwrite it during a long run
echo "antenna: $top in $gds ($(stat -c %s "$gds") bytes, sha256 $(sha256sum "$gds" | cut -c1-16))"

# Run the deck
echo "antenna: $threads thread(s), time limit $limit s"
start=$SECONDS
timeout "$limit" "$klayout" -b -r "$work/strict.drc" -rd input="$(realpath "$gds")" -rd topcell="$top" \
    -rd report="$(realpath "$work")/antenna.lyrdb" -rd threads="$threads" -rd run_mode=deep \
    > "$work/klayout.log" 2>&1
status=$?
elapsed=$((SECONDS - start))
echo "antenna: the deck took $elapsed s, exit $status, log in $work/klayout.log"
[ $status -eq 124 ] && fail "time-out after $limit s"
if [ $status -ne 0 ]; then
    grep -m 5 -iE 'error|exception' "$work/klayout.log" | sed 's/^/    /'
    fail "the deck stopped with exit $status"
fi
[ -s "$work/antenna.lyrdb" ] || fail "no report in $work/antenna.lyrdb"

# Judge the report
python3 - "$work/antenna.lyrdb" "$allowed" "$work/violations.txt" "$kit_limit" <<'EOF'
import re
import sys
import xml.etree.ElementTree as ElementTree

report, allowed, listing, kit_limit = sys.argv[1], float(sys.argv[2]), sys.argv[3], float(sys.argv[4])

# Map each cumulative rule to the property holding its own ratio
metals = {"Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3", "Metal4": "sum_m1_m4",
          "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1", "TopMetal2": "sum_m1_tm2"}
vias = {"Via1": "sum_v1", "Via2": "sum_v1_v2", "Via3": "sum_v1_v3", "Via4": "sum_v1_v4",
        "TopVia1": "sum_v1_tv1", "TopVia2": "sum_v1_tv2"}
ratio_of = {f"Ant.b_{name}": key for name, key in metals.items()}
ratio_of.update({f"Ant.d_{name}": key for name, key in vias.items()})
expected = set(ratio_of) | {"Ant.a", "Ant.c", "Ant.g", "Ant.h", "Ant.i"}
expected |= {f"Ant.e_{name}" for name in metals} | {f"Ant.f_{name}" for name in vias}

try:
    database = ElementTree.parse(report).getroot()
except ElementTree.ParseError as error:
    print(f"antenna: ERROR the report cannot be parsed: {error}")
    sys.exit(1)

categories = {element.findtext("name", "").strip("'") for element in database.iterfind("categories/category")}
missing = sorted(expected - categories)
if missing:
    print(f"antenna: ERROR the report lacks the rules {', '.join(missing)}")
    sys.exit(1)

# Read each violation and its ratio
value_pattern = re.compile(r"^\[#(\w+)\] float: (\S+)$")
counts = {name: [0, 0, 0.0] for name in sorted(expected)}
rows = []
gates_over = set()
below = {}
for item in database.iter("item"):
    rule = item.findtext("category", "").strip("'")
    if rule not in counts:
        print(f"antenna: ERROR unknown rule {rule!r} in the report")
        sys.exit(1)
    shape = None
    values = {}
    for value in item.iter("value"):
        text = (value.text or "").strip()
        match = value_pattern.match(text)
        if match:
            values[match.group(1)] = float(match.group(2))
        elif text.startswith("polygon: "):
            shape = text[len("polygon: "):]
        else:
            print(f"antenna: ERROR unparsed value {text!r} under {rule}")
            sys.exit(1)
    if shape is None:
        print(f"antenna: ERROR an item of {rule} has no polygon")
        sys.exit(1)
    points = [tuple(map(float, point.split(","))) for point in shape.strip("()").split(";")]
    x = sum(point[0] for point in points) / len(points)
    y = sum(point[1] for point in points) / len(points)
    ratio = values.get(ratio_of.get(rule, ""))
    cell = item.findtext("cell")
    if rule.startswith("Ant.b_") and ratio is not None and ratio < kit_limit:
        # Reported only under a lowered floor: listed, never judged
        gate = (round(x, 3), round(y, 3))
        below.setdefault(cell, {})[gate] = max(ratio, below.get(cell, {}).get(gate, 0.0))
        rows.append((rule, "below", ratio, cell, x, y))
        continue
    stands = rule.startswith("Ant.b_") and ratio is not None and ratio <= allowed
    counts[rule][1 if stands else 0] += 1
    counts[rule][2] = max(counts[rule][2], ratio or 0.0)
    if not stands:
        gates_over.add((item.findtext("cell"), round(x, 3), round(y, 3)))
    rows.append((rule, "stands" if stands else "fails", ratio, item.findtext("cell"), x, y))

# Print the counts
print(f"antenna: {'rule':<16}{'over limit':>11}{'up to ' + str(int(allowed)):>10}{'max ratio':>11}")
for rule, (failing, standing, largest) in counts.items():
    if failing or standing:
        print(f"antenna: {rule:<16}{failing:>11}{standing:>10}{largest:>11.1f}")
total_failing = sum(count[0] for count in counts.values())
total_standing = sum(count[1] for count in counts.values())
for cell, gates in sorted(below.items()):
    print(f"antenna: {cell}: {len(gates)} gate shapes listed below the kit's limit of {kit_limit:g}, "
          f"largest cumulative ratio {max(gates.values()):.1f}")
listed_below = sum(1 for row in rows if row[1] == "below")
print(f"antenna: {len(rows) - listed_below} violations in {len(expected)} rules, {total_standing} up to a ratio of "
      f"{allowed:g} (may stand), {total_failing} over it at {len(gates_over)} gate shapes")

with open(listing, "w") as output:
    output.write("rule verdict ratio cell x_um y_um\n")
    for rule, verdict, ratio, cell, x, y in sorted(rows, key=lambda row: -(row[2] or 1e9)):
        shown = "none" if ratio is None else f"{ratio:.1f}"
        output.write(f"{rule} {verdict} {shown} {cell} {x:.3f} {y:.3f}\n")
sys.exit(2 if total_failing else 0)
EOF
status=$?
[ $status -eq 1 ] && fail "the report in $work/antenna.lyrdb could not be judged"
echo "antenna: violations listed in $work/violations.txt"
if [ $status -ne 0 ]; then
    echo "antenna: $top FAIL, violations above the allowed ratio of $allowed"
    echo "0 passed, 1 failed"
    exit 1
fi
echo "antenna: $top PASS"
echo "1 passed, 0 failed"
exit 0
