#!/usr/bin/env bash
# run_output_trace.sh RTL_DIR WORK_DIR: the testbench's runs from a start of zeros, with the hash of every output
set -euo pipefail

rtl=$(cd "$1" && pwd)
work=$2
root=$(cd "$(dirname "$0")/../.." && pwd)
verilate=${VERILATE:-verilator}
jobs=${JOBS:-8}
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref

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
    -j "$jobs" --top-module pollino_tb -Mdir "$work/obj" -I"$root/tb" \
    $sources $sram_models $cell_models "$root/tests/mutants/output_trace.sv" > "$work/build.log" 2>&1 || {
    tail -20 "$work/build.log"
    echo "output trace: the testbench does not build, see $work/build.log"
    exit 2
}

# the runs of the design's testbench, without the random start of registers
python3 -c '
import json
for arguments in json.load(open("design.json"))["bench"]["plusargs"]:
    print(" ".join(word for word in arguments.split() if not word.startswith("+verilator+")))
' > "$work/runs.txt"
index=0
while read -r arguments; do
    index=$((index + 1))
    status=0
    timeout 120 "$work/obj/Vpollino_tb" $arguments > "$work/run$index.log" 2>&1 || status=$?
    trace=$(grep -E "^output trace: " "$work/run$index.log") || true
    verdict=$(grep -E "^BENCH (PASS|FAIL)$" "$work/run$index.log" | tail -1) || true
    if [ -z "$trace" ] || [ -z "$verdict" ]; then
        echo "output trace: run $arguments ended without a trace or a verdict (exit status $status), see $work/run$index.log"
        exit 3
    fi
    echo "$arguments: ${verdict#BENCH }, ${trace#output trace: }"
done < "$work/runs.txt"
