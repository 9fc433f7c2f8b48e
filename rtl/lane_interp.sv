module lane_interp (
  input  logic       clk,
  input  logic [7:0] s00,
  input  logic [7:0] s10,
  input  logic [7:0] s01,
  input  logic [7:0] s11,
  input  logic [7:0] beam_fraction,
  input  logic [7:0] range_fraction,
  output logic [7:0] sample
);

  // picked samples
  logic [7:0] s00_q;
  logic [7:0] s10_q;
  logic [7:0] s01_q;
  logic [7:0] s11_q;
  logic [7:0] beam_fraction_q;
  logic [7:0] range_fraction_q;

  always_ff @(posedge clk) begin
    s00_q <= s00;
    s10_q <= s10;
    s01_q <= s01;
    s11_q <= s11;
    beam_fraction_q <= beam_fraction;
    range_fraction_q <= range_fraction;
  end

  // along the beam
  // s00 * (256 - fb) + s10 * fb is formed as s00 * 256 + (s10 - s00) * fb,
  // which is the same integer with one multiplier instead of two.
  logic signed [8:0]  top_difference;
  logic signed [8:0]  bottom_difference;
  logic signed [16:0] top_step;
  logic signed [16:0] bottom_step;
  logic [15:0] top;
  logic [15:0] bottom;
  logic [7:0]  range_weight;

  assign top_difference = $signed({1'b0, s10_q}) - $signed({1'b0, s00_q});
  assign bottom_difference = $signed({1'b0, s11_q}) - $signed({1'b0, s01_q});
  assign top_step = 17'(top_difference) * 17'($signed({1'b0, beam_fraction_q}));
  assign bottom_step = 17'(bottom_difference) * 17'($signed({1'b0, beam_fraction_q}));

  always_ff @(posedge clk) begin
    top <= 16'({s00_q, 8'd0} + top_step);
    bottom <= 16'({s01_q, 8'd0} + bottom_step);
    range_weight <= range_fraction_q;
  end

  // along the range, in two steps
  // the weight is split into nibbles, so that each step holds a 17 x 4 product or a three-term sum; the
  // single multiply and add of one stage missed the clock after placement by up to 5 ns
  logic signed [16:0] range_difference;
  logic signed [21:0] low_step;
  logic signed [21:0] high_step;
  logic signed [21:0] low_step_q;
  logic signed [21:0] high_step_q;
  logic [15:0] top_q;

  assign range_difference = $signed({1'b0, bottom}) - $signed({1'b0, top});
  assign low_step = 22'(range_difference) * 22'($signed({1'b0, range_weight[3:0]}));
  assign high_step = 22'(range_difference) * 22'($signed({1'b0, range_weight[7:4]}));

  always_ff @(posedge clk) begin
    low_step_q <= low_step;
    high_step_q <= high_step;
    top_q <= top;
  end

  // rounded sum
  logic [25:0] total;

  assign total = {2'b00, top_q, 8'd0} + 26'(low_step_q) + (26'(high_step_q) << 4) + 26'd32768;

  always_ff @(posedge clk) begin
    sample <= total[23:16];
  end

endmodule
