module corr_pose (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               clear,
  input  logic               load_initial,
  input  logic [23:0]        init_x,
  input  logic [23:0]        init_y,
  input  logic [15:0]        init_heading,
  input  logic [15:0]        window_angle,
  input  logic [15:0]        window_range,
  input  logic [5:0]         peak_u,
  input  logic [4:0]         peak_v,
  input  logic               u_offset_valid,
  input  logic signed [8:0]  u_offset,
  input  logic               v_offset_valid,
  input  logic signed [8:0]  v_offset,
  output logic               rotate_request,
  output logic [15:0]        rotate_angle,
  input  logic               rotate_valid,
  input  logic signed [17:0] rotate_cos,
  input  logic signed [17:0] rotate_sin,
  output logic               pose_valid,
  output logic [15:0]        pose_heading,
  output logic [23:0]        pose_x,
  output logic [23:0]        pose_y
);

  localparam int A_W = 22;
  localparam int B_W = 18;

  logic [15:0]              heading_q;
  logic [23:0]              x_q;
  logic [23:0]              y_q;
  logic [15:0]              heading_next_q;
  logic signed [21:0]       move_q;
  logic signed [17:0]       cos_q;
  logic signed [17:0]       sin_q;
  logic                     moved_q;
  logic                     rotated_q;
  logic                     translating_q;
  logic                     request_q;
  logic                     pose_valid_q;
  logic signed [15:0]       turn_lag;
  logic signed [15:0]       move_lag;
  logic                     start_a;
  logic                     start_b;
  logic                     start_translate;
  logic signed [A_W-1:0]    a_first;
  logic signed [B_W-1:0]    b_first;
  logic signed [A_W-1:0]    a_second;
  logic signed [B_W-1:0]    b_second;
  logic                     done_a;
  logic                     done_b;
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [A_W+B_W-1:0] product_a;
  logic signed [A_W+B_W-1:0] product_b;
  /* verilator lint_on UNUSEDSIGNAL */

  // lag in 1/256 bin, the peak index read as a signed number is already the lag
  assign turn_lag = 16'($signed({peak_u, 8'd0})) + 16'(u_offset);
  assign move_lag = 16'($signed({peak_v, 8'd0})) + 16'(v_offset);

  assign start_translate = rotated_q & moved_q & ~translating_q;
  assign start_a = u_offset_valid | start_translate;
  assign start_b = v_offset_valid | start_translate;

  // heading on a, range move on b, then m*cos on a and m*sin on b
  assign a_first = start_translate ? move_q : A_W'($signed({1'b0, window_angle}));
  assign b_first = start_translate ? cos_q : B_W'(turn_lag);
  assign a_second = start_translate ? move_q : A_W'($signed({1'b0, window_range}));
  assign b_second = start_translate ? sin_q : B_W'(move_lag);

  corr_multiply #(
    .A_W (A_W),
    .B_W (B_W)
  ) u_multiply_a (
    .clk     (clk),
    .rst_n   (rst_n),
    .start   (start_a),
    .a       (a_first),
    .b       (b_first),
    .done    (done_a),
    .product (product_a)
  );

  corr_multiply #(
    .A_W (A_W),
    .B_W (B_W)
  ) u_multiply_b (
    .clk     (clk),
    .rst_n   (rst_n),
    .start   (start_b),
    .a       (a_second),
    .b       (b_second),
    .done    (done_b),
    .product (product_b)
  );

  // intermediate results
  always_ff @(posedge clk) begin
    if (done_a && !translating_q) begin
      heading_next_q <= heading_q - product_a[23:8];
    end
    if (done_b && !translating_q) begin
      move_q <= -product_b[29:8];
    end
    if (rotate_valid) begin
      cos_q <= rotate_cos;
      sin_q <= rotate_sin;
    end
  end

  // step flags
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      moved_q <= 1'b0;
      rotated_q <= 1'b0;
      translating_q <= 1'b0;
      request_q <= 1'b0;
    end else if (clear) begin
      moved_q <= 1'b0;
      rotated_q <= 1'b0;
      translating_q <= 1'b0;
      request_q <= 1'b0;
    end else begin
      request_q <= done_a & ~translating_q;
      if (done_b && !translating_q) begin
        moved_q <= 1'b1;
      end
      if (rotate_valid) begin
        rotated_q <= 1'b1;
      end
      if (start_translate) begin
        translating_q <= 1'b1;
      end
      if (translating_q && done_a) begin
          moved_q <= 1'b0;
        rotated_q <= 1'b0;
        translating_q <= 1'b0;
      end
    end
  end

  // pose registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      heading_q <= '0;
      x_q <= '0;
      y_q <= '0;
      pose_valid_q <= 1'b0;
    end else begin
      pose_valid_q <= 1'b0;
      if (load_initial) begin
        heading_q <= init_heading;
        x_q <= init_x;
        y_q <= init_y;
        pose_valid_q <= 1'b1;
      end else if (translating_q && done_a) begin
        heading_q <= heading_next_q;
        x_q <= x_q + product_a[37:14];
        y_q <= y_q + product_b[37:14];
        pose_valid_q <= 1'b1;
      end
    end
  end

  assign rotate_request = request_q;
  assign rotate_angle = heading_next_q;
  assign pose_valid = pose_valid_q;
  assign pose_heading = heading_q;
  assign pose_x = x_q;
  assign pose_y = y_q;

endmodule
