#!/usr/bin/env bash
# Sign-off extraction of one level
#
# Usage: tests/extract_parasitics.sh mgm_tile|hussar_mgm
# Keeps sign-off's SPEF of each corner with the netlist and DEF that it
# exported beside them, in build/LEVEL/extracted/. The project's own checks,
# their planted faults and the hand-off read these copies, because a whole
# sign-off run empties its own folder.

set -u
cd "$(dirname "$0")/.."

level=${1:?usage: extract_parasitics.sh LEVEL}
signoff_command=${SIGNOFF:-signoff}
run=build/signoff/parasitics_$level
kept=build/$level/extracted

# Extract as sign-off does
echo "extract: $level"
$signoff_command run signoff/$level.toml --only parasitics --out $run || exit 1

# Keep the parasitics and the exported views
rm -rf $kept
mkdir -p $kept/parasitics $kept/layout
cp $run/parasitics/*.spef $kept/parasitics/ || exit 1
cp $run/layout/final.v $run/layout/final.def $kept/layout/ || exit 1
for file in $kept/parasitics/*.spef $kept/layout/final.v $kept/layout/final.def; do
    if [ ! -s "$file" ]; then
        echo "extract: FAIL, $file is empty"
        exit 1
    fi
    echo "extract: kept $file"
done
