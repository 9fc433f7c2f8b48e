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

  // along the beam
  logic [8:0]  beam_weight;
  logic [16:0] top_sum;
  logic [16:0] bottom_sum;
  logic [15:0] top;
  logic [15:0] bottom;
  logic [7:0]  range_fraction_q;

  assign beam_weight = 9'd256 - {1'b0, beam_fraction};
  assign top_sum = s00 * beam_weight + s10 * beam_fraction;
  assign bottom_sum = s01 * beam_weight + s11 * beam_fraction;

  always_ff @(posedge clk) begin
    top <= top_sum[15:0];
    bottom <= bottom_sum[15:0];
    range_fraction_q <= range_fraction;
  end

  // along the range
  logic [8:0]  range_weight;
  logic [24:0] upper;
  logic [23:0] lower;

  assign range_weight = 9'd256 - {1'b0, range_fraction_q};

  always_ff @(posedge clk) begin
    upper <= top * range_weight;
    lower <= bottom * range_fraction_q;
  end

  // round
  logic [24:0] total;

  assign total = upper + {1'b0, lower} + 25'd32768;

  always_ff @(posedge clk) begin
    sample <= total[23:16];
  end

endmodule
