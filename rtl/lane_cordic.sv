module lane_cordic (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic [23:0] in_x,
  input  logic [23:0] in_y,
  output logic        out_valid,
  output logic        out_outside,
  output logic [21:0] out_rho,
  output logic [15:0] out_phi
);

  localparam int ITERATIONS = 16;
  localparam int STAGES = 6;

  // iterations per stage, first stage in the low bits
  // The late stages take four iterations because y is narrow there.
  localparam logic [4*STAGES-1:0] STAGE_ITERATIONS = {4'd4, 4'd4, 4'd2, 4'd2, 4'd2, 4'd2};

  function automatic int stage_first(input int k);
    int first;
    first = 0;
    for (int j = 1; j < k; j++) begin
      first += int'(STAGE_ITERATIONS[4*(j-1) +: 4]);
    end
    return first;
  endfunction

  localparam logic [16*ITERATIONS-1:0] ANGLES = {
    16'd0, 16'd1, 16'd1, 16'd3, 16'd5, 16'd10, 16'd20, 16'd41,
    16'd81, 16'd163, 16'd326, 16'd651, 16'd1297, 16'd2555, 16'd4836, 16'd8192
  };

  // Signed width of y after i iterations, from |y1| < 2^20 and
  // |y(i+1)| <= min(max(|y(i)|, x(i) >> i), (x(i) >> i) + i) with x < 2^22.
  // A cell outside the range check can wrap, which is harmless because its
  // result is never used.
  localparam logic [8*(ITERATIONS+1)-1:0] Y_WIDTHS = {
    8'd8, 8'd9, 8'd10, 8'd11, 8'd12, 8'd13, 8'd14, 8'd15, 8'd16,
    8'd17, 8'd18, 8'd19, 8'd20, 8'd21, 8'd21, 8'd21, 8'd21
  };

  function automatic int y_width(input int i);
    return int'(Y_WIDTHS[8*i +: 8]);
  endfunction

  // x stays in [0, 2^22), and y is sign-extended from its own width to 22 bits
  function automatic logic [43:0] micro_rotate(input logic [21:0] x, input logic signed [21:0] y,
                                               input int i);
    logic signed [21:0] y_shift;
    logic        [21:0] x_shift;
    logic        [21:0] x_next;
    logic signed [21:0] y_next;
    y_shift = y >>> i;
    x_shift = x >> i;
    if (!y[21]) begin
      x_next = x + y_shift;
      y_next = y - x_shift;
    end else begin
      x_next = x - y_shift;
      y_next = y + x_shift;
    end
    for (int b = 0; b < 22; b++) begin
      if (b >= y_width(i + 1) - 1) begin
        y_next[b] = y_next[y_width(i + 1) - 1];
      end
    end
    return {x_next, y_next};
  endfunction

  // The stages pass on the rotation directions instead of an angle, and the
  // angle is summed once at the end. A clockwise step i takes 2 * A_i off the
  // sum of all A_i, and the fold adds half a turn.
  function automatic logic [15:0] angle_total();
    logic [15:0] total;
    total = '0;
    for (int i = 0; i < ITERATIONS; i++) begin
      total = total + ANGLES[16*i +: 16];
    end
    return total;
  endfunction

  localparam logic [15:0] ANGLE_TOTAL = angle_total();

  logic [STAGES:0]     valid;
  logic [STAGES:0]     outside;
  logic        [21:0]  x       [STAGES+1];
  logic signed [21:0]  y       [STAGES+1];
  logic [ITERATIONS:0] turns   [STAGES+1];

  // range check and half-plane fold
  logic        in_x_inside;
  logic        in_y_inside;
  logic [23:0] fold_x;
  logic [23:0] fold_y;

  assign in_x_inside = (in_x[23:20] == 4'h0) || (in_x[23:20] == 4'hf && in_x[19:0] != 20'd0);
  assign in_y_inside = (in_y[23:20] == 4'h0) || (in_y[23:20] == 4'hf && in_y[19:0] != 20'd0);
  assign fold_x = in_x[23] ? -in_x : in_x;
  assign fold_y = in_x[23] ? -in_y : in_y;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k <= STAGES; k++) begin
        valid[k] <= 1'b0;
      end
    end else begin
      valid[0] <= in_valid;
      for (int k = 1; k <= STAGES; k++) begin
        valid[k] <= valid[k-1];
      end
    end
  end

  logic [19:0]        fold_x_q;
  logic signed [20:0] fold_y_q;
  logic               fold_q;

  always_ff @(posedge clk) begin
    outside[0] <= !(in_x_inside && in_y_inside);
    fold_x_q <= fold_x[19:0];
    fold_y_q <= fold_y[20:0];
    fold_q <= in_x[23];
  end

  assign x[0] = {2'b00, fold_x_q};
  assign y[0] = 22'(fold_y_q);
  assign turns[0] = {fold_q, ITERATIONS'(0)};

  // micro-rotations
  for (genvar k = 1; k <= STAGES; k++) begin : g_stage
    localparam int FIRST = stage_first(k);
    localparam int COUNT = int'(STAGE_ITERATIONS[4*(k-1) +: 4]);
    localparam int WIDTH = y_width(FIRST + COUNT);

    logic [43:0]         rotated;
    logic [ITERATIONS:0] turns_next;
    logic [21:0]         x_q;
    logic [WIDTH-1:0]    y_q;
    logic [ITERATIONS:0] turns_q;

    always_comb begin
      rotated = {x[k-1], y[k-1]};
      turns_next = turns[k-1];
      for (int j = 0; j < COUNT; j++) begin
        turns_next[FIRST + j] = rotated[21];
        rotated = micro_rotate(rotated[43:22], rotated[21:0], FIRST + j);
      end
    end

    always_ff @(posedge clk) begin
      outside[k] <= outside[k-1];
      x_q <= rotated[43:22];
      turns_q <= turns_next;
    end

    // the last stage has no use for y
    if (k < STAGES) begin : g_y
      always_ff @(posedge clk) begin
        y_q <= rotated[WIDTH-1:0];
      end
    end else begin : g_no_y
      assign y_q = '0;
    end

    assign x[k] = x_q;
    assign y[k] = 22'($signed(y_q));
    assign turns[k] = turns_q;
  end

  assign out_valid = valid[STAGES];
  assign out_outside = outside[STAGES];
  assign out_rho = x[STAGES];

  // angle
  always_comb begin
    logic [15:0] clockwise;
    clockwise = '0;
    for (int i = 0; i < ITERATIONS; i++) begin
      clockwise = clockwise + (turns[STAGES][i] ? {ANGLES[16*i +: 15], 1'b0} : 16'd0);
    end
    out_phi = {turns[STAGES][ITERATIONS], 15'd0} + ANGLE_TOTAL - clockwise;
  end

endmodule
