module lane_cordic #(
  parameter int SIDE_WIDTH = 2
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  enable,
  input  logic                  in_valid,
  input  logic [SIDE_WIDTH-1:0] in_side,
  input  logic [23:0]           in_x,
  input  logic [23:0]           in_y,
  output logic                  out_valid,
  output logic [SIDE_WIDTH-1:0] out_side,
  output logic                  out_outside,
  output logic [23:0]           out_rho,
  output logic [15:0]           out_phi
);

  localparam int ITERATIONS = 16;
  localparam int STAGE_ITERATIONS = 2;
  localparam int STAGES = ITERATIONS / STAGE_ITERATIONS;

  localparam logic [16*ITERATIONS-1:0] ANGLES = {
    16'd0, 16'd1, 16'd1, 16'd3, 16'd5, 16'd10, 16'd20, 16'd41,
    16'd81, 16'd163, 16'd326, 16'd651, 16'd1297, 16'd2555, 16'd4836, 16'd8192
  };

  function automatic logic [63:0] micro_rotate(input logic signed [23:0] x, input logic signed [23:0] y,
                                               input logic [15:0] z, input int i);
    logic signed [23:0] x_shift;
    logic signed [23:0] y_shift;
    x_shift = x >>> i;
    y_shift = y >>> i;
    if (!y[23]) begin
      micro_rotate = {x + y_shift, y - x_shift, z + ANGLES[16*i +: 16]};
    end else begin
      micro_rotate = {x - y_shift, y + x_shift, z - ANGLES[16*i +: 16]};
    end
  endfunction

  logic                  valid   [STAGES+1];
  logic [SIDE_WIDTH-1:0] side    [STAGES+1];
  logic                  outside [STAGES+1];
  logic signed [23:0]    x       [STAGES+1];
  logic signed [23:0]    y       [STAGES+1];
  logic [15:0]           z       [STAGES+1];

  // range check and half-plane fold
  logic in_x_inside;
  logic in_y_inside;

  assign in_x_inside = (in_x[23:20] == 4'h0) || (in_x[23:20] == 4'hf && in_x[19:0] != 20'd0);
  assign in_y_inside = (in_y[23:20] == 4'h0) || (in_y[23:20] == 4'hf && in_y[19:0] != 20'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k <= STAGES; k++) begin
        valid[k] <= 1'b0;
      end
    end else if (enable) begin
      valid[0] <= in_valid;
      for (int k = 1; k <= STAGES; k++) begin
        valid[k] <= valid[k-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (enable) begin
      side[0] <= in_side;
      outside[0] <= !(in_x_inside && in_y_inside);
      if (in_x[23]) begin
        x[0] <= -in_x;
        y[0] <= -in_y;
        z[0] <= 16'h8000;
      end else begin
        x[0] <= in_x;
        y[0] <= in_y;
        z[0] <= 16'h0000;
      end
    end
  end

  // micro-rotations
  for (genvar k = 1; k <= STAGES; k++) begin : g_stage
    logic [63:0] step [STAGE_ITERATIONS+1];

    always_comb begin
      step[0] = {x[k-1], y[k-1], z[k-1]};
      for (int j = 0; j < STAGE_ITERATIONS; j++) begin
        step[j+1] = micro_rotate(step[j][63:40], step[j][39:16], step[j][15:0], (k-1)*STAGE_ITERATIONS + j);
      end
    end

    always_ff @(posedge clk) begin
      if (enable) begin
        side[k] <= side[k-1];
        outside[k] <= outside[k-1];
        x[k] <= step[STAGE_ITERATIONS][63:40];
        y[k] <= step[STAGE_ITERATIONS][39:16];
        z[k] <= step[STAGE_ITERATIONS][15:0];
      end
    end
  end

  assign out_valid = valid[STAGES];
  assign out_side = side[STAGES];
  assign out_outside = outside[STAGES];
  assign out_rho = x[STAGES];
  assign out_phi = z[STAGES];

endmodule
