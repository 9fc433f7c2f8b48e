module corr_cordic_vector #(
  parameter int TAG_W = 11
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             in_valid,
  input  logic [15:0]      in_x,
  input  logic [15:0]      in_y,
  input  logic [TAG_W-1:0] in_tag,
  output logic             tap_valid,
  output logic [TAG_W-1:0] tap_tag,
  output logic             out_valid,
  output logic [15:0]      out_angle,
  output logic [TAG_W-1:0] out_tag
);

  // the tap leads the output by three cycles, the read latency of the reference plus its capture register
  localparam int STAGES = 17;
  localparam int TAP = STAGES - 4;

  localparam logic [15:0] ANGLES [16] = '{
    16'd8192, 16'd4836, 16'd2555, 16'd1297, 16'd651, 16'd326, 16'd163, 16'd81,
    16'd41, 16'd20, 16'd10, 16'd5, 16'd3, 16'd1, 16'd1, 16'd0
  };

  logic signed [17:0] x_q [15];
  logic signed [17:0] y_q [16];
  logic        [15:0] z_q [STAGES];
  logic [TAG_W-1:0]   tag_q [STAGES];
  logic [STAGES-1:0]  valid_q;

  // valid chain
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q <= '0;
    end else begin
      valid_q <= {valid_q[STAGES-2:0], in_valid};
    end
  end

  // fold into the right half plane
  always_ff @(posedge clk) begin
    if (in_x[15]) begin
      x_q[0] <= -{{2{in_x[15]}}, in_x};
      y_q[0] <= -{{2{in_y[15]}}, in_y};
      z_q[0] <= 16'h8000;
    end else begin
      x_q[0] <= {{2{in_x[15]}}, in_x};
      y_q[0] <= {{2{in_y[15]}}, in_y};
      z_q[0] <= 16'h0000;
    end
    tag_q[0] <= in_tag;
  end

  // micro-rotations
  for (genvar i = 0; i < 16; i++) begin : g_iteration
    always_ff @(posedge clk) begin
      if (!y_q[i][17]) begin
        z_q[i+1] <= z_q[i] + ANGLES[i];
      end else begin
        z_q[i+1] <= z_q[i] - ANGLES[i];
      end
      tag_q[i+1] <= tag_q[i];
    end

    if (i < 15) begin : g_vector
      always_ff @(posedge clk) begin
        if (!y_q[i][17]) begin
          y_q[i+1] <= y_q[i] - (x_q[i] >>> i);
        end else begin
          y_q[i+1] <= y_q[i] + (x_q[i] >>> i);
        end
      end
    end

    if (i < 14) begin : g_magnitude
      always_ff @(posedge clk) begin
        if (!y_q[i][17]) begin
          x_q[i+1] <= x_q[i] + (y_q[i] >>> i);
        end else begin
          x_q[i+1] <= x_q[i] - (y_q[i] >>> i);
        end
      end
    end
  end

  assign tap_valid = valid_q[TAP];
  assign tap_tag = tag_q[TAP];
  assign out_valid = valid_q[STAGES-1];
  assign out_angle = z_q[STAGES-1];
  assign out_tag = tag_q[STAGES-1];

endmodule
