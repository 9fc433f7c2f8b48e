module lane_scale (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [15:0] heading,
  input  logic [15:0] fan_half,
  input  logic [15:0] beam_scale,
  input  logic [15:0] range_scale,
  input  logic [7:0]  range_min,
  input  logic        in_valid,
  input  logic        in_outside,
  input  logic [21:0] in_rho,
  input  logic [15:0] in_phi,
  output logic        out_valid,
  output logic        out_inside,
  output logic [6:0]  out_beam,
  output logic [7:0]  out_beam_fraction,
  output logic [7:0]  out_range,
  output logic [7:0]  out_range_fraction
);

  localparam logic [15:0] INVERSE_K = 16'd39797;

  logic [2:1] valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid[1] <= 1'b0;
      valid[2] <= 1'b0;
    end else begin
      valid[1] <= in_valid;
      valid[2] <= valid[1];
    end
  end

  // range offset and bearing from the clockwise edge
  // The offset is taken before the shift, which gives the same floor because
  // range_min << 24 has no bits below 2^16.
  logic [37:0] offset_product;
  logic [15:0] bearing;
  logic        outside_1;
  logic [20:0] range_offset;
  logic [15:0] bearing_q;

  assign offset_product = in_rho * INVERSE_K - {6'd0, range_min, 24'd0};
  assign bearing = in_phi - heading + fan_half;

  always_ff @(posedge clk) begin
    outside_1 <= in_outside || offset_product[37] || ({1'b0, bearing} > {fan_half, 1'b0});
    range_offset <= offset_product[36:16];
    bearing_q <= bearing;
  end

  // range and beam products
  logic [36:0] range_product;
  logic [31:0] beam_product;
  logic        outside_2;
  logic [20:0] range_q16;
  logic [7:0]  range_fraction;
  logic [17:0] beam_q14;

  assign range_product = range_offset * range_scale;
  assign beam_product = bearing_q * beam_scale;

  always_ff @(posedge clk) begin
    outside_2 <= outside_1;
    range_q16 <= range_product[36:16];
    range_fraction <= range_product[15:8];
    beam_q14 <= beam_product[31:14];
  end

  // limits, checked where the result is used
  assign out_valid = valid[2];
  assign out_inside = !outside_2 && (beam_q14[17:8] < 10'd127) && (range_q16 < 21'd255);
  assign out_beam = beam_q14[14:8];
  assign out_beam_fraction = beam_q14[7:0];
  assign out_range = range_q16[7:0];
  assign out_range_fraction = range_fraction;

endmodule
