module phase_correlator (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        frame_start,
  input  logic        frame_abort,
  input  logic [23:0] init_x,
  input  logic [23:0] init_y,
  input  logic [15:0] init_heading,
  input  logic [15:0] window_angle,
  input  logic [15:0] window_range,
  input  logic        fwd_valid,
  input  logic [15:0] fwd_re,
  input  logic [15:0] fwd_im,
  input  logic [10:0] fwd_index,
  output logic        cph_valid,
  output logic [15:0] cph_re,
  output logic [15:0] cph_im,
  input  logic        inv_valid,
  input  logic [15:0] inv_re,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] inv_im,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [5:0]  inv_u,
  input  logic [4:0]  inv_v,
  input  logic        inv_neighbor,
  input  logic        inv_pass_done,
  output logic        nb_req,
  output logic [4:0]  nb_row,
  input  logic        nb_done,
  output logic        has_reference,
  output logic        pose_valid,
  output logic [15:0] pose_heading,
  output logic [23:0] pose_x,
  output logic [23:0] pose_y
);

  localparam logic [10:0] LAST_BIN = 11'd2047;

  logic               has_reference_q;
  logic               frame_reference_q;
  logic               clear;

  logic               tap_valid;
  logic               tap_first;
  logic [10:0]        tap_index;
  logic [10:0]        tap_next_q;
  logic               phase_valid;
  logic               phase_first;
  logic [15:0]        phase;
  logic [10:0]        phase_index;
  logic [10:0]        phase_next_q;

  logic               read_request;
  logic [1:0]         read_pending_q;
  logic [63:0]        reference_word_q;
  logic [15:0]        reference;
  logic [63:16]       collect_q;
  logic [15:0]        first_even_q;
  logic [15:0]        first_odd_q;
  logic [63:0]        write_word;
  logic [8:0]         write_address_q;
  logic               write_pending_q;
  logic               ram_en;
  logic               ram_we;
  logic [8:0]         ram_addr;
  logic [63:0]        ram_rdata;

  logic               rotate_in_valid;
  logic [15:0]        rotate_in_angle;
  logic               rotate_request;
  logic [15:0]        rotate_angle;
  logic               rotate_out_valid;
  logic               rotate_out_pose;
  logic signed [17:0] rotate_cos;
  logic signed [17:0] rotate_sin;

  logic [5:0]         peak_u;
  logic [4:0]         peak_v;
  logic signed [15:0] u_minus;
  logic signed [15:0] u_plus;
  logic signed [15:0] v_minus;
  logic signed [15:0] v_plus;
  logic signed [15:0] center;
  logic               row_ready;
  logic               column_ready;
  logic               neighbors_complete;
  logic               u_offset_valid;
  logic signed [8:0]  u_offset;
  logic               v_offset_valid;
  logic signed [8:0]  v_offset;

  assign clear = frame_start | frame_abort;

  // reference state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      has_reference_q <= 1'b0;
      frame_reference_q <= 1'b0;
    end else begin
      if (frame_start) begin
        frame_reference_q <= has_reference_q;
      end
      if (phase_valid && phase_index == LAST_BIN) begin
        has_reference_q <= 1'b1;
      end
    end
  end

  // bin phase
  corr_cordic_vector #(
    .TAG_W (1)
  ) u_vector (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (fwd_valid),
    .in_x      (fwd_re),
    .in_y      (fwd_im),
    .in_tag    (fwd_index == 11'd0),
    .tap_valid (tap_valid),
    .tap_tag   (tap_first),
    .out_valid (phase_valid),
    .out_angle (phase),
    .out_tag   (phase_first)
  );

  // bins arrive in index order from 0, so only the first is marked and the rest are counted
  assign tap_index = tap_first ? 11'd0 : tap_next_q;
  assign phase_index = phase_first ? 11'd0 : phase_next_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tap_next_q <= '0;
      phase_next_q <= '0;
    end else begin
      if (tap_valid) begin
        tap_next_q <= tap_index + 11'd1;
      end
      if (phase_valid) begin
        phase_next_q <= phase_index + 11'd1;
      end
    end
  end

  // reference read, timed so that the word is registered as the group's first phase leaves the cordic
  assign read_request = tap_valid & (tap_index[1:0] == 2'd0) & frame_reference_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending_q <= '0;
    end else begin
      read_pending_q <= {read_pending_q[0], read_request};
    end
  end

  always_ff @(posedge clk) begin
    if (read_pending_q[1]) begin
      reference_word_q <= ram_rdata;
    end
  end

  // the first frame after reset reads no reference and rotates by the phase itself
  assign reference = frame_reference_q ? reference_word_q[16*phase_index[1:0] +: 16] : 16'd0;

  // new phases, written back a word at a time
  // the first phase of a group has one register per group parity, because a write held back
  // by a read is still waiting when the next group starts
  always_ff @(posedge clk) begin
    if (phase_valid) begin
      case (phase_index[1:0])
        2'd0: begin
          if (phase_index[2]) begin
            first_odd_q <= phase;
          end else begin
            first_even_q <= phase;
          end
        end
        2'd1: collect_q[31:16] <= phase;
        2'd2: collect_q[47:32] <= phase;
        default: begin
          collect_q[63:48] <= phase;
          write_address_q <= phase_index[10:2];
        end
      endcase
    end
  end

  assign write_word = {collect_q[63:16], write_address_q[0] ? first_odd_q : first_even_q};

  // a write that meets a read waits one cycle, and reads are at least four cycles apart
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pending_q <= 1'b0;
    end else if (phase_valid && phase_index[1:0] == 2'd3) begin
      write_pending_q <= 1'b1;
    end else if (!read_request) begin
      write_pending_q <= 1'b0;
    end
  end

  assign ram_en = read_request | write_pending_q;
  assign ram_we = ~read_request;
  assign ram_addr = read_request ? tap_index[10:2] : write_address_q;

  sram_512x64 u_reference (
    .clk   (clk),
    .en    (ram_en),
    .we    (ram_we),
    .addr  (ram_addr),
    .wdata (write_word),
    .wmask ({64{1'b1}}),
    .rdata (ram_rdata)
  );

  // phasor of the phase difference, or the pose heading
  assign rotate_in_valid = phase_valid | rotate_request;
  assign rotate_in_angle = rotate_request ? rotate_angle : phase - reference;

  corr_cordic_rotate #(
    .TAG_W (1)
  ) u_rotate (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (rotate_in_valid),
    .in_angle  (rotate_in_angle),
    .in_tag    (rotate_request),
    .out_valid (rotate_out_valid),
    .out_cos   (rotate_cos),
    .out_sin   (rotate_sin),
    .out_tag   (rotate_out_pose)
  );

  assign cph_valid = rotate_out_valid & ~rotate_out_pose;
  assign cph_re = rotate_cos[15:0];
  assign cph_im = rotate_sin[15:0];

  // peak and neighbors
  corr_peak u_peak (
    .clk                (clk),
    .rst_n              (rst_n),
    .clear              (clear),
    .enable             (frame_reference_q),
    .inv_valid          (inv_valid),
    .inv_re             (inv_re),
    .inv_u              (inv_u),
    .inv_v              (inv_v),
    .inv_neighbor       (inv_neighbor),
    .inv_pass_done      (inv_pass_done),
    .nb_req             (nb_req),
    .nb_row             (nb_row),
    .peak_u             (peak_u),
    .peak_v             (peak_v),
    .u_minus            (u_minus),
    .u_plus             (u_plus),
    .v_minus            (v_minus),
    .v_plus             (v_plus),
    .center             (center),
    .row_ready          (row_ready),
    .column_ready       (column_ready),
    .neighbors_complete (neighbors_complete)
  );

  // sub-bin offsets, one divider taken in turn by the bearing and the range axis
  logic               u_waiting_q;
  logic               v_waiting_q;
  logic               refine_busy_q;
  logic               refine_v_q;
  logic               refine_start;
  logic               refine_pick_v;
  logic               refine_done;
  logic signed [8:0]  refine_offset;

  assign refine_start = !refine_busy_q && (u_waiting_q || row_ready || v_waiting_q || column_ready);
  assign refine_pick_v = !(u_waiting_q || row_ready);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      u_waiting_q <= 1'b0;
      v_waiting_q <= 1'b0;
      refine_busy_q <= 1'b0;
      refine_v_q <= 1'b0;
    end else if (clear) begin
      u_waiting_q <= 1'b0;
      v_waiting_q <= 1'b0;
    end else begin
      if (refine_start) begin
        refine_busy_q <= 1'b1;
        refine_v_q <= refine_pick_v;
      end else if (refine_done) begin
        refine_busy_q <= 1'b0;
      end

      u_waiting_q <= (u_waiting_q || row_ready) && !(refine_start && !refine_pick_v);
      v_waiting_q <= (v_waiting_q || column_ready) && !(refine_start && refine_pick_v);
    end
  end

  corr_refine u_refine (
    .clk    (clk),
    .rst_n  (rst_n),
    .start  (refine_start),
    .minus  (refine_pick_v ? v_minus : u_minus),
    .center (center),
    .plus   (refine_pick_v ? v_plus : u_plus),
    .done   (refine_done),
    .offset (refine_offset)
  );

  assign u_offset_valid = refine_done && !refine_v_q;
  assign v_offset_valid = refine_done && refine_v_q;
  assign u_offset = refine_offset;
  assign v_offset = refine_offset;

  // pose
  corr_pose u_pose (
    .clk            (clk),
    .rst_n          (rst_n),
    .clear          (clear),
    .load_initial   (phase_valid && phase_index == LAST_BIN && !frame_reference_q),
    .init_x         (init_x),
    .init_y         (init_y),
    .init_heading   (init_heading),
    .window_angle   (window_angle),
    .window_range   (window_range),
    .peak_u         (peak_u),
    .peak_v         (peak_v),
    .u_offset_valid (u_offset_valid),
    .u_offset       (u_offset),
    .v_offset_valid (v_offset_valid),
    .v_offset       (v_offset),
    .rotate_request (rotate_request),
    .rotate_angle   (rotate_angle),
    .rotate_valid   (rotate_out_valid & rotate_out_pose),
    .rotate_cos     (rotate_cos),
    .rotate_sin     (rotate_sin),
    .pose_valid     (pose_valid),
    .pose_heading   (pose_heading),
    .pose_x         (pose_x),
    .pose_y         (pose_y)
  );

  assign has_reference = has_reference_q;

  // checks
  write_not_overrun: assert property (@(posedge clk) disable iff (!rst_n)
    write_pending_q && read_request |-> !(phase_valid && phase_index[1:0] == 2'd3));

  rotation_free: assert property (@(posedge clk) disable iff (!rst_n)
    rotate_request |-> !phase_valid);

  neighbors_before_done: assert property (@(posedge clk) disable iff (!rst_n)
    $past(nb_done, 2) && frame_reference_q |-> neighbors_complete);

endmodule
