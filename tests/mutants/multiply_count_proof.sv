`define SAME(path) assert (original.path == mutant.path);

module multiply_count_proof (
    input logic        clk,
    input logic        rst_n,
    input logic        start,
    input logic [23:0] pos_x,
    input logic [23:0] pos_y,
    input logic [15:0] heading,
    input logic [15:0] fan_half,
    input logic [7:0]  range_min,
    input logic [15:0] range_max,
    input logic        list_pop
);

    localparam logic [3:0] ROTATE_CCW = 4'd3;
    localparam logic [3:0] MULTIPLY = 4'd4;

    logic        original_valid;
    logic [21:0] original_tile;
    logic        original_end;
    logic        mutant_valid;
    logic [21:0] mutant_tile;
    logic        mutant_end;

    tile_list_builder original (
        .clk(clk), .rst_n(rst_n), .start(start), .pos_x(pos_x), .pos_y(pos_y), .heading(heading),
        .fan_half(fan_half), .range_min(range_min), .range_max(range_max),
        .list_valid(original_valid), .list_tile(original_tile), .list_pop(list_pop), .list_end(original_end)
    );

    tile_list_builder_mutant mutant (
        .clk(clk), .rst_n(rst_n), .start(start), .pos_x(pos_x), .pos_y(pos_y), .heading(heading),
        .fan_half(fan_half), .range_min(range_min), .range_max(range_max),
        .list_valid(mutant_valid), .list_tile(mutant_tile), .list_pop(list_pop), .list_end(mutant_end)
    );

    always_comb begin
        outputs_equal: assert (original_valid == mutant_valid && original_tile == mutant_tile
                               && original_end == mutant_end);

        // every other register
        `SAME(state)
        `SAME(edge_half)
        `SAME(limit_outer)
        `SAME(limit_inner)
        `SAME(tile_x_first)
        `SAME(tile_x_last)
        `SAME(tile_y_first)
        `SAME(tile_y_last)
        `SAME(cw_cos)
        `SAME(cw_sin)
        `SAME(cw_sum)
        `SAME(ccw_sum)
        `SAME(near_value)
        `SAME(far_value)
        `SAME(near_over)
        `SAME(near_budget)
        `SAME(far_budget)
        `SAME(row_near_over)
        `SAME(near_fail)
        `SAME(far_fail)
        `SAME(scan_x)
        `SAME(scan_y)
        `SAME(phase)
        `SAME(row_setup)
        `SAME(offer)
        `SAME(rotation.x)
        `SAME(rotation.y)
        `SAME(rotation.z)
        `SAME(rotation.step)
        `SAME(rotation.running)
        `SAME(rotation.done)

        // the counter differs outside the multiply, where nothing reads it
        counter_in_multiply: assert (original.state != MULTIPLY
            || (original.bit_index == mutant.bit_index && original.subtract_phase == mutant.subtract_phase));
        counter_loaded_early: assert (mutant.state != ROTATE_CCW
            || (mutant.bit_index == 5'd23 && !mutant.subtract_phase));
    end

endmodule
