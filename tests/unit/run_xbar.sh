#!/usr/bin/env bash
# usage: tests/unit/run_xbar.sh [build folder] [--faults]
# With --faults, the frame admission bench is also run against copies of the RTL with a planted fault
# and must fail.
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
out=$root/build/unit/xbar
with_faults=0
for argument in "$@"; do
  case $argument in
    --faults) with_faults=1 ;;
    *) out=$argument ;;
  esac
done
rtl_dir=${RTL_DIR:-$root/rtl}
verilate=${VERILATE:-verilator}
bench_seconds=${BENCH_SECONDS:-900}
sram=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
models="+define+FUNCTIONAL $sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
mkdir -p "$out"

# the kit's models are not lint clean
printf '`verilator_config\nlint_off -file "%s/*"\nlint_off -file "%s/*"\n' "$sram" "$cells" >"$out/waivers.vlt"

python3 "$root/tests/unit/gen_ingest_vectors.py" "$out/vectors" --seed 1

sources() {
  local rtl=$1
  case $2 in
    ingest_tb) echo "$rtl/frame_ingest.sv $rtl/status_counters.sv $rtl/sync_cell.sv $rtl/frame_store.sv $rtl/sram_512x64.sv $rtl/clock_gate.sv $cells/sg13g2_stdcell.v $cells/sg13g2_udp.v" ;;
    crossbar_tb) echo "$rtl/bank_crossbar.sv $rtl/frame_store.sv $rtl/sram_512x64.sv" ;;
    ingest_admission_tb) echo "$rtl/frame_ingest.sv $rtl/status_counters.sv $rtl/config_ring.sv $rtl/sync_cell.sv $rtl/reset_sync.sv $rtl/clock_gate.sv $cells/sg13g2_stdcell.v $cells/sg13g2_udp.v" ;;
  esac
}

# run_bench NAME SEED RTL_DIR WORK_DIR: prints the bench's verdict and returns 0 on PASS, 1 on FAIL,
# 2 when the bench does not build and 3 when the run ends without a verdict
run_bench() {
  local name=$1 seed=$2 rtl=$3 work=$4
  mkdir -p "$work"
  $verilate --binary --timing --assert --timescale 1ns/1ps -j 2 -Wall -Wno-fatal -Wno-SPECIFYIGN \
    --top-module "$name" --Mdir "$work/$name" -o "$name" "$out/waivers.vlt" "$root/tests/unit/$name.sv" \
    $(sources "$rtl" "$name") $models >"$work/$name.build.log" 2>&1 || {
    tail -30 "$work/$name.build.log"
    echo "FAIL $name: build failed, see $work/$name.build.log"
    return 2
  }
  local status=0
  timeout "$bench_seconds" "$work/$name/$name" +vectors="$out/vectors" +verilator+seed+"$seed" \
    >"$work/$name.log" 2>&1 || status=$?
  grep -E "^test |^PASS|FAIL" "$work/$name.log" | head -20 || true
  if [ "$status" -eq 0 ] && grep -q "^PASS" "$work/$name.log"; then
    return 0
  elif grep -q "FAIL" "$work/$name.log"; then
    return 1
  fi
  echo "FAIL $name: no verdict (exit $status), see $work/$name.log"
  return 3
}

passed=0
failed=0
seed=0
for name in ingest_tb crossbar_tb ingest_admission_tb; do
  seed=$((seed + 1))
  if run_bench "$name" "$seed" "$rtl_dir" "$out"; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
done

# planted faults: bench, file, original text, faulty text, and the tests that must fail
# the second closes the input only once beat 4095 has reached the head of the buffer, a cycle late
faults=(
  "ingest_admission_tb%frame_ingest.sv%end else if (accept && input_beat == 12'd4095) begin%end else if (1'b0) begin%tready_after_ring_reset tready_after_invalid_set tready_after_pose_full"
  "ingest_admission_tb%frame_ingest.sv%end else if (accept && input_beat == 12'd4095) begin%end else if (head_valid && in_frame && !head_user && beat_index == 12'd4095 && !head_last && !(skid_valid && skid_user)) begin%tready_after_ring_reset tready_after_invalid_set tready_after_pose_full"
)

if [ "$with_faults" -eq 1 ]; then
  index=0
  for fault in "${faults[@]}"; do
    IFS='%' read -r name file original faulty tests <<< "$fault"
    index=$((index + 1))
    work=$out/fault$index
    rm -rf "$work"
    mkdir -p "$work/rtl"
    cp "$rtl_dir"/*.sv "$work/rtl/"
    python3 "$root/tests/unit/plant_fault.py" "$work/rtl/$file" "$original" "$faulty"
    status=0
    run_bench "$name" 3 "$work/rtl" "$work" > "$work/verdict.txt" || status=$?
    missed=""
    for test in $tests; do
      grep -q "^test $test: FAIL" "$work/$name.log" || missed="$missed $test"
    done
    if [ "$status" -eq 1 ] && [ -z "$missed" ]; then
      echo "fault $index in $file detected by $tests"
      passed=$((passed + 1))
    else
      echo "fault $index in $file not detected by${missed:- $name}: $(tail -1 "$work/verdict.txt")"
      failed=$((failed + 1))
    fi
  done
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
