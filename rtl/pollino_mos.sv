module pollino_mos
  import pollino_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,
  input  logic          ring_clk,
  input  logic          ring_rst_n,

  input  logic [63:0]   frame_tdata,
  input  logic          frame_tvalid,
  input  logic          frame_tlast,
  input  logic          frame_tuser,
  output logic          frame_tready,

  input  logic [127:0]  tile_in_tdata,
  input  logic          tile_in_tvalid,
  input  logic          tile_in_tlast,
  input  logic [22:0]   tile_in_tuser,
  output logic          tile_in_tready,

  output logic [127:0]  tile_out_tdata,
  output logic          tile_out_tvalid,
  output logic          tile_out_tlast,
  output logic [22:0]   tile_out_tuser,
  input  logic          tile_out_tready,

  output logic [23:0]   tile_req_tdata,
  output logic          tile_req_tvalid,
  input  logic          tile_req_tready,

  output logic [63:0]   pose_tdata,
  output logic          pose_tvalid,
  input  logic          pose_tready,

  input  logic          ring_din,
  output logic          ring_dout,
  input  logic          ring_shift,
  input  logic          ring_update,
  input  logic          ring_capture,

  input  logic          scan_en,
  input  logic          scan_mode,
  input  logic [16:0]   scan_in,
  output logic [16:0]   scan_out
);

  // resets
  logic core_rst_n;
  logic port_rst_n;

  reset_sync u_core_reset (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_mode  (scan_mode),
    .rst_n_out  (core_rst_n),
    .rst_n_port (port_rst_n)
  );

  // scan chains are stitched in the layout
  assign scan_out = '0;

  // settings
  logic [SETTINGS_W-1:0] settings_active;
  logic                  settings_ready;
  logic                  frame_start;
  logic                  frame_abort;
  logic                  frame_done;
  logic                  frame_end;
  logic                  frame_drop;
  logic                  writeback_end;
  logic [STATUS_W-1:0]   status;

  status_counters u_status_counters (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .frame_end      (frame_end),
    .frame_drop     (frame_drop),
    .writeback_end  (writeback_end),
    .settings_ready (settings_ready),
    .status         (status)
  );

  config_ring u_config_ring (
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_n),
    .ring_din        (ring_din),
    .ring_dout       (ring_dout),
    .ring_shift      (ring_shift),
    .ring_update     (ring_update),
    .ring_capture    (ring_capture),
    .scan_mode       (scan_mode),
    .scan_en         (scan_en),
    .clk             (clk),
    .rst_n           (core_rst_n),
    .frame_start     (frame_start),
    .settings_active (settings_active),
    .settings_ready  (settings_ready),
    .status          (status)
  );

  logic [23:0] init_x;
  logic [23:0] init_y;
  logic [15:0] init_heading;
  logic [15:0] fan_half;
  logic [15:0] beam_scale;
  logic [15:0] range_scale;
  logic [7:0]  range_min;
  logic [15:0] window_angle;
  logic [15:0] window_range;
  logic [15:0] range_max;

  assign init_x       = settings_active[INIT_X_LSB +: INIT_X_W];
  assign init_y       = settings_active[INIT_Y_LSB +: INIT_Y_W];
  assign init_heading = settings_active[INIT_HEADING_LSB +: INIT_HEADING_W];
  assign fan_half     = settings_active[FAN_HALF_LSB +: FAN_HALF_W];
  assign beam_scale   = settings_active[BEAM_SCALE_LSB +: BEAM_SCALE_W];
  assign range_scale  = settings_active[RANGE_SCALE_LSB +: RANGE_SCALE_W];
  assign range_min    = settings_active[RANGE_MIN_LSB +: RANGE_MIN_W];
  assign window_angle = settings_active[WINDOW_ANGLE_LSB +: WINDOW_ANGLE_W];
  assign window_range = settings_active[WINDOW_RANGE_LSB +: WINDOW_RANGE_W];
  assign range_max    = settings_active[RANGE_MAX_LSB +: RANGE_MAX_W];

  // frame admission
  // a frame enters only when the previous warp has ended and the pose stream has room
  logic engine_busy;
  logic warp_done;
  logic pose_full;
  logic frame_allow;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      engine_busy <= 1'b0;
    end else if (frame_done) begin
      engine_busy <= 1'b1;
    end else if (warp_done) begin
      engine_busy <= 1'b0;
    end
  end

  // registered, because frame_tready is an output with a short budget
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      frame_allow <= 1'b0;
    end else begin
      frame_allow <= settings_ready && !engine_busy && !frame_done && !pose_full;
    end
  end

  // ingest
  logic        ingest_clk;
  logic        ingest_enable;
  logic        bank_we;
  logic [8:0]  bank_waddr;
  logic [2:0]  bank_wbyte;
  logic [63:0] bank_wdata;
  logic        win_valid;
  logic [7:0]  win_data;
  logic [5:0]  win_col;
  logic [4:0]  win_row;
  logic        ingest_busy;

  clock_gate u_ingest_gate (
    .clk         (clk),
    .enable      (ingest_enable),
    .test_enable (scan_en),
    .reset_n     (core_rst_n),
    .gated_clk   (ingest_clk)
  );

  frame_ingest u_frame_ingest (
    .clk          (ingest_clk),
    .rst_n        (core_rst_n),
    .frame_tdata  (frame_tdata),
    .frame_tvalid (frame_tvalid),
    .frame_tlast  (frame_tlast),
    .frame_tuser  (frame_tuser),
    .frame_tready (frame_tready),
    .frame_allow  (frame_allow),
    .frame_start  (frame_start),
    .frame_abort  (frame_abort),
    .frame_done   (frame_done),
    .bank_we      (bank_we),
    .bank_waddr   (bank_waddr),
    .bank_wbyte   (bank_wbyte),
    .bank_wdata   (bank_wdata),
    .win_valid    (win_valid),
    .win_data     (win_data),
    .win_col      (win_col),
    .win_row      (win_row),
    .ingest_busy  (ingest_busy),
    .clock_enable (ingest_enable),
    .frame_end    (frame_end),
    .frame_drop   (frame_drop)
  );

  // frame banks
  logic [7:0]   bank_rd_en;
  logic [71:0]  bank_rd_addr;
  logic [511:0] bank_rd_data;

  frame_store u_frame_store (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .bank_we    (bank_we),
    .bank_waddr (bank_waddr),
    .bank_wbyte (bank_wbyte),
    .bank_wdata (bank_wdata),
    .rd_en      (bank_rd_en),
    .rd_addr    (bank_rd_addr),
    .rd_data    (bank_rd_data)
  );

  // spectrum path
  logic               spectrum_clk;
  logic               spectrum_enable;
  logic               spectrum_busy;
  logic               fwd_valid;
  logic signed [15:0] fwd_re;
  logic signed [15:0] fwd_im;
  logic [10:0]        fwd_index;
  logic               cph_valid;
  logic [15:0]        cph_re;
  logic [15:0]        cph_im;
  logic               inv_valid;
  logic signed [15:0] inv_re;
  logic signed [15:0] inv_im;
  logic [5:0]         inv_u;
  logic [4:0]         inv_v;
  logic               inv_neighbor;
  logic               inv_pass_done;
  logic               nb_req;
  logic [4:0]         nb_row;
  logic               nb_done;
  logic               has_reference;
  logic               buf_rd_en;
  logic               buf_rd_macro;
  logic [8:0]         buf_rd_addr;
  logic [63:0]        buf_rd_data;
  logic               buf_wr_en;
  logic               buf_wr_macro;
  logic [8:0]         buf_wr_addr;
  logic [63:0]        buf_wr_data;
  logic [63:0]        buf_wr_mask;
  logic               pose_valid;
  logic [15:0]        pose_heading;
  logic [23:0]        pose_x;
  logic [23:0]        pose_y;

  assign spectrum_enable = ingest_busy || frame_start || frame_abort || frame_done || engine_busy || spectrum_busy;

  clock_gate u_spectrum_gate (
    .clk         (clk),
    .enable      (spectrum_enable),
    .test_enable (scan_en),
    .reset_n     (core_rst_n),
    .gated_clk   (spectrum_clk)
  );

  fft_engine u_fft_engine (
    .clk           (spectrum_clk),
    .rst_n         (core_rst_n),
    .frame_start   (frame_start),
    .frame_abort   (frame_abort),
    .frame_done    (frame_done),
    .win_valid     (win_valid),
    .win_data      (win_data),
    .win_col       (win_col),
    .win_row       (win_row),
    .fwd_valid     (fwd_valid),
    .fwd_re        (fwd_re),
    .fwd_im        (fwd_im),
    .fwd_index     (fwd_index),
    .cph_valid     (cph_valid),
    .cph_re        (cph_re),
    .cph_im        (cph_im),
    .has_reference (has_reference),
    .inv_valid     (inv_valid),
    .inv_re        (inv_re),
    .inv_im        (inv_im),
    .inv_u         (inv_u),
    .inv_v         (inv_v),
    .inv_neighbor  (inv_neighbor),
    .inv_pass_done (inv_pass_done),
    .nb_req        (nb_req),
    .nb_row        (nb_row),
    .nb_done       (nb_done),
    .spectrum_busy (spectrum_busy),
    .buf_rd_en     (buf_rd_en),
    .buf_rd_macro  (buf_rd_macro),
    .buf_rd_addr   (buf_rd_addr),
    .buf_rd_data   (buf_rd_data),
    .buf_wr_en     (buf_wr_en),
    .buf_wr_macro  (buf_wr_macro),
    .buf_wr_addr   (buf_wr_addr),
    .buf_wr_data   (buf_wr_data),
    .buf_wr_mask   (buf_wr_mask)
  );

  spectrum_buffer u_spectrum_buffer (
    .clk      (spectrum_clk),
    .rst_n    (core_rst_n),
    .rd_en    (buf_rd_en),
    .rd_macro (buf_rd_macro),
    .rd_addr  (buf_rd_addr),
    .rd_data  (buf_rd_data),
    .wr_en    (buf_wr_en),
    .wr_macro (buf_wr_macro),
    .wr_addr  (buf_wr_addr),
    .wr_data  (buf_wr_data),
    .wr_mask  (buf_wr_mask)
  );

  phase_correlator u_phase_correlator (
    .clk           (spectrum_clk),
    .rst_n         (core_rst_n),
    .frame_start   (frame_start),
    .frame_abort   (frame_abort),
    .init_x        (init_x),
    .init_y        (init_y),
    .init_heading  (init_heading),
    .window_angle  (window_angle),
    .window_range  (window_range),
    .fwd_valid     (fwd_valid),
    .fwd_re        (fwd_re),
    .fwd_im        (fwd_im),
    .fwd_index     (fwd_index),
    .cph_valid     (cph_valid),
    .cph_re        (cph_re),
    .cph_im        (cph_im),
    .inv_valid     (inv_valid),
    .inv_re        (inv_re),
    .inv_im        (inv_im),
    .inv_u         (inv_u),
    .inv_v         (inv_v),
    .inv_neighbor  (inv_neighbor),
    .inv_pass_done (inv_pass_done),
    .nb_req        (nb_req),
    .nb_row        (nb_row),
    .nb_done       (nb_done),
    .has_reference (has_reference),
    .pose_valid    (pose_valid),
    .pose_heading  (pose_heading),
    .pose_x        (pose_x),
    .pose_y        (pose_y)
  );

  // pose stream
  pose_port u_pose_port (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .pose_valid  (pose_valid),
    .pose_data   ({pose_y, pose_x, pose_heading}),
    .pose_full   (pose_full),
    .pose_tdata  (pose_tdata),
    .pose_tvalid (pose_tvalid),
    .pose_tready (pose_tready)
  );

  // tile sequencer
  logic              warp_busy;
  logic [15:0]       warp_heading;
  logic [23:0]       warp_pos_x;
  logic [23:0]       warp_pos_y;
  logic              req_valid;
  logic              req_ready;
  logic [21:0]       req_tile;
  logic [8*22-1:0]   slot_tile;
  logic [7:0]        slot_wait_in;
  logic              tile_arrived;
  logic [2:0]        arrived_slot;
  logic [LANES-1:0]  task_valid;
  logic [LANES-1:0]  task_ready;
  logic [10:0]       task_tile_x;
  logic [10:0]       task_tile_y;
  logic [4:0]        task_row;
  logic [2:0]        task_slot;
  logic [LANES-1:0]  row_done;
  logic [3*LANES-1:0] row_done_slot;
  logic              wb_valid;
  logic              wb_ready;
  logic [2:0]        wb_slot;
  logic [21:0]       wb_tile;
  logic              writeback_done;
  logic [2:0]        writeback_slot;

  tile_sequencer #(
    .LANES (LANES)
  ) u_tile_sequencer (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .warp_start     (pose_valid),
    .pose_heading   (pose_heading),
    .pose_x         (pose_x),
    .pose_y         (pose_y),
    .fan_half       (fan_half),
    .range_min      (range_min),
    .range_max      (range_max),
    .warp_busy      (warp_busy),
    .warp_done      (warp_done),
    .warp_heading   (warp_heading),
    .warp_pos_x     (warp_pos_x),
    .warp_pos_y     (warp_pos_y),
    .req_valid      (req_valid),
    .req_ready      (req_ready),
    .req_tile       (req_tile),
    .slot_tile      (slot_tile),
    .slot_wait_in   (slot_wait_in),
    .tile_arrived   (tile_arrived),
    .arrived_slot   (arrived_slot),
    .task_valid     (task_valid),
    .task_ready     (task_ready),
    .task_tile_x    (task_tile_x),
    .task_tile_y    (task_tile_y),
    .task_row       (task_row),
    .task_slot      (task_slot),
    .row_done       (row_done),
    .row_done_slot  (row_done_slot),
    .wb_valid       (wb_valid),
    .wb_ready       (wb_ready),
    .wb_slot        (wb_slot),
    .wb_tile        (wb_tile),
    .writeback_done (writeback_done),
    .writeback_slot (writeback_slot)
  );

  // warp lanes
  logic [4*LANES-1:0]   lane_req_valid;
  logic [12*LANES-1:0]  lane_req_bank;
  logic [36*LANES-1:0]  lane_req_addr;
  logic [4*LANES-1:0]   lane_req_grant;
  logic [4*LANES-1:0]   lane_ret_valid;
  logic [256*LANES-1:0] lane_ret_data;
  logic [LANES-1:0]     creq_valid;
  logic [LANES-1:0]     creq_we;
  logic [11*LANES-1:0]  creq_addr;
  logic [64*LANES-1:0]  creq_wdata;
  logic [LANES-1:0]     cgnt;
  logic [LANES-1:0]     crsp_valid;
  logic [64*LANES-1:0]  crsp_data;
  logic [LANES-1:0]     lane_busy;
  logic [LANES-1:0]     lane_clk;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    clock_gate u_lane_gate (
      .clk         (clk),
      .enable      (task_valid[lane] || lane_busy[lane] || row_done[lane]),
      .test_enable (scan_en),
      .reset_n     (core_rst_n),
      .gated_clk   (lane_clk[lane])
    );

    warp_lane #(
      .LANE (lane)
    ) u_warp_lane (
      .clk            (lane_clk[lane]),
      .rst_n          (core_rst_n),
      .scan_en        (scan_en),
      .heading        (warp_heading),
      .pos_x          (warp_pos_x),
      .pos_y          (warp_pos_y),
      .fan_half       (fan_half),
      .beam_scale     (beam_scale),
      .range_scale    (range_scale),
      .range_min      (range_min),
      .task_valid     (task_valid[lane]),
      .task_ready     (task_ready[lane]),
      .task_tile_x    (task_tile_x),
      .task_tile_y    (task_tile_y),
      .task_row       (task_row),
      .task_slot      (task_slot),
      .lane_req_valid (lane_req_valid[4*lane +: 4]),
      .lane_req_bank  (lane_req_bank[12*lane +: 12]),
      .lane_req_addr  (lane_req_addr[36*lane +: 36]),
      .lane_req_grant (lane_req_grant[4*lane +: 4]),
      .lane_ret_valid (lane_ret_valid[4*lane +: 4]),
      .lane_ret_data  (lane_ret_data[256*lane +: 256]),
      .creq_valid     (creq_valid[lane]),
      .creq_we        (creq_we[lane]),
      .creq_addr      (creq_addr[11*lane +: 11]),
      .creq_wdata     (creq_wdata[64*lane +: 64]),
      .cgnt           (cgnt[lane]),
      .crsp_valid     (crsp_valid[lane]),
      .crsp_data      (crsp_data[64*lane +: 64]),
      .row_done       (row_done[lane]),
      .row_done_slot  (row_done_slot[3*lane +: 3]),
      .lane_busy      (lane_busy[lane])
    );
  end

  bank_crossbar #(
    .LANES (LANES)
  ) u_bank_crossbar (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .lane_req_valid (lane_req_valid),
    .lane_req_bank  (lane_req_bank),
    .lane_req_addr  (lane_req_addr),
    .lane_req_grant (lane_req_grant),
    .lane_ret_valid (lane_ret_valid),
    .lane_ret_data  (lane_ret_data),
    .rd_en          (bank_rd_en),
    .rd_addr        (bank_rd_addr),
    .rd_data        (bank_rd_data)
  );

  // tile cache and map streams
  logic         sin_valid;
  logic         sin_ready;
  logic [2:0]   sin_slot;
  logic [6:0]   sin_beat;
  logic [127:0] sin_data;
  logic         sout_valid;
  logic         sout_ready;
  logic [2:0]   sout_slot;
  logic [6:0]   sout_beat;
  logic         sout_rsp_valid;
  logic [127:0] sout_rsp_data;

  tile_cache #(
    .LANES (LANES)
  ) u_tile_cache (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .creq_valid     (creq_valid),
    .creq_we        (creq_we),
    .creq_addr      (creq_addr),
    .creq_wdata     (creq_wdata),
    .cgnt           (cgnt),
    .crsp_valid     (crsp_valid),
    .crsp_data      (crsp_data),
    .sin_valid      (sin_valid),
    .sin_ready      (sin_ready),
    .sin_slot       (sin_slot),
    .sin_beat       (sin_beat),
    .sin_data       (sin_data),
    .sout_valid     (sout_valid),
    .sout_ready     (sout_ready),
    .sout_slot      (sout_slot),
    .sout_beat      (sout_beat),
    .sout_rsp_valid (sout_rsp_valid),
    .sout_rsp_data  (sout_rsp_data)
  );

  map_dma_port u_map_dma_port (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .port_rst_n      (port_rst_n),
    .tile_in_tdata   (tile_in_tdata),
    .tile_in_tvalid  (tile_in_tvalid),
    .tile_in_tlast   (tile_in_tlast),
    .tile_in_tuser   (tile_in_tuser),
    .tile_in_tready  (tile_in_tready),
    .tile_out_tdata  (tile_out_tdata),
    .tile_out_tvalid (tile_out_tvalid),
    .tile_out_tlast  (tile_out_tlast),
    .tile_out_tuser  (tile_out_tuser),
    .tile_out_tready (tile_out_tready),
    .tile_req_tdata  (tile_req_tdata),
    .tile_req_tvalid (tile_req_tvalid),
    .tile_req_tready (tile_req_tready),
    .req_valid       (req_valid),
    .req_ready       (req_ready),
    .req_tile        (req_tile),
    .slot_tile       (slot_tile),
    .slot_wait_in    (slot_wait_in),
    .tile_arrived    (tile_arrived),
    .arrived_slot    (arrived_slot),
    .wb_valid        (wb_valid),
    .wb_ready        (wb_ready),
    .wb_slot         (wb_slot),
    .wb_tile         (wb_tile),
    .writeback_done  (writeback_done),
    .writeback_slot  (writeback_slot),
    .writeback_end   (writeback_end),
    .sin_valid       (sin_valid),
    .sin_ready       (sin_ready),
    .sin_slot        (sin_slot),
    .sin_beat        (sin_beat),
    .sin_data        (sin_data),
    .sout_valid      (sout_valid),
    .sout_ready      (sout_ready),
    .sout_slot       (sout_slot),
    .sout_beat       (sout_beat),
    .sout_rsp_valid  (sout_rsp_valid),
    .sout_rsp_data   (sout_rsp_data)
  );

endmodule
