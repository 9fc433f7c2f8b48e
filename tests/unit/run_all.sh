#!/usr/bin/env bash
# usage: tests/unit/run_all.sh [build folder]
# Runs every unit testbench script, with its planted faults where it has them. A script passes only when
# it exits with 0 and prints the closing lines that its benches give on success.
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
out=${1:-$root/build/unit}
script_seconds=${SCRIPT_SECONDS:-1200}
mkdir -p "$out"

# script and arguments, then the closing line that must appear and how often
runs=(
  "tile|run_tile.sh --faults|^[0-9]+ passed, 0 failed$|1"
  "lane|run_lane.sh $out/lane|^[0-9]+ passed, 0 failed$|4"
  "fft|run_fft.sh|^PASS [0-9]+ frames$|1"
  "corr|run_corr.sh|^PASS corr: [0-9]+ checks$|1"
  "xbar|run_xbar.sh $out/xbar --faults|^[0-9]+ passed, 0 failed$|1"
)

passed=0
failed=0
for run in "${runs[@]}"; do
  IFS='|' read -r name command closing count <<< "$run"
  log=$out/$name.log
  start=$SECONDS
  status=0
  BUILD_DIR=$out/tile FFT_BENCH_DIR=$out/fft CORR_BUILD=$out/corr \
    timeout "$script_seconds" "$root"/tests/unit/$command < /dev/null > "$log" 2>&1 || status=$?
  found=$(grep -cE "$closing" "$log")
  if [ "$status" -eq 0 ] && [ "$found" -eq "$count" ]; then
    verdict=pass
    passed=$((passed + 1))
  else
    verdict=FAIL
    failed=$((failed + 1))
    tail -20 "$log"
  fi
  echo "$name: $verdict, exit $status, $found of $count closing lines, $((SECONDS - start)) s, see $log"
done

echo "unit: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
