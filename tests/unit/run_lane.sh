#!/bin/sh
# usage: tests/unit/run_lane.sh [build folder]
set -e

root=$(cd "$(dirname "$0")/../.." && pwd)
out=${1:-$root/build/unit/lane}
verilate=${VERILATE:-verilator}
cells=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
rtl="$root/rtl/warp_lane.sv $root/rtl/lane_cordic.sv $root/rtl/lane_scale.sv $root/rtl/lane_interp.sv $root/rtl/lane_blend.sv"
rtl="$rtl $root/rtl/clock_gate.sv $cells/sg13g2_stdcell.v $cells/sg13g2_udp.v"
mkdir -p "$out"

python3 "$root/tests/unit/lane_vectors.py" --out "$out/directed" --set directed --seed 1
python3 "$root/tests/unit/lane_vectors.py" --out "$out/throughput" --set throughput --seed 2

build() {
  $verilate --binary --timing --assert --timescale 1ns/1ps -j 2 -Wno-fatal -Wno-lint -Wno-style \
    --top-module lane_tb -GLANES=$2 -GDENY_PERCENT=$3 --Mdir "$out/$1" -o lane_tb \
    "$root/tests/unit/lane_tb.sv" $rtl >"$out/$1.build.log" 2>&1 || { tail -30 "$out/$1.build.log"; exit 1; }
}

build one_lane 1 30
build six_lanes 6 0
build six_lanes_refused 6 20

"$out/one_lane/lane_tb" +vectors="$out/directed" +verilator+seed+1
"$out/six_lanes_refused/lane_tb" +vectors="$out/directed" +verilator+seed+2
"$out/six_lanes/lane_tb" +vectors="$out/throughput" +verilator+seed+3
"$out/six_lanes_refused/lane_tb" +vectors="$out/throughput" +verilator+seed+4
