module fft_r22_stage #(
  parameter int SPAN = 1
) (
  input  logic               clk,
  input  logic               delay_first,
  input  logic               quarter_enable,
  input  logic               inverse,
  input  logic signed [15:0] in_re,
  input  logic signed [15:0] in_im,
  input  logic [5:0]         in_tag,
  output logic signed [15:0] out_re,
  output logic signed [15:0] out_im,
  output logic [5:0]         out_tag
);

  logic signed [15:0] mid_re;
  logic signed [15:0] mid_im;
  logic [5:0] mid_tag;

  fft_butterfly #(.DELAY(2 * SPAN), .QUARTER(1'b0)) u_first (
    .clk            (clk),
    .delay_only     (delay_first),
    .quarter_enable (1'b0),
    .inverse        (inverse),
    .in_re          (in_re),
    .in_im          (in_im),
    .in_tag         (in_tag),
    .out_re         (mid_re),
    .out_im         (mid_im),
    .out_tag        (mid_tag)
  );

  fft_butterfly #(.DELAY(SPAN), .QUARTER(1'b1)) u_second (
    .clk            (clk),
    .delay_only     (1'b0),
    .quarter_enable (quarter_enable),
    .inverse        (inverse),
    .in_re          (mid_re),
    .in_im          (mid_im),
    .in_tag         (mid_tag),
    .out_re         (out_re),
    .out_im         (out_im),
    .out_tag        (out_tag)
  );

endmodule
