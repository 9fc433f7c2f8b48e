#!/usr/bin/env bash
# Unit benches of the tile sequencer, tile cache, map DMA port and configuration ring.
# With --faults, each bench is also run against a copy of the RTL with a planted fault
# and must fail.
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
rtl_dir=${RTL_DIR:-$root/rtl}
build=${BUILD_DIR:-$root/build/unit_tile}
jobs=${JOBS:-2}
verilate=${VERILATE:-verilator}
bench_seconds=${BENCH_SECONDS:-900}
kit=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref
mkdir -p "$build"

sram_models="$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
cell_models="$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v $kit/sg13g2_stdcell/verilog/sg13g2_udp.v"

sources() {
    local rtl=$1
    case $2 in
        tile_sequencer) echo "$rtl/tile_rotation.sv $rtl/tile_list_builder.sv $rtl/tile_sequencer.sv" ;;
        tile_cache) echo "$rtl/tile_cache.sv $rtl/sram_512x64.sv $rtl/clock_gate.sv $sram_models $cell_models" ;;
        map_dma_port) echo "$rtl/map_dma_port.sv $rtl/status_counters.sv $rtl/sync_cell.sv $rtl/map_skid_buffer.sv $rtl/tile_cache.sv $rtl/sram_512x64.sv $rtl/clock_gate.sv $sram_models $cell_models" ;;
        config_ring) echo "$rtl/config_ring.sv $rtl/sync_cell.sv $rtl/reset_sync.sv $rtl/clock_gate.sv $cell_models" ;;
    esac
}

# run_bench NAME RTL_DIR WORK_DIR: prints the bench's verdict and returns 0 on PASS, 1 on FAIL,
# 2 when the bench does not build and 3 when the run ends without a verdict
run_bench() {
    local name=$1 rtl=$2 work=$3
    mkdir -p "$work"
    $verilate --binary --timing --timescale 1ns/1ps -DFUNCTIONAL -Wno-fatal -Wno-lint -Wno-style -j "$jobs" \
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
    local status=0
    timeout "$bench_seconds" "$work/obj/V${name}_tb" "${args[@]}" ${BENCH_ARGS:-} > "$work/sim.log" 2>&1 || status=$?
    grep "^test " "$work/sim.log" || true
    local verdict
    verdict=$(grep -E "^(PASS|FAIL)" "$work/sim.log" | tail -1) || true
    if [ -z "$verdict" ] || { [ "$status" -ne 0 ] && [[ $verdict == PASS* ]]; }; then
        echo "FAIL $name: no verdict (exit $status), see $work/sim.log"
        return 3
    fi
    echo "$verdict"
    [[ $verdict == PASS* ]]
}

benches="tile_sequencer tile_cache map_dma_port config_ring"
passed=0
failed=0

PYTHONPATH=$root python3 -m model.pollino.sequencer

for name in $benches; do
    if run_bench "$name" "$rtl_dir" "$build/$name"; then
        passed=$((passed + 1))
    else
        failed=$((failed + 1))
    fi
done

