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

    localparam int DEPTH = 4;

    typedef enum logic [3:0] {
        IDLE, BOX, ROTATE_CW, ROTATE_CCW, MULTIPLY, LIMITS_MARGIN, LIMITS_SIN, LIMITS_COS,
        SCAN, DRAIN, DONE
    } state_t;

    typedef enum logic [1:0] {
        KIND_LIMITS, KIND_ROW, KIND_CANDIDATE
    } kind_t;

    state_t state;
    state_t state_next;

    // frame parameters
    logic [23:0] apex_x;
    logic [23:0] apex_y;
    logic [15:0] edge_heading;
    logic [15:0] edge_half;
    logic [15:0] limit_outer;
    logic [7:0]  limit_inner;

    always_ff @(posedge clk) begin
        if (start && (state == IDLE || state == DONE)) begin
            apex_x <= pos_x;
            apex_y <= pos_y;
            edge_heading <= heading;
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

    assign box_x_low = {1'b0, apex_x[23:8]} - {1'b0, limit_outer};
    assign box_x_high = {1'b0, apex_x[23:8]} + {1'b0, limit_outer};
    assign box_y_low = {1'b0, apex_y[23:8]} - {1'b0, limit_outer};
    assign box_y_high = {1'b0, apex_y[23:8]} + {1'b0, limit_outer};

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
        .angle  (state == BOX ? edge_heading - edge_half : edge_heading + edge_half),
        .done   (rotate_done),
        .cos_out(rotate_cos),
        .sin_out(rotate_sin)
    );

    always_ff @(posedge clk) begin
        if (state == ROTATE_CW && rotate_done) begin
            cw_cos <= rotate_cos;
            cw_sin <= rotate_sin;
        end
        if (state == ROTATE_CCW && rotate_done) begin
            ccw_cos <= rotate_cos;
            ccw_sin <= rotate_sin;
        end
    end

    // cross products at the first candidate, bit-serial from the top bit
    logic signed [25:0] offset_x;
    logic signed [25:0] offset_y;
    logic        [4:0]  bit_index;
    logic               subtract_phase;
    logic signed [47:0] cross_cw;
    logic signed [47:0] cross_ccw;

    always_ff @(posedge clk) begin
        if (state == BOX) begin
            offset_x <= signed'({2'b00, box_x_low[16] ? 11'd0 : box_x_low[15:5], 13'd128}) -
                        signed'({2'b00, apex_x});
            offset_y <= signed'({2'b00, box_y_low[16] ? 11'd0 : box_y_low[15:5], 13'd128}) -
                        signed'({2'b00, apex_y});
        end
    end

    always_ff @(posedge clk) begin
        if (state == ROTATE_CCW) begin
            bit_index <= 5'd25;
            subtract_phase <= 1'b0;
        end else if (state == MULTIPLY) begin
            subtract_phase <= !subtract_phase;
            if (subtract_phase) begin
                bit_index <= bit_index - 5'd1;
            end
        end
    end

    // limits, built up over three cycles
    logic signed [47:0] margin;
    logic signed [31:0] cw_corner;
    logic signed [31:0] ccw_corner;
    logic signed [47:0] cw_reach;
    logic signed [47:0] ccw_reach;
    logic signed [47:0] cw_limit;
    logic signed [47:0] ccw_limit;

    assign margin = signed'({18'd0, {1'b0, limit_outer} + 17'd256, 13'd0});

    // corner offsets are 31 cells, 7936 = 8192 - 256 in Q.8
    always_comb begin
        if (state == LIMITS_SIN) begin
            cw_corner = -((32'(cw_sin) <<< 13) - (32'(cw_sin) <<< 8));
            ccw_corner = -((32'(ccw_sin) <<< 13) - (32'(ccw_sin) <<< 8));
        end else begin
            cw_corner = (32'(cw_cos) <<< 13) - (32'(cw_cos) <<< 8);
            ccw_corner = (32'(ccw_cos) <<< 13) - (32'(ccw_cos) <<< 8);
        end
        cw_reach = (cw_corner > 0) ? 48'(cw_corner) : 48'sd0;
        ccw_reach = (ccw_corner < 0) ? 48'(ccw_corner) : 48'sd0;
    end

    always_ff @(posedge clk) begin
        if (state == LIMITS_MARGIN) begin
            cw_limit <= -margin;
            ccw_limit <= margin;
        end else if (state == LIMITS_SIN || state == LIMITS_COS) begin
            cw_limit <= cw_limit - cw_reach;
            ccw_limit <= ccw_limit - ccw_reach;
        end
    end

    // scan
    logic [1:0]         scan_phase;
    logic [10:0]        scan_x;
    logic [10:0]        scan_y;
    logic signed [47:0] row_cw;
    logic signed [47:0] row_ccw;
    logic [2:0]         occupancy;
    logic               issue;
    logic [1:0]         issue_kind;
    logic               row_last;
    logic               scan_last;
    logic               candidate_issue;
    logic               candidate_reject;
    logic               pipeline_busy;

    always_comb begin
        issue = 1'b0;
        issue_kind = KIND_CANDIDATE;
        if (state == SCAN) begin
            case (scan_phase)
                2'd0: begin
                    issue = 1'b1;
                    issue_kind = KIND_LIMITS;
                end
                2'd1: begin
                    issue = 1'b1;
                    issue_kind = KIND_ROW;
                end
                default: issue = (occupancy < 3'(DEPTH));
            endcase
        end
    end

    assign candidate_issue = issue && issue_kind == KIND_CANDIDATE;
    assign row_last = (scan_x == tile_x_last);
    assign scan_last = row_last && (scan_y == tile_y_last);

    // one adder per edge serves the setup multiply and the scan steps
    logic signed [47:0] cw_base;
    logic signed [47:0] cw_step;
    logic signed [47:0] ccw_base;
    logic signed [47:0] ccw_step;
    logic signed [47:0] cw_sum;
    logic signed [47:0] ccw_sum;
    logic               sign_bit;
    logic               multiplier_bit;

    assign sign_bit = (bit_index == 5'd25);
    assign multiplier_bit = subtract_phase ? offset_x[bit_index] : offset_y[bit_index];

    // c * offset_y - s * offset_x, with the sign bit weighted negative
    always_comb begin
        if (state == MULTIPLY) begin
            cw_base = subtract_phase ? cross_cw : (cross_cw <<< 1);
            ccw_base = subtract_phase ? cross_ccw : (cross_ccw <<< 1);
            cw_step = '0;
            ccw_step = '0;
            if (multiplier_bit) begin
                if (sign_bit) begin
                    cw_step = subtract_phase ? 48'(cw_sin) : -48'(cw_cos);
                    ccw_step = subtract_phase ? 48'(ccw_sin) : -48'(ccw_cos);
                end else begin
                    cw_step = subtract_phase ? -48'(cw_sin) : 48'(cw_cos);
                    ccw_step = subtract_phase ? -48'(ccw_sin) : 48'(ccw_cos);
                end
            end
        end else if (row_last) begin
            cw_base = row_cw;
            ccw_base = row_ccw;
            cw_step = 48'(cw_cos) <<< 13;
            ccw_step = 48'(ccw_cos) <<< 13;
        end else begin
            cw_base = cross_cw;
            ccw_base = cross_ccw;
            cw_step = -(48'(cw_sin) <<< 13);
            ccw_step = -(48'(ccw_sin) <<< 13);
        end
    end

    assign cw_sum = cw_base + cw_step;
    assign ccw_sum = ccw_base + ccw_step;

    always_ff @(posedge clk) begin
        if (state == ROTATE_CCW) begin
            cross_cw <= '0;
            cross_ccw <= '0;
        end else if (state == MULTIPLY) begin
            cross_cw <= cw_sum;
            cross_ccw <= ccw_sum;
        end else if (state == LIMITS_COS) begin
            row_cw <= cross_cw;
            row_ccw <= cross_ccw;
            scan_x <= tile_x_first;
            scan_y <= tile_y_first;
        end else if (candidate_issue) begin
            cross_cw <= cw_sum;
            cross_ccw <= ccw_sum;
            if (row_last) begin
                scan_x <= tile_x_first;
                scan_y <= scan_y + 11'd1;
                row_cw <= cw_sum;
                row_ccw <= ccw_sum;
            end else begin
                scan_x <= scan_x + 11'd1;
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            scan_phase <= '0;
        end else if (state == LIMITS_COS) begin
            scan_phase <= 2'd0;
        end else if (issue) begin
            if (issue_kind == KIND_LIMITS) begin
                scan_phase <= 2'd1;
            end else if (issue_kind == KIND_ROW) begin
                scan_phase <= 2'd2;
            end else if (row_last) begin
                scan_phase <= 2'd1;
            end
        end
    end

    // stage 1: edge test
    logic         stage1_valid;
    logic [1:0]   stage1_kind;
    logic [23:0]  stage1_apex;
    logic [10:0]  stage1_axis;
    logic [21:0]  stage1_tile;
    logic         stage1_edge_out;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage1_valid <= 1'b0;
        end else begin
            stage1_valid <= issue;
        end
    end

    always_ff @(posedge clk) begin
        stage1_kind <= issue_kind;
        stage1_apex <= (issue_kind == KIND_ROW) ? apex_y : apex_x;
        stage1_axis <= (issue_kind == KIND_ROW) ? scan_y : scan_x;
        stage1_tile <= {scan_y, scan_x};
        stage1_edge_out <= (cross_cw < cw_limit) || (cross_ccw > ccw_limit);
    end

    // stage 2: offsets to the cell-center rectangle
    logic signed [24:0] offset_low;
    logic signed [24:0] offset_high;
    logic         stage2_valid;
    logic [1:0]   stage2_kind;
    logic [21:0]  stage2_tile;
    logic         stage2_edge_out;
    logic [24:0]  stage2_near;
    logic [24:0]  stage2_far;

    assign offset_low = signed'({1'b0, stage1_apex}) - signed'({1'b0, stage1_axis, 13'd128});
    assign offset_high = signed'({1'b0, stage1_axis, 5'b11111, 8'd128}) - signed'({1'b0, stage1_apex});

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage2_valid <= 1'b0;
        end else begin
            stage2_valid <= stage1_valid;
        end
    end

    always_ff @(posedge clk) begin
        stage2_kind <= stage1_kind;
        stage2_tile <= stage1_tile;
        stage2_edge_out <= stage1_edge_out;
        if (offset_low < 0) begin
            stage2_near <= -offset_low;
        end else if (offset_high < 0) begin
            stage2_near <= -offset_high;
        end else begin
            stage2_near <= '0;
        end
        stage2_far <= (offset_low > offset_high) ? offset_low : offset_high;
    end

    // stage 3: whole cells
    logic [16:0]  far_rounded;
    logic         stage3_valid;
    logic [1:0]   stage3_kind;
    logic [21:0]  stage3_tile;
    logic         stage3_edge_out;
    logic         stage3_near_over;
    logic [15:0]  stage3_near;
    logic [8:0]   stage3_far;

    assign far_rounded = 17'((stage2_far + 25'd255) >> 8);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage3_valid <= 1'b0;
        end else begin
            stage3_valid <= stage2_valid;
        end
    end

    always_ff @(posedge clk) begin
        stage3_kind <= stage2_kind;
        stage3_tile <= stage2_tile;
        stage3_edge_out <= stage2_edge_out;
        if (stage2_kind == KIND_LIMITS) begin
            stage3_near_over <= 1'b0;
            stage3_near <= limit_outer;
            stage3_far <= {1'b0, limit_inner};
        end else begin
            stage3_near_over <= stage2_near[24:8] > {1'b0, limit_outer};
            stage3_near <= stage2_near[23:8];
            stage3_far <= (far_rounded > 17'd256) ? 9'd256 : far_rounded[8:0];
        end
    end

    // stage 4: squares
    logic         stage4_valid;
    logic [1:0]   stage4_kind;
    logic [21:0]  stage4_tile;
    logic         stage4_edge_out;
    logic         stage4_near_over;
    logic [31:0]  stage4_near_square;
    logic [17:0]  stage4_far_square;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage4_valid <= 1'b0;
        end else begin
            stage4_valid <= stage3_valid;
        end
    end

    always_ff @(posedge clk) begin
        stage4_kind <= stage3_kind;
        stage4_tile <= stage3_tile;
        stage4_edge_out <= stage3_edge_out;
        stage4_near_over <= stage3_near_over;
        stage4_near_square <= stage3_near * stage3_near;
        stage4_far_square <= {9'd0, stage3_far} * {9'd0, stage3_far};
    end

    // stage 5: decision
    logic [31:0] outer_square;
    logic [17:0] inner_square;
    logic [31:0] row_near_square;
    logic [17:0] row_far_square;
    logic        row_near_over;
    logic        accept;

    always_ff @(posedge clk) begin
        if (stage4_valid && stage4_kind == KIND_LIMITS) begin
            outer_square <= stage4_near_square;
            inner_square <= stage4_far_square;
        end
        if (stage4_valid && stage4_kind == KIND_ROW) begin
            row_near_square <= stage4_near_square;
            row_far_square <= stage4_far_square;
            row_near_over <= stage4_near_over;
        end
    end

    assign accept = stage4_valid && stage4_kind == KIND_CANDIDATE && !stage4_edge_out &&
                    !stage4_near_over && !row_near_over &&
                    ({1'b0, stage4_near_square} + {1'b0, row_near_square} <= {1'b0, outer_square}) &&
                    ({1'b0, stage4_far_square} + {1'b0, row_far_square} >= {1'b0, inner_square});
    assign candidate_reject = stage4_valid && stage4_kind == KIND_CANDIDATE && !accept;
    assign pipeline_busy = stage1_valid || stage2_valid || stage3_valid || stage4_valid;

    // list fifo
    logic [21:0] fifo_tile [DEPTH];
    logic [1:0]  fifo_read;
    logic [1:0]  fifo_write;
    logic [2:0]  fifo_count;

    always_ff @(posedge clk) begin
        if (accept) begin
            fifo_tile[fifo_write] <= stage4_tile;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fifo_read <= '0;
            fifo_write <= '0;
            fifo_count <= '0;
            occupancy <= '0;
        end else begin
            if (accept) begin
                fifo_write <= fifo_write + 2'd1;
            end
            if (list_pop) begin
                fifo_read <= fifo_read + 2'd1;
            end
            fifo_count <= fifo_count + 3'(accept) - 3'(list_pop);
            occupancy <= occupancy + 3'(candidate_issue) - 3'(candidate_reject) - 3'(list_pop);
        end
    end

    assign list_valid = (fifo_count != 3'd0);
    assign list_tile = fifo_tile[fifo_read];
    assign list_end = (state == DONE) && (fifo_count == 3'd0);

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
            LIMITS_MARGIN: state_next = LIMITS_SIN;
            LIMITS_SIN: state_next = LIMITS_COS;
            LIMITS_COS: state_next = SCAN;
            SCAN: if (candidate_issue && scan_last) state_next = DRAIN;
            DRAIN: if (!pipeline_busy) state_next = DONE;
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
