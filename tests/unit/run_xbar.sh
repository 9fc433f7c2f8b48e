#!/bin/sh
# usage: tests/unit/run_xbar.sh [build folder]
set -e

root=$(cd "$(dirname "$0")/../.." && pwd)
out=${1:-$root/build/unit/xbar}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
models="+define+FUNCTIONAL $sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
verilate=${VERILATE:-verilator}
mkdir -p "$out"

# the kit's models are not lint clean
printf '`verilator_config\nlint_off -file "%s/*"\nlint_off -file "%s/*"\n' "$sram" "$cells" >"$out/waivers.vlt"

python3 "$root/tests/unit/gen_ingest_vectors.py" "$out/vectors" --seed 1

build() {
  $verilate --binary --timing --assert --timescale 1ns/1ps -j 2 -Wall -Wno-fatal -Wno-SPECIFYIGN \
    --top-module "$1" --Mdir "$out/$1" -o "$1" "$out/waivers.vlt" "$root/tests/unit/$1.sv" \
    $2 $models >"$out/$1.build.log" 2>&1 || { tail -30 "$out/$1.build.log"; exit 1; }
}

build ingest_tb "$root/rtl/frame_ingest.sv $root/rtl/frame_store.sv $root/rtl/sram_512x64.sv $root/rtl/clock_gate.sv $cells/sg13g2_stdcell.v $cells/sg13g2_udp.v"
build crossbar_tb "$root/rtl/bank_crossbar.sv $root/rtl/frame_store.sv $root/rtl/sram_512x64.sv"

"$out/ingest_tb/ingest_tb" +vectors="$out/vectors" +verilator+seed+1
"$out/crossbar_tb/crossbar_tb" +verilator+seed+2
