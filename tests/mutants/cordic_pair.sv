module cordic_pair (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic [15:0] in_x,
  input  logic [15:0] in_y,
  output logic        original_valid,
  output logic [15:0] original_angle,
  output logic [31:0] original_tag,
  output logic        original_tap_valid,
  output logic [31:0] original_tap_tag,
  output logic        mutant_valid,
  output logic [15:0] mutant_angle,
  output logic [31:0] mutant_tag,
  output logic        mutant_tap_valid,
  output logic [31:0] mutant_tap_tag
);

  // the tag carries the input pair, so a differing output names its own input
  corr_cordic_vector #(
    .TAG_W (32)
  ) u_original (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (in_valid),
    .in_x      (in_x),
    .in_y      (in_y),
    .in_tag    ({in_x, in_y}),
    .tap_valid (original_tap_valid),
    .tap_tag   (original_tap_tag),
    .out_valid (original_valid),
    .out_angle (original_angle),
    .out_tag   (original_tag)
  );

  corr_cordic_vector_mutant #(
    .TAG_W (32)
  ) u_mutant (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (in_valid),
    .in_x      (in_x),
    .in_y      (in_y),
    .in_tag    ({in_x, in_y}),
    .tap_valid (mutant_tap_valid),
    .tap_tag   (mutant_tap_tag),
    .out_valid (mutant_valid),
    .out_angle (mutant_angle),
    .out_tag   (mutant_tag)
  );

endmodule