# planted faults: bench, file, original text, faulty text, and the tests that must fail, if any are named
faults=(
    "tile_sequencer%tile_list_builder.sv%near_cells = near_side[17] ? 16'd0 : near_side[15:0];%near_cells = (near_side[17] ? 16'd0 : near_side[15:0]) + 16'd1;"
    "tile_sequencer%tile_sequencer.sv%slot_conflict[s] = !slot_free[s] && (slot_index[s] == list_tile);%slot_conflict[s] = 1'b0;"
    "tile_cache%tile_cache.sv%macro_rdata[lane_macro[1][l]]%macro_rdata[lane_macro[0][l]]"
    "tile_cache%tile_cache.sv%lanes_first_next[p] = (pair_write[p] || pair_read[p]) && pair_lanes[p];%lanes_first_next[p] = 1'b0;"
    "map_dma_port%map_dma_port.sv%assign write_beat = beat_first ? |slot_match : in_packet;%assign write_beat = |slot_match || in_packet;"
    "map_dma_port%map_dma_port.sv%assign write_beat = beat_first ? |slot_match : in_packet;%assign write_beat = beat_first || in_packet;"
    "config_ring%config_ring.sv%settings_pending[175] <= 1'b0;%settings_pending[175] <= settings_pending[175];"
    "config_ring%config_ring.sv%want <= 1'b1;%want <= 1'b0;"
    # the ring's mends undone: a transfer kept through a core reset, and the core's side of the status
    # handshake and status_hold reset by the core reset
    "config_ring%config_ring.sv%if (!core_live_ring) begin%if (1'b0) begin%deferred_update"
    "config_ring%config_ring.sv%always_ff @(posedge clk or negedge status_reset_n) begin\n        if (!status_reset_n) begin%always_ff @(posedge clk or negedge rst_n) begin\n        if (!rst_n) begin%status_capture"
    "config_ring%config_ring.sv%always_ff @(posedge clk) begin\n        if (!status_request && !status_acknowledge_core) begin%always_ff @(posedge clk or negedge rst_n) begin\n        if (!rst_n) begin\n            status_hold <= '0;\n        end else if (!status_request && !status_acknowledge_core) begin%status_capture"
    # release 1.3's surviving mutant 109, status_request dropped in every cycle that does not raise it
    "config_ring%config_ring.sv%        end else if (status_request && status_acknowledge_core) begin\n            status_request <= 1'b0;%        end else begin\n            status_request <= 1'b0;%status_capture"
    # mutant 90, ring_rst_n inverted in the scan bypass of status_reset alone, planted in config_ring.sv so that
    # ring_reset keeps its own; then the same inversion in reset_sync.sv, which reaches both synchronizers
    "config_ring%config_ring.sv%    reset_sync status_reset (\n        .clk      (clk),\n        .rst_n    (ring_rst_n),\n        .scan_mode(scan_mode),\n        .rst_n_out(status_reset_n),\n        .rst_n_port()\n    );%    logic status_synchronized_n;\n\n    reset_sync status_reset (\n        .clk      (clk),\n        .rst_n    (ring_rst_n),\n        .scan_mode(1'b0),\n        .rst_n_out(status_synchronized_n),\n        .rst_n_port()\n    );\n\n    assign status_reset_n = status_synchronized_n | (scan_mode & !ring_rst_n);%scan_reset"
    "config_ring%reset_sync.sv%assign rst_n_out = stage2 | (scan_mode & rst_n);%assign rst_n_out = stage2 | (scan_mode & !rst_n);%scan_reset"
    # release 1.4's watch of the core reset, sampled on ring_clk, which misses a core reset between two of its edges
    "config_ring%config_ring.sv%    reset_sync core_reset_sync (\n        .clk       (ring_clk),\n        .rst_n     (rst_n),\n        .scan_mode (scan_mode),\n        .rst_n_out (),\n        .rst_n_port(core_reset_watch)\n    );%    sync_cell core_reset_sync (\n        .clk  (ring_clk),\n        .rst_n(ring_reset_n),\n        .d    (rst_n),\n        .q    (core_reset_watch)\n    );%core_reset_burst"
)

if [ "${1:-}" = --faults ]; then
    index=0
    for fault in "${faults[@]}"; do
        IFS='%' read -r name file original faulty tests <<< "$fault"
        index=$((index + 1))
        work=$build/fault$index
        rm -rf "$work"
        mkdir -p "$work/rtl"
        cp "$rtl_dir"/*.sv "$work/rtl/"
        python3 "$root/tests/unit/plant_fault.py" "$work/rtl/$file" "$original" "$faulty"
        status=0
        run_bench "$name" "$work/rtl" "$work" > "$work/verdict.txt" || status=$?
        missed=""
        for test in $tests; do
            grep -q "^test $test: FAIL" "$work/sim.log" || missed="$missed $test"
        done
        if [ "$status" -eq 1 ] && [ -z "$missed" ]; then
            echo "fault $index in $file detected${tests:+ by $tests}: $(tail -1 "$work/verdict.txt")"
            passed=$((passed + 1))
        else
            echo "fault $index in $file not detected by${missed:- $name}: $(tail -1 "$work/verdict.txt")"
            failed=$((failed + 1))
        fi
    done
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
