module enable_activity #(
  parameter int    COUNT = 1,
  parameter string DOMAIN = "clk"
) (
  input logic             clk,
  input logic             rst_n,
  input logic [COUNT-1:0] open,
  input logic [COUNT-1:0] enable
);

  longint cycles = 0;
  longint open_cycles [COUNT];
  longint high_cycles [COUNT];
  longint unknown_cycles [COUNT];

  initial
    for (int i = 0; i < COUNT; i++) begin
      open_cycles[i] = 0;
      high_cycles[i] = 0;
      unknown_cycles[i] = 0;
    end

  // the gate's own enable is sampled here, as its latch holds it through the high phase
  always @(posedge clk)
    if (rst_n === 1'b1) begin
      cycles++;
      for (int i = 0; i < COUNT; i++)
        if (open[i] === 1'b1) begin
          open_cycles[i]++;
          if (enable[i] === 1'b1)
            high_cycles[i]++;
          else if (enable[i] !== 1'b0)
            unknown_cycles[i]++;
        end
    end

  final
    for (int i = 0; i < COUNT; i++)
      $display("ENABLE %s %0d cycles %0d open %0d high %0d unknown %0d", DOMAIN, i, cycles, open_cycles[i],
               high_cycles[i], unknown_cycles[i]);

endmodule

// the order of each list is repeated in scripts/enable_groups.py (ACTIVITY_PROBES)
bind pollino_mos enable_activity #(.COUNT(34), .DOMAIN("clk")) u_enable_activity (
  .clk    (clk),
  .rst_n  (rst_n),
  .open   ({{4{g_lane[3].u_lane_gate.enable}}, {4{g_lane[2].u_lane_gate.enable}},
            {4{g_lane[1].u_lane_gate.enable}}, {4{g_lane[0].u_lane_gate.enable}},
            {4{1'b1}},
            1'b1, {5{u_spectrum_gate.enable}}, 1'b1, u_spectrum_gate.enable, 1'b1, 1'b1,
            g_lane[3].u_lane_gate.enable, g_lane[2].u_lane_gate.enable,
            g_lane[1].u_lane_gate.enable, g_lane[0].u_lane_gate.enable}),
  .enable ({g_lane[3].u_warp_lane.return_pending[3], g_lane[2].u_warp_lane.return_pending[3],
            g_lane[1].u_warp_lane.return_pending[3], g_lane[0].u_warp_lane.return_pending[3],
            u_tile_cache.lane_read[1],
            !u_map_dma_port.tile_req_tvalid,
            u_phase_correlator.u_pose.u_multiply_b.busy_q, u_phase_correlator.u_pose.u_multiply_a.busy_q,
            u_phase_correlator.u_pose.start_b, u_phase_correlator.u_pose.start_a,
            u_phase_correlator.u_pose.rotate_valid,
            u_tile_sequencer.start, u_phase_correlator.read_pending_q[1], u_tile_cache.stream_read[1],
            u_frame_ingest.frame_start,
            g_lane[3].u_warp_lane.advance, g_lane[2].u_warp_lane.advance,
            g_lane[1].u_warp_lane.advance, g_lane[0].u_warp_lane.advance})
);

bind pollino_mos enable_activity #(.COUNT(1), .DOMAIN("ring_clk")) u_ring_activity (
  .clk    (ring_clk),
  .rst_n  (ring_rst_n),
  .open   (1'b1),
  .enable (u_config_ring.load)
);
