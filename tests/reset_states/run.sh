#!/usr/bin/env bash
# run.sh RTL_DIR WORK_DIR STATES: the testbench run reset_min from STATES random start states of every register
set -euo pipefail

rtl=$(cd "$1" && pwd)
work=$2
states=$3
root=$(cd "$(dirname "$0")/../.." && pwd)
verilate=${VERILATE:-verilator}
jobs=${JOBS:-8}
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref

# the design's files from this RTL folder, then the testbench
sources=$(cd "$root" && python3 -c '
import json, sys
design = json.load(open("design.json"))
print(" ".join([sys.argv[1] + "/" + f.split("/", 1)[1] for f in design["files"]] + design["bench"]["files"]))
' "$rtl")
sram_models="$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
cell_models="$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v $kit/sg13g2_stdcell/verilog/sg13g2_udp.v"

mkdir -p "$work"
cd "$root"
$verilate --binary --timing --timescale 1ns/1ps -DFUNCTIONAL -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
    --x-initial unique --x-assign unique -j "$jobs" --top-module pollino_tb -Mdir "$work/obj" -I"$root/tb" \
    $sources $sram_models $cell_models > "$work/build.log" 2>&1 || {
    tail -20 "$work/build.log"
    echo "reset states: the testbench does not build, see $work/build.log"
    exit 2
}

# each start state is a seed of the random register values
failed=0
for state in $(seq 1 "$states"); do
    status=0
    timeout 120 "$work/obj/Vpollino_tb" +test=reset_min +seed=11 +verilator+rand+reset+2 +verilator+seed+"$state" \
        > "$work/state$state.log" 2>&1 || status=$?
    verdict=$(grep -E "^BENCH (PASS|FAIL)$" "$work/state$state.log" | tail -1) || true
    if [ -z "$verdict" ]; then
        echo "reset states: start state $state ended without a verdict (exit status $status), see $work/state$state.log"
        exit 3
    fi
    if [ "$verdict" != "BENCH PASS" ] || [ "$status" -ne 0 ]; then
        failed=$((failed + 1))
        echo "reset states: start state $state failed: $(grep -m1 ERROR "$work/state$state.log" || echo "$verdict")"
    fi
done
echo "reset states: $failed of $states start states failed"
