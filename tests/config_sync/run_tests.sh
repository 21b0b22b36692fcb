#!/bin/bash
# Configuration crossing unit tests

set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/config_sync}
simulate=${SIMULATE:-$root/tools/simulate.sh}
cases=${CASES:-4000}
seeds=${SEEDS:-1 2 3 4 5 6 7 8}
late_edges=${LATE_EDGES:-1}
export THREADS=${THREADS:-1}

# take the crossing from rtl/, or CONFIG_SYNC_RTL to try another one
crossing=${CONFIG_SYNC_RTL:-$root/rtl/mgm_config_sync.sv}
bench=$root/tests/config_sync/tb_mgm_config_sync.sv
top=$root/rtl/hussar_mgm.sv
sources=("$bench" "$crossing" "$root/rtl/mgm_sync.sv")
for file in "${sources[@]}" "$top"; do
  if [ ! -f "$file" ]; then
    echo "config_sync: missing $file"
    echo "0 passed, 1 failed"
    exit 1
  fi
done
echo "config_sync: testing $crossing"

# Check that the bench uses the top's default word
pattern='s/.*localparam logic \[39:0\] CONFIG_DEFAULT = (\{[^}]*\});.*/\1/p'
top_default=$(sed -nE "$pattern" "$top")
bench_default=$(sed -nE "$pattern" "$bench")
if [ -z "$top_default" ] || [ "$top_default" != "$bench_default" ]; then
  echo "config_sync: the bench's CONFIG_DEFAULT ($bench_default) is not the top's ($top_default)"
  echo "0 passed, 1 failed"
  exit 1
fi

mkdir -p "$build/logs"
realpath "${sources[@]}" > "$build/files.f"

passed=0
failed=0

# Give the seconds since a start
seconds_since() {
  awk -v start="$1" -v now="$EPOCHREALTIME" 'BEGIN { printf "%.2f", now - start }'
}

# Run one case and count it
# Every run builds the bench anew, so a build failure fails the run.
run_case() {
  local name=$1
  shift
  local log=$build/logs/$name.log
  local start=$EPOCHREALTIME
  "$simulate" rtl tb_mgm_config_sync "$build/files.f" "$@" > "$log" 2>&1
  local status=$?
  local took
  took=$(seconds_since "$start")
  if [ $status -eq 0 ] && grep -q '^config_sync: PASS' "$log" && ! grep -q '^ERROR' "$log"; then
    passed=$((passed + 1))
    echo "pass  $name  $took s  $(grep '^config_sync: PASS' "$log" | sed 's/^config_sync: PASS, //')"
  else
    failed=$((failed + 1))
    echo "FAIL  $name  $took s  (see $log)"
    grep -m 3 -iE 'error|fail' "$log" | cut -c 1-300 | sed 's/^/      /'
  fi
}

# Fixed list, update list, then drawn cases
# A late reset reaches the first stage of the core's synchronizer late_edges
# edges after the tear, 1 unless LATE_EDGES asks for more.
echo "config_sync: fixed list, update list and $cases drawn cases for each of the seeds $seeds, in the simulator from X"
if [ "$late_edges" != 1 ]; then
  echo "config_sync: a late ring reset is seen $late_edges edges after the tear"
fi
start=$EPOCHREALTIME
run_case fixed +mode=fixed +seed=1 +late_edges=$late_edges
run_case updates +mode=updates +seed=1
for seed in $seeds; do
  run_case random_s$seed +mode=random +seed=$seed +cases=$cases +late_edges=$late_edges
done
echo "config_sync: runs took $(seconds_since "$start") s"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
