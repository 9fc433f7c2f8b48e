module tile_list_builder (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        start,
    input  logic [23:0] pos_x,
    input  logic [23:0] pos_y,
    input  logic [15:0] heading,
    input  logic [15:0] fan_half,
    input  logic [7:0]  range_min,
    input  logic [15:0] range_max,
    output logic        list_valid,
    output logic [21:0] list_tile,
    input  logic        list_pop,
    output logic        list_end
);

    // the edge sums need 41 bits, the rest is headroom
    localparam int CROSS_W = 42;

    typedef enum logic [3:0] {
        IDLE, BOX, ROTATE_CW, ROTATE_CCW, MULTIPLY, LIMITS_MARGIN, LIMITS_SIN_HIGH, LIMITS_SIN_LOW,
        LIMITS_COS_HIGH, LIMITS_COS_LOW, SCAN, DONE
    } state_t;

    state_t state;
    state_t state_next;

    // frame parameters
    // the pose comes from the warp registers, which load in the same cycle as these
    logic [15:0] edge_half;
    logic [15:0] limit_outer;
    logic [7:0]  limit_inner;

    always_ff @(posedge clk) begin
        if (start && (state == IDLE || state == DONE)) begin
            edge_half <= fan_half;
            limit_outer <= range_max;
            limit_inner <= (range_min == 8'd0) ? 8'd0 : range_min - 8'd1;
        end
    end

    // candidate box
    logic [16:0] box_x_low;
    logic [16:0] box_x_high;
    logic [16:0] box_y_low;
    logic [16:0] box_y_high;
    logic [10:0] tile_x_first;
    logic [10:0] tile_x_last;
    logic [10:0] tile_y_first;
    logic [10:0] tile_y_last;

    assign box_x_low = {1'b0, pos_x[23:8]} - {1'b0, limit_outer};
    assign box_x_high = {1'b0, pos_x[23:8]} + {1'b0, limit_outer};
    assign box_y_low = {1'b0, pos_y[23:8]} - {1'b0, limit_outer};
    assign box_y_high = {1'b0, pos_y[23:8]} + {1'b0, limit_outer};

    always_ff @(posedge clk) begin
        if (state == BOX) begin
            tile_x_first <= box_x_low[16] ? 11'd0 : box_x_low[15:5];
            tile_x_last <= box_x_high[16] ? 11'd2047 : box_x_high[15:5];
            tile_y_first <= box_y_low[16] ? 11'd0 : box_y_low[15:5];
            tile_y_last <= box_y_high[16] ? 11'd2047 : box_y_high[15:5];
        end
    end

    // edge directions
    logic               rotate_start;
    logic               rotate_done;
    logic signed [17:0] rotate_cos;
    logic signed [17:0] rotate_sin;
    logic signed [17:0] cw_cos;
    logic signed [17:0] cw_sin;
    logic signed [17:0] ccw_cos;
    logic signed [17:0] ccw_sin;

    assign rotate_start = (state == BOX) || (state == ROTATE_CW && rotate_done);

    tile_rotation rotation (
        .clk    (clk),
        .rst_n  (rst_n),
        .start  (rotate_start),
        .angle  (state == BOX ? heading - edge_half : heading + edge_half),
        .done   (rotate_done),
        .cos_out(rotate_cos),
        .sin_out(rotate_sin)
    );

    always_ff @(posedge clk) begin
        if (state == ROTATE_CW && rotate_done) begin
            cw_cos <= rotate_cos;
            cw_sin <= rotate_sin;
        end
    end

    // the rotation holds the counter-clockwise result until the next frame
    assign ccw_cos = rotate_cos;
    assign ccw_sin = rotate_sin;

    // cross products at the first candidate, from the top bit down
    // the offset is the tile corner less the pose, so every bit position adds a digit of -1, 0 or 1
    // and the offset itself is never formed
    logic [31:0] corner_x;
    logic [31:0] corner_y;
    logic [31:0] pose_x;
    logic [31:0] pose_y;
    logic [4:0]  bit_index;
    logic        subtract_phase;
    logic        digit_nonzero;
    logic        digit_negative;

    // padded to 32 bits so that no index passes the end
    assign corner_x = {8'd0, tile_x_first, 13'd128};
    assign corner_y = {8'd0, tile_y_first, 13'd128};
    assign pose_x = {8'd0, pos_x};
    assign pose_y = {8'd0, pos_y};

    always_ff @(posedge clk) begin
        if (state == ROTATE_CCW) begin
            bit_index <= 5'd23;
            subtract_phase <= 1'b0;
        end else if (state == MULTIPLY) begin
            subtract_phase <= !subtract_phase;
            if (subtract_phase) begin
                bit_index <= bit_index - 5'd1;
            end
        end
    end

    always_comb begin
        if (subtract_phase) begin
            digit_nonzero = corner_x[bit_index] != pose_x[bit_index];
            digit_negative = pose_x[bit_index];
        end else begin
            digit_nonzero = corner_y[bit_index] != pose_y[bit_index];
            digit_negative = pose_y[bit_index];
        end
    end

    // scan control
    logic [2:0]  phase;
    logic        row_setup;
    logic        offer;
    logic [10:0] scan_x;
    logic [10:0] scan_y;
    logic        row_last;
    logic        scan_last;
    logic        rewind;
    logic        edge_out;
    logic        near_fail;
    logic        far_fail;
    logic        accept;
    logic        advance;

    assign row_last = (scan_x == tile_x_last);
    assign scan_last = row_last && (scan_y == tile_y_last);

    // a new row steps back to the first column during its setup, one column a cycle
    assign rewind = (state == SCAN) && row_setup && (scan_x != tile_x_first);

    // a candidate moves on as soon as one test fails, and an accepted one when the sequencer takes it
    assign advance = (state == SCAN) && !row_setup &&
                     ((phase == 3'd0 && edge_out) || (phase == 3'd2 && near_fail) ||
                      (phase == 3'd3 && (offer ? list_pop : !accept)));

    // edge sums
    // each sum holds the cross product minus its limit, with the counter-clockwise one negated,
    // so that a tile lies outside an edge exactly when the sum is negative
    logic signed [CROSS_W-1:0] cw_sum;
    logic signed [CROSS_W-1:0] ccw_sum;
    logic signed [CROSS_W-1:0] cw_base;
    logic signed [CROSS_W-1:0] ccw_base;
    logic signed [CROSS_W-1:0] cw_operand;
    logic signed [CROSS_W-1:0] ccw_operand;
    logic                      cw_negate;
    logic                      ccw_negate;
    logic signed [CROSS_W-1:0] cw_next;
    logic signed [CROSS_W-1:0] ccw_next;
    logic signed [CROSS_W-1:0] margin;

    assign margin = signed'(CROSS_W'({1'b0, limit_outer} + 17'd256) << 13);

    // a corner term of the limits, max(0, +-7936 * sin or cos), is added as a step of 8192 less one of 256
    always_comb begin
        cw_base = cw_sum;
        ccw_base = ccw_sum;
        cw_operand = '0;
        ccw_operand = '0;
        cw_negate = 1'b0;
        ccw_negate = 1'b0;
        case (state)
            MULTIPLY: begin
                if (!subtract_phase) begin
                    cw_base = cw_sum <<< 1;
                    ccw_base = ccw_sum <<< 1;
                end
                if (digit_nonzero) begin
                    cw_operand = CROSS_W'(subtract_phase ? cw_sin : cw_cos);
                    ccw_operand = CROSS_W'(subtract_phase ? ccw_sin : ccw_cos);
                end
                cw_negate = digit_negative != subtract_phase;
                ccw_negate = digit_negative == subtract_phase;
            end
            LIMITS_MARGIN: begin
                cw_operand = margin;
                ccw_operand = margin;
            end
            LIMITS_SIN_HIGH, LIMITS_SIN_LOW: begin
                if (cw_sin < 0) begin
                    cw_operand = CROSS_W'(cw_sin) <<< ((state == LIMITS_SIN_HIGH) ? 13 : 8);
                end
                if (ccw_sin > 0) begin
                    ccw_operand = CROSS_W'(ccw_sin) <<< ((state == LIMITS_SIN_HIGH) ? 13 : 8);
                end
                cw_negate = (state == LIMITS_SIN_HIGH);
                ccw_negate = (state == LIMITS_SIN_LOW);
            end
            LIMITS_COS_HIGH, LIMITS_COS_LOW: begin
                if (cw_cos > 0) begin
                    cw_operand = CROSS_W'(cw_cos) <<< ((state == LIMITS_COS_HIGH) ? 13 : 8);
                end
                if (ccw_cos < 0) begin
                    ccw_operand = CROSS_W'(ccw_cos) <<< ((state == LIMITS_COS_HIGH) ? 13 : 8);
                end
                cw_negate = (state == LIMITS_COS_LOW);
                ccw_negate = (state == LIMITS_COS_HIGH);
            end
            default: begin
                if (rewind) begin
                    cw_operand = CROSS_W'(cw_sin) <<< 13;
                    ccw_operand = CROSS_W'(ccw_sin) <<< 13;
                    ccw_negate = 1'b1;
                end else if (row_last) begin
                    cw_operand = CROSS_W'(cw_cos) <<< 13;
                    ccw_operand = CROSS_W'(ccw_cos) <<< 13;
                    ccw_negate = 1'b1;
                end else begin
                    cw_operand = CROSS_W'(cw_sin) <<< 13;
                    ccw_operand = CROSS_W'(ccw_sin) <<< 13;
                    cw_negate = 1'b1;
                end
            end
        endcase
    end

    assign cw_next = cw_base + (cw_operand ^ {CROSS_W{cw_negate}}) + CROSS_W'(cw_negate);
    assign ccw_next = ccw_base + (ccw_operand ^ {CROSS_W{ccw_negate}}) + CROSS_W'(ccw_negate);

    always_ff @(posedge clk) begin
        if (state == ROTATE_CCW) begin
            cw_sum <= '0;
            ccw_sum <= '0;
        end else if ((state >= MULTIPLY && state <= LIMITS_COS_LOW) || (advance && !scan_last) || rewind) begin
            cw_sum <= cw_next;
            ccw_sum <= ccw_next;
        end
    end

    // distances along one axis, in whole cells
    // below and beyond are the rounded-down distances past the low and the high cell centre of the tile,
    // and they always add up to -31 or -32, so the larger one is the near side and the smaller the far side
    logic [10:0]        axis_tile;
    logic [23:0]        axis_apex;
    logic signed [17:0] below;
    logic signed [17:0] beyond;
    logic signed [17:0] near_side;
    logic signed [17:0] far_side;
    logic [15:0]        near_cells;
    logic [8:0]         far_cells;

    assign axis_tile = row_setup ? scan_y : scan_x;
    assign axis_apex = row_setup ? pos_y : pos_x;
    assign below = signed'({2'b00, axis_tile, 5'd0}) - signed'({2'b00, axis_apex[23:8]})
                 - 18'(axis_apex[7:0] > 8'd128);
    assign beyond = -18'sd31 - 18'(axis_apex[7:0] != 8'd128) - below;

    always_comb begin
        if (below >= -18'sd15) begin
            near_side = below;
            far_side = beyond;
        end else begin
            near_side = beyond;
            far_side = below;
        end
        near_cells = near_side[17] ? 16'd0 : near_side[15:0];
        far_cells = (far_side < -18'sd256) ? 9'd256 : 9'(-far_side);
    end

    // range tests through a single squarer
    // a row starts with the squares of the limits, less the squares of its own distances,
    // and each candidate then compares its squares with what is left
    logic [15:0]        near_value;
    logic [8:0]         far_value;
    logic               near_over;
    logic               take_far;
    logic [15:0]        square_input;
    logic [31:0]        square;
    logic [31:0]        near_budget;
    logic signed [17:0] far_budget;
    logic               row_near_over;

    assign take_far = (phase == 3'd2) || (phase == 3'd4);
    assign square_input = take_far ? {7'd0, far_value} : near_value;
    assign square = square_input * square_input;

    always_ff @(posedge clk) begin
        if (state == SCAN) begin
            if (row_setup && phase == 3'd0) begin
                near_value <= limit_outer;
                far_value <= {1'b0, limit_inner};
            end else if (phase == (row_setup ? 3'd2 : 3'd0)) begin
                near_value <= near_cells;
                far_value <= far_cells;
                near_over <= near_cells > limit_outer;
            end

            if (row_setup) begin
                case (phase)
                    3'd1: near_budget <= square;
                    3'd2: far_budget <= signed'({1'b0, square[16:0]});
                    3'd3: begin
                        near_budget <= near_budget - square;
                        row_near_over <= near_over;
                    end
                    3'd4: far_budget <= far_budget - signed'({1'b0, square[16:0]});
                    default: ;
                endcase
            end else begin
                if (phase == 3'd1) begin
                    near_fail <= near_over || row_near_over || (square > near_budget);
                end
                if (phase == 3'd2) begin
                    far_fail <= signed'({1'b0, square[16:0]}) < far_budget;
                end
            end
        end
    end

    assign edge_out = cw_sum[CROSS_W-1] || ccw_sum[CROSS_W-1];
    assign accept = !near_fail && !far_fail;

    always_ff @(posedge clk) begin
        if (state == LIMITS_COS_LOW) begin
            scan_x <= tile_x_first;
            scan_y <= tile_y_first;
        end else if (rewind) begin
            scan_x <= scan_x - 11'd1;
        end else if (advance && !scan_last) begin
            if (row_last) begin
                scan_y <= scan_y + 11'd1;
            end else begin
                scan_x <= scan_x + 11'd1;
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            phase <= '0;
            row_setup <= 1'b0;
            offer <= 1'b0;
        end else if (state == LIMITS_COS_LOW) begin
            phase <= '0;
            row_setup <= 1'b1;
            offer <= 1'b0;
        end else if (state == SCAN) begin
            if (row_setup) begin
                if (phase < 3'd4 || (phase == 3'd4 && rewind)) begin
                    phase <= phase + 3'd1;
                end else if (!rewind) begin
                    phase <= '0;
                    row_setup <= 1'b0;
                end
            end else if (advance) begin
                phase <= '0;
                row_setup <= row_last;
                offer <= 1'b0;
            end else if (phase != 3'd3) begin
                phase <= phase + 3'd1;
            end else begin
                offer <= 1'b1;
            end
        end
    end

    assign list_valid = offer;
    assign list_tile = {scan_y, scan_x};
    assign list_end = (state == DONE);

    // registered next-state coding, as in "Practical VHDL Optimization for
    // Timing-Critical FPGA Applications", section 3
    always_comb begin
        state_next = state;
        case (state)
            IDLE, DONE: if (start) state_next = BOX;
            BOX: state_next = ROTATE_CW;
            ROTATE_CW: if (rotate_done) state_next = ROTATE_CCW;
            ROTATE_CCW: if (rotate_done) state_next = MULTIPLY;
            MULTIPLY: if (bit_index == 5'd0 && subtract_phase) state_next = LIMITS_MARGIN;
            LIMITS_MARGIN: state_next = LIMITS_SIN_HIGH;
            LIMITS_SIN_HIGH: state_next = LIMITS_SIN_LOW;
            LIMITS_SIN_LOW: state_next = LIMITS_COS_HIGH;
            LIMITS_COS_HIGH: state_next = LIMITS_COS_LOW;
            LIMITS_COS_LOW: state_next = SCAN;
            SCAN: if (advance && scan_last) state_next = DONE;
            default: state_next = IDLE;
        endcase
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= IDLE;
        end else begin
            state <= state_next;
        end
    end

endmodule
