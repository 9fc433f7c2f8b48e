module fft_butterfly #(
  parameter int DELAY = 1,
  parameter bit QUARTER = 1'b0
) (
  input  logic               clk,
  input  logic               delay_only,
  input  logic               quarter_enable,
  input  logic               inverse,
  input  logic signed [15:0] in_re,
  input  logic signed [15:0] in_im,
  input  logic [5:0]         in_tag,
  output logic signed [15:0] out_re,
  output logic signed [15:0] out_im,
  output logic [5:0]         out_tag
);

  localparam int SPAN_BIT = $clog2(DELAY);

  logic [31:0] line [DELAY];
  logic signed [15:0] held_re;
  logic signed [15:0] held_im;
  logic second;
  logic rotate;
  logic signed [15:0] b_re;
  logic signed [15:0] b_im;
  logic negate_re;
  logic negate_im;
  logic signed [16:0] plus_re;
  logic signed [16:0] plus_im;
  logic signed [16:0] minus_re;
  logic signed [16:0] minus_im;
  logic signed [16:0] sum_re;
  logic signed [16:0] sum_im;
  logic signed [16:0] diff_re;
  logic signed [16:0] diff_im;
  logic signed [15:0] next_re;
  logic signed [15:0] next_im;
  logic [31:0] line_in;

  assign held_re = line[DELAY-1][15:0];
  assign held_im = line[DELAY-1][31:16];

  // sample at position n pairs with the one held from n - DELAY
  assign second = in_tag[SPAN_BIT] && !delay_only;

  if (QUARTER && SPAN_BIT < 5) begin : g_quarter
    assign rotate = quarter_enable && second && in_tag[SPAN_BIT+1];
  end else begin : g_plain
    assign rotate = 1'b0;
  end

  // exact -j, or +j for the inverse, by swapping the parts and the sum with the difference
  assign b_re = rotate ? in_im : in_re;
  assign b_im = rotate ? in_re : in_im;
  assign negate_re = rotate && inverse;
  assign negate_im = rotate && !inverse;

  // halved sums always fit 16 bits, even with a rotated -32768
  assign plus_re = 17'(held_re) + 17'(b_re);
  assign plus_im = 17'(held_im) + 17'(b_im);
  assign minus_re = 17'(held_re) - 17'(b_re);
  assign minus_im = 17'(held_im) - 17'(b_im);

  assign sum_re = negate_re ? minus_re : plus_re;
  assign sum_im = negate_im ? minus_im : plus_im;
  assign diff_re = negate_re ? plus_re : minus_re;
  assign diff_im = negate_im ? plus_im : minus_im;

  always_comb begin
    if (second) begin
      next_re = sum_re[16:1];
      next_im = sum_im[16:1];
      line_in = {diff_im[16:1], diff_re[16:1]};
    end else begin
      next_re = held_re;
      next_im = held_im;
      line_in = {in_im, in_re};
    end
  end

  // feedback delay
  always_ff @(posedge clk) begin
    line[0] <= line_in;
    for (int i = 1; i < DELAY; i++) begin
      line[i] <= line[i-1];
    end
  end

  assign out_re = next_re;
  assign out_im = next_im;
  assign out_tag = in_tag - 6'(DELAY);

endmodule
