#!/bin/sh
set -e
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
work=${FFT_BENCH_DIR:-$root/build/unit/fft}
verilate=${VERILATE:-verilator}
rtl=${FFT_RTL_DIR:-$root/rtl}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p "$work"

python3 "$here/fft_vectors.py" "$work/vectors.hex"

$verilate --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
  -j 2 --top-module tb_fft --Mdir "$work/obj" \
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
  "$rtl/sram_512x64.sv" \
  "$rtl/fft_butterfly.sv" "$rtl/fft_r22_stage.sv" "$rtl/fft_twiddle.sv" "$rtl/fft_pipeline.sv" \
  "$rtl/fft_pair_writer.sv" "$rtl/fft_pass_control.sv" "$rtl/fft_engine.sv" "$rtl/spectrum_buffer.sv" \
  "$here/tb_fft.sv" > "$work/build.log" 2>&1 || { tail -30 "$work/build.log"; exit 1; }

"$work/obj/Vtb_fft" +vectors="$work/vectors.hex"
