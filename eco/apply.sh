#!/usr/bin/env bash
# Patched copy of the released sources

set -eu
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
out=${1:-build/eco/src}
design=${2:-build/eco/design.json}

# Copy the sources that the patches may change
rm -rf "$out.new"
mkdir -p "$out.new/tests"
cp -r rtl tb model design.json "$out.new/"
cp tests/run_bench.sh "$out.new/tests/"

# Apply the patches in order
for patch in eco/*.patch; do
    echo "applying $patch"
    if ! patch -p1 -s -d "$out.new" --no-backup-if-mismatch < "$patch"; then
        echo "eco: ERROR $patch does not apply" >&2
        exit 1
    fi
done

# Generate the cases from the patched model
echo "generating the cases"
python3 "$out.new/model/gen_cases.py" > "$out.new/gen_cases.log"
rm -rf "$out"
mv "$out.new" "$out"

# Describe the patched design for sign-off, from the project's root
# The bench reads its cases from the folder that +cases names.
python3 - "$out" "$design" <<'PYTHON'
import json
import sys

source, target = sys.argv[1], sys.argv[2]
design = json.load(open(f"{source}/design.json"))
design["files"] = [f"{source}/{name}" for name in design["files"]]
bench = design["bench"]
bench["files"] = [f"{source}/{name}" for name in bench["files"]]
bench["data"] = [f"{source}/{name}" for name in bench["data"]]
bench["plusargs"] = [f"{run} +cases={source}/tests/cases" for run in bench["plusargs"]]
design["model"] = f"{source}/{design['model']}"
json.dump(design, open(target, "w"), indent=2)
print(f"wrote {target}: {len(design['files'])} RTL files, {len(bench['plusargs'])} bench runs")
PYTHON
