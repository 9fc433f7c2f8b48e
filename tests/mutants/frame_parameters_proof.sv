`define SAME(path) assert (original.path == mutant.path);

module frame_parameters_proof #(
    parameter bit HOLD_SETTINGS = 1'b1
) (
    input logic        clk,
    input logic        rst_n,
    input logic        warp_start,
    input logic [23:0] pose_x,
    input logic [23:0] pose_y,
    input logic [15:0] pose_heading,
    input logic        settings_load,
    input logic [15:0] settings_fan_half,
    input logic [7:0]  settings_range_min,
    input logic [15:0] settings_range_max,
    input logic        slots_active,
    input logic        list_pop
);

    localparam logic [3:0] IDLE = 4'd0;
    localparam logic [3:0] BOX = 4'd1;
    localparam logic [3:0] ROTATE_CW = 4'd2;
    localparam logic [3:0] ROTATE_CCW = 4'd3;
    localparam logic [3:0] SCAN = 4'd10;
    localparam logic [3:0] DONE = 4'd11;

    logic        original_valid;
    logic [21:0] original_tile;
    logic        original_end;
    logic        mutant_valid;
    logic [21:0] mutant_tile;
    logic        mutant_end;
    logic [3:0]  state;

    list_builder_env #(.HOLD_SETTINGS(HOLD_SETTINGS)) original (
        .clk(clk), .rst_n(rst_n), .warp_start(warp_start), .pose_x(pose_x), .pose_y(pose_y),
        .pose_heading(pose_heading), .settings_load(settings_load), .settings_fan_half(settings_fan_half),
        .settings_range_min(settings_range_min), .settings_range_max(settings_range_max),
        .slots_active(slots_active), .list_pop(list_pop),
        .list_valid(original_valid), .list_tile(original_tile), .list_end(original_end)
    );

    list_builder_env_mutant #(.HOLD_SETTINGS(HOLD_SETTINGS)) mutant (
        .clk(clk), .rst_n(rst_n), .warp_start(warp_start), .pose_x(pose_x), .pose_y(pose_y),
        .pose_heading(pose_heading), .settings_load(settings_load), .settings_fan_half(settings_fan_half),
        .settings_range_min(settings_range_min), .settings_range_max(settings_range_max),
        .slots_active(slots_active), .list_pop(list_pop),
        .list_valid(mutant_valid), .list_tile(mutant_tile), .list_end(mutant_end)
    );

    assign state = original.builder.state;

    always_comb begin
        outputs_equal: assert (original_valid == mutant_valid && original_tile == mutant_tile
                               && original_end == mutant_end);

        // every other register
        `SAME(warp_busy)
        `SAME(settings_changed)
        `SAME(warp_heading)
        `SAME(warp_pos_x)
        `SAME(warp_pos_y)
        `SAME(fan_half)
        `SAME(range_min)
        `SAME(range_max)
        `SAME(builder.state)
        `SAME(builder.tile_x_first)
        `SAME(builder.tile_x_last)
        `SAME(builder.tile_y_first)
        `SAME(builder.tile_y_last)
        `SAME(builder.cw_cos)
        `SAME(builder.cw_sin)
        `SAME(builder.bit_index)
        `SAME(builder.subtract_phase)
        `SAME(builder.cw_sum)
        `SAME(builder.ccw_sum)
        `SAME(builder.near_value)
        `SAME(builder.far_value)
        `SAME(builder.near_over)
        `SAME(builder.near_budget)
        `SAME(builder.far_budget)
        `SAME(builder.row_near_over)
        `SAME(builder.near_fail)
        `SAME(builder.far_fail)
        `SAME(builder.scan_x)
        `SAME(builder.scan_y)
        `SAME(builder.phase)
        `SAME(builder.row_setup)
        `SAME(builder.offer)
        `SAME(builder.rotation.x)
        `SAME(builder.rotation.y)
        `SAME(builder.rotation.z)
        `SAME(builder.rotation.step)
        `SAME(builder.rotation.running)
        `SAME(builder.rotation.done)

        // a list runs within one warp
        busy_during_list: assert (state == IDLE || state == DONE || original.warp_busy);

        // the original holds the settings of the start, which stay still during the list,
        // and the mutant follows the settings, which are never changed in the cycle before a start
        still_during_list: assert (state < BOX || state > SCAN || !original.settings_changed);
        parameters_original: assert (state < BOX || state > SCAN
            || (original.builder.edge_half == original.fan_half
                && original.builder.limit_outer == original.range_max
                && original.builder.limit_inner == ((original.range_min == 8'd0) ? 8'd0 : original.range_min - 8'd1)));
        parameters_mutant: assert (original.settings_changed
            || (mutant.builder.edge_half == mutant.fan_half
                && mutant.builder.limit_outer == mutant.range_max
                && mutant.builder.limit_inner == ((mutant.range_min == 8'd0) ? 8'd0 : mutant.range_min - 8'd1)));
    end

endmodule
