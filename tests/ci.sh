#!/usr/bin/env bash
# Continuous integration steps

set -u
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()

# Run one step and count it
step() {
    local name=$1
    shift
    local log=build/ci/$name.log
    local start=$SECONDS
    mkdir -p build/ci
    echo "== $name: $*"
    if "$@" > "$log" 2>&1; then
        passed=$((passed + 1))
        echo "   pass ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "   FAIL ($((SECONDS - start)) s), last lines of $log:"
        tail -25 "$log" | sed 's/^/   | /'
    fi
}

# Check that a sign-off run ended with the given verdict
verdict() {
    local out=$1
    shift
    signoff "$@" --out "$out" || return 1
    python3 - "$out/report.json" <<'PY'
import json, sys
report = json.load(open(sys.argv[1]))
verdict = report.get("verdict", "")
print("verdict:", verdict)
sys.exit(0 if verdict in ("PASS", "PARTIAL", "OPEN") else 1)
PY
}

step model_selftest python3 model/test_model.py
step cases_current python3 model/gen_cases.py --check
step fold_compare tests/fold/compare.sh
step rtl_equivalence make --no-print-directory rtl-equivalence
step outside_term_fault make --no-print-directory rtl-equivalence-outside-fault
step function_top verdict build/signoff/ci_function_top run signoff/hussar_mgm.toml --only lock,design,bench,mutants,coverage
step threshold_mutant make --no-print-directory threshold-mutant
step threshold_mutant_early make --no-print-directory threshold-mutant-early
step config_crossing make --no-print-directory config-crossing-fault
step config_copy_mutant make --no-print-directory config-copy-mutant
step function_tile verdict build/signoff/ci_function_tile run signoff/mgm_tile.toml --only lock,design
step tile_place make --no-print-directory tile-ci
step tile_equivalence make --no-print-directory tile-equivalence
step tile_layout make --no-print-directory tile-layout
step tile_released make --no-print-directory tile-released
step top_synth make --no-print-directory top-synth
step top_place make --no-print-directory top-ci
step early_tile verdict build/signoff/ci_early_tile run signoff/mgm_tile.toml --early build/mgm_tile/placed.def
step early_top verdict build/signoff/ci_early_top run signoff/hussar_mgm.toml --early build/hussar_mgm/3_place.def
step top_route make --no-print-directory top-final
step diodes_top make --no-print-directory diodes-top
step diodes_fault make --no-print-directory diodes-fault

echo
if [ $failed -gt 0 ]; then
    echo "failed steps: ${failures[*]}"
fi
echo "ci: $passed passed, $failed failed"
[ $failed -eq 0 ]
