module corr_cordic_rotate #(
  parameter int TAG_W = 1
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               in_valid,
  input  logic [15:0]        in_angle,
  input  logic [TAG_W-1:0]   in_tag,
  output logic               out_valid,
  output logic signed [17:0] out_cos,
  output logic signed [17:0] out_sin,
  output logic [TAG_W-1:0]   out_tag
);

  localparam int STAGES = 17;

  // 9949 is the gain-compensated unit length, so the outputs are Q1.14
  localparam logic signed [17:0] UNIT = 18'sd9949;

  localparam logic signed [15:0] ANGLES [16] = '{
    16'sd8192, 16'sd4836, 16'sd2555, 16'sd1297, 16'sd651, 16'sd326, 16'sd163, 16'sd81,
    16'sd41, 16'sd20, 16'sd10, 16'sd5, 16'sd3, 16'sd1, 16'sd1, 16'sd0
  };

  logic signed [17:0] x_q [STAGES];
  logic signed [17:0] y_q [STAGES];
  logic signed [15:0] z_q [16];
  logic [TAG_W-1:0]   tag_q [STAGES];
  logic [STAGES-1:0]  valid_q;
  logic               fold;

  // valid chain
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q <= '0;
    end else begin
      valid_q <= {valid_q[STAGES-2:0], in_valid};
    end
  end

  // fold the left half plane onto the right
  assign fold = in_angle[15] ^ in_angle[14];

  always_ff @(posedge clk) begin
    x_q[0] <= fold ? -UNIT : UNIT;
    y_q[0] <= '0;
    z_q[0] <= {in_angle[15] ^ fold, in_angle[14:0]};
    tag_q[0] <= in_tag;
  end

  // micro-rotations
  for (genvar i = 0; i < 16; i++) begin : g_iteration
    always_ff @(posedge clk) begin
      if (!z_q[i][15]) begin
        x_q[i+1] <= x_q[i] - (y_q[i] >>> i);
        y_q[i+1] <= y_q[i] + (x_q[i] >>> i);
      end else begin
        x_q[i+1] <= x_q[i] + (y_q[i] >>> i);
        y_q[i+1] <= y_q[i] - (x_q[i] >>> i);
      end
      tag_q[i+1] <= tag_q[i];
    end

    if (i < 15) begin : g_angle
      always_ff @(posedge clk) begin
        if (!z_q[i][15]) begin
          z_q[i+1] <= z_q[i] - ANGLES[i];
        end else begin
          z_q[i+1] <= z_q[i] + ANGLES[i];
        end
      end
    end
  end

  assign out_valid = valid_q[STAGES-1];
  assign out_cos = x_q[STAGES-1];
  assign out_sin = y_q[STAGES-1];
  assign out_tag = tag_q[STAGES-1];

endmodule
