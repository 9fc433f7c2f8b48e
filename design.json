{
  "top": "pollino_mos",
  "files": [
    "rtl/pollino_pkg.sv",
    "rtl/bank_crossbar.sv",
    "rtl/clock_gate.sv",
    "rtl/config_ring.sv",
    "rtl/corr_cordic_rotate.sv",
    "rtl/corr_cordic_vector.sv",
    "rtl/corr_multiply.sv",
    "rtl/corr_peak.sv",
    "rtl/corr_pose.sv",
    "rtl/corr_refine.sv",
    "rtl/fft_butterfly.sv",
    "rtl/fft_engine.sv",
    "rtl/fft_pair_writer.sv",
    "rtl/fft_pass_control.sv",
    "rtl/fft_pipeline.sv",
    "rtl/fft_r22_stage.sv",
    "rtl/fft_twiddle.sv",
    "rtl/frame_ingest.sv",
    "rtl/frame_store.sv",
    "rtl/lane_blend.sv",
    "rtl/lane_cordic.sv",
    "rtl/lane_interp.sv",
    "rtl/lane_scale.sv",
    "rtl/map_dma_port.sv",
    "rtl/map_skid_buffer.sv",
    "rtl/phase_correlator.sv",
    "rtl/pose_port.sv",
    "rtl/reset_sync.sv",
    "rtl/spectrum_buffer.sv",
    "rtl/status_counters.sv",
    "rtl/sram_512x64.sv",
    "rtl/sync_cell.sv",
    "rtl/tile_cache.sv",
    "rtl/tile_list_builder.sv",
    "rtl/tile_rotation.sv",
    "rtl/tile_sequencer.sv",
    "rtl/warp_lane.sv",
    "rtl/pollino_mos.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8,
      "target_ns": 8
    },
    {
      "port": "ring_clk",
      "period_ns": 50,
      "target_ns": 50
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "pollino_tb",
    "files": [
      "tb/frame_source.sv",
      "tb/map_dma.sv",
      "tb/pose_sink.sv",
      "tb/ring_driver.sv",
      "tb/stream_check.sv",
      "tb/pollino_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=fans",
      "+test=neighbors",
      "+test=truncated",
      "+test=stalls +seed=3",
      "+test=core_reset +seed=5",
      "+test=ring_reset +seed=7",
      "+test=reset_min +seed=11 +verilator+rand+reset+2 +verilator+seed+11",
      "+test=writeback_reset",
      "+test=writeback_stall",
      "+test=edges"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/pollino/top.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_frame_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Practical VHDL Optimization for Timing-Critical FPGA Applications"
    ]
  }
}