#!/bin/sh
# usage: tests/unit/run_corr.sh [rtl folder]
set -e

root=$(cd "$(dirname "$0")/../.." && pwd)
rtl=${1:-$root/rtl}
work=${CORR_BUILD:-$root/build/unit/corr}
verilate=${VERILATE:-verilator}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

if [ ! -d "$sram" ]; then
    echo "FAIL corr: no SRAM model under $sram"
    exit 1
fi

mkdir -p "$work"
python3 "$root/tests/unit/corr_vectors.py" "$work/vectors" "${CORR_SEED:-1}"
frames=$(cat "$work/vectors/frames.txt")

$verilate --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
    -DFUNCTIONAL --assert --top-module corr_tb -GFRAMES="$frames" \
    --Mdir "$work/obj" -o corr_tb \
    "$root/tests/unit/corr_tb.sv" \
    "$rtl"/phase_correlator.sv "$rtl"/corr_*.sv "$rtl"/sram_512x64.sv \
    "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
    "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" > "$work/build.log" 2>&1 ||
    { tail -30 "$work/build.log"; echo "FAIL corr: build"; exit 1; }

"$work/obj/corr_tb" +vectors="$work/vectors"
