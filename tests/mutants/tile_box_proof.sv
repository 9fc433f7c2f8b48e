`define SAME(path) assert (original.path == mutant.path);

module tile_box_proof #(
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
        `SAME(builder.edge_half)
        `SAME(builder.limit_outer)
        `SAME(builder.limit_inner)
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

        // the original holds the box of the pose, which stays still during the list,
        // and the mutant follows it from the second cycle after the box state
        box_original: assert (state < ROTATE_CW || state > SCAN
            || (original.builder.tile_x_first == (original.builder.box_x_low[16] ? 11'd0 : original.builder.box_x_low[15:5])
                && original.builder.tile_x_last == (original.builder.box_x_high[16] ? 11'd2047 : original.builder.box_x_high[15:5])
                && original.builder.tile_y_first == (original.builder.box_y_low[16] ? 11'd0 : original.builder.box_y_low[15:5])
                && original.builder.tile_y_last == (original.builder.box_y_high[16] ? 11'd2047 : original.builder.box_y_high[15:5])));
        box_mutant: assert (state < ROTATE_CW || state > SCAN
            || (state == ROTATE_CW && original.builder.rotation.step == 5'd0)
            || (original.builder.tile_x_first == mutant.builder.tile_x_first
                && original.builder.tile_x_last == mutant.builder.tile_x_last
                && original.builder.tile_y_first == mutant.builder.tile_y_first
                && original.builder.tile_y_last == mutant.builder.tile_y_last));
    end

endmodule
