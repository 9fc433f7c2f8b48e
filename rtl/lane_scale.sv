module lane_scale #(
  parameter int SIDE_WIDTH = 2
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  enable,
  input  logic [15:0]           heading,
  input  logic [15:0]           fan_half,
  input  logic [15:0]           beam_scale,
  input  logic [15:0]           range_scale,
  input  logic [7:0]            range_min,
  input  logic                  in_valid,
  input  logic [SIDE_WIDTH-1:0] in_side,
  input  logic                  in_outside,
  input  logic [23:0]           in_rho,
  input  logic [15:0]           in_phi,
  output logic                  out_valid,
  output logic [SIDE_WIDTH-1:0] out_side,
  output logic                  out_inside,
  output logic [6:0]            out_beam,
  output logic [7:0]            out_beam_fraction,
  output logic [7:0]            out_range,
  output logic [7:0]            out_range_fraction
);

  localparam logic [15:0] INVERSE_K = 16'd39797;

  logic                  valid   [1:4];
  logic [SIDE_WIDTH-1:0] side    [1:4];
  logic                  outside [1:3];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 1; k <= 4; k++) begin
        valid[k] <= 1'b0;
      end
    end else if (enable) begin
      valid[1] <= in_valid;
      for (int k = 2; k <= 4; k++) begin
        valid[k] <= valid[k-1];
      end
    end
  end

  // gain removal and bearing from the clockwise edge
  logic [38:0] rho_product;
  logic [15:0] bearing;
  logic [21:0] rho_q8;
  logic [15:0] bearing_q;

  assign rho_product = in_rho[22:0] * INVERSE_K;
  assign bearing = in_phi - heading + fan_half;

  always_ff @(posedge clk) begin
    if (enable) begin
      side[1] <= in_side;
      outside[1] <= in_outside || ({1'b0, bearing} > {fan_half, 1'b0});
      rho_q8 <= rho_product[37:16];
      bearing_q <= bearing;
    end
  end

  // range offset and beam product
  logic [31:0] beam_product;
  logic signed [22:0] range_offset;
  logic [17:0] beam_q14;

  assign beam_product = bearing_q * beam_scale;

  always_ff @(posedge clk) begin
    if (enable) begin
      side[2] <= side[1];
      outside[2] <= outside[1];
      range_offset <= $signed({1'b0, rho_q8}) - $signed({7'd0, range_min, 8'd0});
      beam_q14 <= beam_product[31:14];
    end
  end

  // range product
  logic signed [39:0] range_product;
  logic signed [39:8] range_q16;
  logic [6:0] beam;
  logic [7:0] beam_fraction;

  assign range_product = range_offset * $signed({1'b0, range_scale});

  always_ff @(posedge clk) begin
    if (enable) begin
      side[3] <= side[2];
      outside[3] <= outside[2] || (beam_q14[17:8] >= 10'd127);
      range_q16 <= range_product[39:8];
      beam <= beam_q14[14:8];
      beam_fraction <= beam_q14[7:0];
    end
  end

  // range limits
  logic range_outside;

  assign range_outside = range_q16[39] || (range_q16[38:16] >= 23'd255);

  always_ff @(posedge clk) begin
    if (enable) begin
      side[4] <= side[3];
      out_inside <= !(outside[3] || range_outside);
      out_beam <= beam;
      out_beam_fraction <= beam_fraction;
      out_range <= range_q16[23:16];
      out_range_fraction <= range_q16[15:8];
    end
  end

  assign out_valid = valid[4];
  assign out_side = side[4];

endmodule
