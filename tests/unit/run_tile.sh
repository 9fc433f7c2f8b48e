#!/usr/bin/env bash
# Unit benches of the tile sequencer, tile cache, map DMA port and configuration ring.
# With --faults, each bench is also run against a copy of the RTL with a planted fault
# and must fail.
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/unit_tile}
jobs=${JOBS:-2}
sram=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p "$build"

sram_models="$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"

sources() {
    local rtl=$1
    case $2 in
        tile_sequencer) echo "$rtl/tile_rotation.sv $rtl/tile_list_builder.sv $rtl/tile_sequencer.sv" ;;
        tile_cache) echo "$rtl/tile_cache.sv $rtl/sram_512x64.sv $sram_models" ;;
        map_dma_port) echo "$rtl/map_dma_port.sv $rtl/map_skid_buffer.sv $rtl/tile_cache.sv $rtl/sram_512x64.sv $sram_models" ;;
        config_ring) echo "$rtl/config_ring.sv $rtl/sync_cell.sv $rtl/reset_sync.sv" ;;
    esac
}

# run_bench NAME RTL_DIR WORK_DIR: prints the bench's last line, returns 0 on PASS
run_bench() {
    local name=$1 rtl=$2 work=$3
    mkdir -p "$work"
    verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j "$jobs" \
        --top-module "${name}_tb" -Mdir "$work/obj" \
        $(sources "$rtl" "$name") "$root/tests/unit/${name}_tb.sv" > "$work/build.log" 2>&1 || {
        echo "FAIL $name: build failed, see $work/build.log"
        return 2
    }
    local args=()
    if [ "$name" = tile_sequencer ]; then
        PYTHONPATH=$root python3 "$root/tests/unit/tile_sequencer_cases.py" "$work/cases.txt"
        args=(+cases="$work/cases.txt")
    fi
    "$work/obj/V${name}_tb" "${args[@]}" > "$work/sim.log" 2>&1 || true
    grep -E "^(PASS|FAIL)" "$work/sim.log" | tail -1 || echo "FAIL $name: no verdict, see $work/sim.log"
    grep -q "^PASS" "$work/sim.log"
}

benches="tile_sequencer tile_cache map_dma_port config_ring"
passed=0
failed=0

PYTHONPATH=$root python3 -m model.pollino.sequencer

for name in $benches; do
    if run_bench "$name" "$root/rtl" "$build/$name"; then
        passed=$((passed + 1))
    else
        failed=$((failed + 1))
    fi
done

# planted faults: bench, file, original text, faulty text
faults=(
    "tile_sequencer@tile_list_builder.sv@near_cells = near_side[17] ? 16'd0 : near_side[15:0];@near_cells = (near_side[17] ? 16'd0 : near_side[15:0]) + 16'd1;"
    "tile_sequencer@tile_sequencer.sv@slot_conflict[s] = !slot_free[s] && (slot_index[s] == list_tile);@slot_conflict[s] = 1'b0;"
    "tile_cache@tile_cache.sv@macro_rdata[lane_macro[1][l]]@macro_rdata[lane_macro[0][l]]"
    "tile_cache@tile_cache.sv@lanes_first_next[p] = (pair_write[p] || pair_read[p]) && pair_lanes[p];@lanes_first_next[p] = 1'b0;"
    "map_dma_port@map_dma_port.sv@assign write_beat = beat_first ? |slot_match : in_packet;@assign write_beat = |slot_match || in_packet;"
    "map_dma_port@map_dma_port.sv@assign write_beat = beat_first ? |slot_match : in_packet;@assign write_beat = beat_first || in_packet;"
    "config_ring@config_ring.sv@settings_pending[175] <= 1'b0;@settings_pending[175] <= settings_pending[175];"
    "config_ring@config_ring.sv@want <= 1'b1;@want <= 1'b0;"
)

if [ "${1:-}" = --faults ]; then
    index=0
    for fault in "${faults[@]}"; do
        IFS='@' read -r name file original faulty <<< "$fault"
        index=$((index + 1))
        work=$build/fault$index
        rm -rf "$work"
        mkdir -p "$work/rtl"
        cp "$root"/rtl/*.sv "$work/rtl/"
        python3 - "$work/rtl/$file" "$original" "$faulty" <<'PY'
import sys
path, original, faulty = sys.argv[1:]
text = open(path).read()
if original not in text:
    sys.exit("planted fault does not apply: " + original)
open(path, "w").write(text.replace(original, faulty, 1))
PY
        status=0
        run_bench "$name" "$work/rtl" "$work" > "$work/verdict.txt" || status=$?
        if [ "$status" -eq 1 ]; then
            echo "fault $index in $file detected: $(cat "$work/verdict.txt")"
            passed=$((passed + 1))
        else
            echo "fault $index in $file not detected by $name: $(cat "$work/verdict.txt")"
            failed=$((failed + 1))
        fi
    done
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
