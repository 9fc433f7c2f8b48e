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
  localparam logic signed [15:0] UNIT = 16'sd9949;

  localparam logic signed [15:0] ANGLES [16] = '{
    16'sd8192, 16'sd4836, 16'sd2555, 16'sd1297, 16'sd651, 16'sd326, 16'sd163, 16'sd81,
    16'sd41, 16'sd20, 16'sd10, 16'sd5, 16'sd3, 16'sd1, 16'sd1, 16'sd0
  };

  // every angle from 0 to 65535 keeps |x| and |y| below 16390 and |z| below the previous
  // step, so x and y are held in 16 bits and z in the widths below
  localparam int ANGLE_W [16] = '{15, 14, 14, 13, 12, 11, 10, 9, 8, 7, 6, 5, 4, 3, 2, 1};

  logic signed [15:0] x_q [STAGES];
  logic signed [15:0] y_q [STAGES];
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
    tag_q[0] <= in_tag;
  end

  // micro-rotations
  for (genvar i = 0; i < 16; i++) begin : g_iteration
    logic signed [ANGLE_W[i]-1:0] z_q;
    logic negative;

    if (i == 0) begin : g_first
      always_ff @(posedge clk) begin
        z_q <= in_angle[14:0];
      end
    end else begin : g_next
      logic signed [15:0] previous;
      /* verilator lint_off UNUSEDSIGNAL */
      logic signed [15:0] next;
      /* verilator lint_on UNUSEDSIGNAL */

      assign previous = 16'(g_iteration[i-1].z_q);
      assign next = previous[15] ? previous + ANGLES[i-1] : previous - ANGLES[i-1];

      always_ff @(posedge clk) begin
        z_q <= next[ANGLE_W[i]-1:0];
      end
    end

    assign negative = z_q[ANGLE_W[i]-1];

    always_ff @(posedge clk) begin
      if (!negative) begin
        x_q[i+1] <= x_q[i] - (y_q[i] >>> i);
        y_q[i+1] <= y_q[i] + (x_q[i] >>> i);
      end else begin
        x_q[i+1] <= x_q[i] + (y_q[i] >>> i);
        y_q[i+1] <= y_q[i] - (x_q[i] >>> i);
      end
      tag_q[i+1] <= tag_q[i];
    end
  end

  assign out_valid = valid_q[STAGES-1];
  assign out_cos = 18'(x_q[STAGES-1]);
  assign out_sin = 18'(y_q[STAGES-1]);
  assign out_tag = tag_q[STAGES-1];

endmodule
