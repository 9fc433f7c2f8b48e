module list_builder_env #(
    parameter bit HOLD_SETTINGS = 1'b1
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        warp_start,
    input  logic [23:0] pose_x,
    input  logic [23:0] pose_y,
    input  logic [15:0] pose_heading,
    input  logic        settings_load,
    input  logic [15:0] settings_fan_half,
    input  logic [7:0]  settings_range_min,
    input  logic [15:0] settings_range_max,
    input  logic        slots_active,
    input  logic        list_pop,
    output logic        list_valid,
    output logic [21:0] list_tile,
    output logic        list_end
);

    logic        start;
    logic        warp_busy;
    logic        settings_changed;
    logic [15:0] warp_heading;
    logic [23:0] warp_pos_x;
    logic [23:0] warp_pos_y;
    logic [15:0] fan_half;
    logic [7:0]  range_min;
    logic [15:0] range_max;

    // tile_sequencer: a start is taken only while no warp is busy
    // frame admission: a new set is loaded at a first beat, which never falls in the cycle before a warp start
    assign start = warp_start && !warp_busy && !settings_changed;

    // tile_sequencer: the busy flag is set by the start and cleared at the earliest with list_end
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            warp_busy <= 1'b0;
        end else if (start) begin
            warp_busy <= 1'b1;
        end else if (warp_busy && list_end && !slots_active) begin
            warp_busy <= 1'b0;
        end
    end

    // tile_sequencer: the warp pose loads on the start that starts the list builder
    always_ff @(posedge clk) begin
        if (start) begin
            warp_heading <= pose_heading;
            warp_pos_x <= pose_x;
            warp_pos_y <= pose_y;
        end
    end

    // settings and frame admission: a set holds from a first beat to the end of its warp,
    // and the next frame is admitted only once the warp has ended
    always_ff @(posedge clk) begin
        settings_changed <= settings_load && !warp_busy && !start;
        if (settings_load && !warp_busy && !start) begin
            fan_half <= settings_fan_half;
            range_min <= settings_range_min;
            range_max <= settings_range_max;
        end
    end

    tile_list_builder builder (
        .clk       (clk),
        .rst_n     (rst_n),
        .start     (start),
        .pos_x     (warp_pos_x),
        .pos_y     (warp_pos_y),
        .heading   (warp_heading),
        .fan_half  (HOLD_SETTINGS ? fan_half : settings_fan_half),
        .range_min (HOLD_SETTINGS ? range_min : settings_range_min),
        .range_max (HOLD_SETTINGS ? range_max : settings_range_max),
        .list_valid(list_valid),
        .list_tile (list_tile),
        .list_pop  (list_pop),
        .list_end  (list_end)
    );

endmodule
