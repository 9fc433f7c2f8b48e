module corr_cordic_vector #(
  parameter int TAG_W = 1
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

  // atan(2^-15) rounds to zero in these units, so the sixteenth micro-rotation only delays the angle
  localparam int ROTATIONS = 15;

  localparam logic [15:0] ANGLES [ROTATIONS] = '{
    16'd8192, 16'd4836, 16'd2555, 16'd1297, 16'd651, 16'd326, 16'd163, 16'd81,
    16'd41, 16'd20, 16'd10, 16'd5, 16'd3, 16'd1, 16'd1
  };

  // an exhaustive run over all 2^32 inputs bounds y below these widths, and x is never
  // negative and stays below 2^17 after the fold
  localparam int Y_W [ROTATIONS] = '{17, 16, 16, 15, 14, 14, 13, 12, 11, 10, 9, 8, 7, 6, 5};

  // the last rotation reads only the sign of its y and the top four bits of its x
  logic [16:0]        x_q [ROTATIONS-2];
  logic [3:0]         x_top_q;
  logic [15:0]        z_q [STAGES];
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

  always_ff @(posedge clk) begin
    z_q[0] <= in_x[15] ? 16'h8000 : 16'h0000;
    tag_q[0] <= in_tag;
  end

  // micro-rotations
  for (genvar i = 0; i < ROTATIONS; i++) begin : g_iteration
    localparam int Y_KEEP = (i == ROTATIONS - 1) ? 1 : Y_W[i];

    logic signed [Y_KEEP-1:0] y_q;
    /* verilator lint_off UNUSEDSIGNAL */
    logic signed [17:0] y;
    /* verilator lint_on UNUSEDSIGNAL */

    if (i == 0) begin : g_fold
      // fold into the right half plane
      always_ff @(posedge clk) begin
        if (in_x[15]) begin
          x_q[0] <= 17'(-{in_x[15], in_x});
          y_q <= -{in_y[15], in_y};
        end else begin
          x_q[0] <= {1'b0, in_x};
          y_q <= {in_y[15], in_y};
        end
      end
    end else begin : g_step
      logic signed [17:0] x_previous;
      logic signed [17:0] y_previous;
      /* verilator lint_off UNUSEDSIGNAL */
      logic signed [17:0] y_next;
      /* verilator lint_on UNUSEDSIGNAL */

      if (i == ROTATIONS - 1) begin : g_top
        assign x_previous = {1'b0, x_top_q, 13'd0};
      end else begin : g_whole
        assign x_previous = {1'b0, x_q[i-1]};
      end
      assign y_previous = g_iteration[i-1].y;

      assign y_next = y_previous[17] ? y_previous + (x_previous >>> (i - 1))
                                     : y_previous - (x_previous >>> (i - 1));

      always_ff @(posedge clk) begin
        y_q <= y_next[Y_W[i]-1 -: Y_KEEP];
      end

      if (i < ROTATIONS - 1) begin : g_magnitude
        /* verilator lint_off UNUSEDSIGNAL */
        logic signed [17:0] x_next;
        /* verilator lint_on UNUSEDSIGNAL */

        assign x_next = y_previous[17] ? x_previous - (y_previous >>> (i - 1))
                                       : x_previous + (y_previous >>> (i - 1));

        if (i == ROTATIONS - 2) begin : g_top
          always_ff @(posedge clk) begin
            x_top_q <= x_next[16:13];
          end
        end else begin : g_whole
          always_ff @(posedge clk) begin
            x_q[i] <= x_next[16:0];
          end
        end
      end
    end

    assign y = 18'(y_q);

    always_ff @(posedge clk) begin
      if (!y[17]) begin
        z_q[i+1] <= z_q[i] + ANGLES[i];
      end else begin
        z_q[i+1] <= z_q[i] - ANGLES[i];
      end
      tag_q[i+1] <= tag_q[i];
    end
  end

  always_ff @(posedge clk) begin
    z_q[STAGES-1] <= z_q[STAGES-2];
    tag_q[STAGES-1] <= tag_q[STAGES-2];
  end

  assign tap_valid = valid_q[TAP];
  assign tap_tag = tag_q[TAP];
  assign out_valid = valid_q[STAGES-1];
  assign out_angle = z_q[STAGES-1];
  assign out_tag = tag_q[STAGES-1];

endmodule
