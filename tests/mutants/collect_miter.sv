module collect_miter #(
  parameter bit WHOLE_GROUPS = 1
) (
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
  input  logic        fwd_restart,
  input  logic [10:0] fwd_free_index,
  input  logic        inv_valid,
  input  logic [15:0] inv_re,
  input  logic [15:0] inv_im,
  input  logic [5:0]  inv_u,
  input  logic [4:0]  inv_v,
  input  logic        inv_neighbor,
  input  logic        inv_pass_done,
  input  logic        nb_done,
  output logic        mismatch,
  output logic        count_mismatch,
  output logic        macro_mismatch
);

  logic [104:0] original_outputs;
  logic [104:0] mutant_outputs;
  logic [10:0]  fwd_index;
  logic [10:0]  bin_count_q;
  logic [33:0]  count_history_q;

  // bin numbering
  // the correlator looks only at fwd_index == 0, so a restart stands for every index out of turn
  if (WHOLE_GROUPS) begin : g_whole_groups
    assign fwd_index = (fwd_restart && bin_count_q[1:0] == 2'd0) ? 11'd0 : bin_count_q;
  end else begin : g_free
    assign fwd_index = fwd_free_index;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bin_count_q <= '0;
    end else if (fwd_valid) begin
      bin_count_q <= fwd_index + 11'd1;
    end
  end

  // low bits of the bin count, one to seventeen cycles back
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_history_q <= '0;
    end else begin
      count_history_q <= {count_history_q[31:0], bin_count_q[1:0]};
    end
  end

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

  // the tap and phase counters follow the bin count by 14 and 17 cycles
  assign count_mismatch = u_original.tap_next_q[1:0] != count_history_q[27:26]
                          || u_original.phase_next_q[1:0] != count_history_q[33:32];

  // reference macro pins, compared only where the macro uses them
  assign macro_mismatch =
      u_original.ram_en != u_mutant.ram_en
      || (u_original.ram_en && u_original.ram_we != u_mutant.ram_we)
      || (u_original.ram_en && u_original.ram_addr != u_mutant.ram_addr)
      || (u_original.ram_en && u_original.ram_we && u_original.write_word != u_mutant.write_word);

endmodule
