module pose_miter (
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
  input  logic        inv_valid,
  input  logic [15:0] inv_re,
  input  logic [15:0] inv_im,
  input  logic [5:0]  inv_u,
  input  logic [4:0]  inv_v,
  input  logic        inv_neighbor,
  input  logic        inv_pass_done,
  input  logic        nb_done,
  output logic        mismatch,
  output logic        held_mismatch,
  output logic        translate_mismatch
);

  logic [104:0] original_outputs;
  logic [104:0] mutant_outputs;
  logic         stray_loaded_q;
  logic [35:0]  original_held;
  logic [35:0]  mutant_held;

  phase_correlator u_original (
    .clk           (clk),
    .rst_n         (rst_n),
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
    .cph_valid     (original_outputs[0]),
    .cph_re        (original_outputs[16:1]),
    .cph_im        (original_outputs[32:17]),
    .inv_valid     (inv_valid),
    .inv_re        (inv_re),
    .inv_im        (inv_im),
    .inv_u         (inv_u),
    .inv_v         (inv_v),
    .inv_neighbor  (inv_neighbor),
    .inv_pass_done (inv_pass_done),
    .nb_req        (original_outputs[33]),
    .nb_row        (original_outputs[38:34]),
    .nb_done       (nb_done),
    .has_reference (original_outputs[39]),
    .pose_valid    (original_outputs[40]),
    .pose_heading  (original_outputs[56:41]),
    .pose_x        (original_outputs[80:57]),
    .pose_y        (original_outputs[104:81])
  );

  phase_correlator_mutant u_mutant (
    .clk           (clk),
    .rst_n         (rst_n),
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
    .cph_valid     (mutant_outputs[0]),
    .cph_re        (mutant_outputs[16:1]),
    .cph_im        (mutant_outputs[32:17]),
    .inv_valid     (inv_valid),
    .inv_re        (inv_re),
    .inv_im        (inv_im),
    .inv_u         (inv_u),
    .inv_v         (inv_v),
    .inv_neighbor  (inv_neighbor),
    .inv_pass_done (inv_pass_done),
    .nb_req        (mutant_outputs[33]),
    .nb_row        (mutant_outputs[38:34]),
    .nb_done       (nb_done),
    .has_reference (mutant_outputs[39]),
    .pose_valid    (mutant_outputs[40]),
    .pose_heading  (mutant_outputs[56:41]),
    .pose_x        (mutant_outputs[80:57]),
    .pose_y        (mutant_outputs[104:81])
  );

  assign mismatch = original_outputs != mutant_outputs;

  // set while the mutant's cos and sin come from a load that the original did not make
  always_ff @(posedge clk) begin
    if (u_original.u_pose.rotate_valid) begin
      stray_loaded_q <= 1'b0;
    end else if (u_mutant.u_pose.rotate_valid) begin
      stray_loaded_q <= 1'b1;
    end
  end

  assign original_held = {u_original.u_pose.cos_q, u_original.u_pose.sin_q};
  assign mutant_held = stray_loaded_q ? original_held : {u_mutant.u_pose.cos_q, u_mutant.u_pose.sin_q};
  assign held_mismatch = mutant_held != original_held;

  // both copies translate together, and never with a held value from a stray load
  assign translate_mismatch = u_original.u_pose.start_translate != u_mutant.u_pose.start_translate
                              || (u_original.u_pose.start_translate && stray_loaded_q);

endmodule
