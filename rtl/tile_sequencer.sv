module tile_sequencer #(
    parameter int LANES = 6
) (
    input  logic                 clk,
    input  logic                 rst_n,

    // warp start and settings
    input  logic                 warp_start,
    input  logic [15:0]          pose_heading,
    input  logic [23:0]          pose_x,
    input  logic [23:0]          pose_y,
    input  logic [15:0]          fan_half,
    input  logic [7:0]           range_min,
    input  logic [15:0]          range_max,
    output logic                 warp_busy,
    output logic                 warp_done,
    output logic [15:0]          warp_heading,
    output logic [23:0]          warp_pos_x,
    output logic [23:0]          warp_pos_y,

    // tile requests and arrivals
    output logic                 req_valid,
    input  logic                 req_ready,
    output logic [21:0]          req_tile,
    output logic [8*22-1:0]      slot_tile,
    output logic [7:0]           slot_wait_in,
    input  logic                 tile_arrived,
    input  logic [2:0]           arrived_slot,

    // lane tasks
    output logic [LANES-1:0]     task_valid,
    input  logic [LANES-1:0]     task_ready,
    output logic [10:0]          task_tile_x,
    output logic [10:0]          task_tile_y,
    output logic [4:0]           task_row,
    output logic [2:0]           task_slot,
    input  logic [LANES-1:0]     row_done,
    input  logic [3*LANES-1:0]   row_done_slot,

    // writeback
    output logic                 wb_valid,
    input  logic                 wb_ready,
    output logic [2:0]           wb_slot,
    output logic [21:0]          wb_tile,
    input  logic                 writeback_done,
    input  logic [2:0]           writeback_slot
);

    typedef enum logic [1:0] {
        SLOT_FREE, SLOT_WAIT, SLOT_WORK, SLOT_DONE
    } slot_state_t;

    // warp pose
    logic start;

    assign start = warp_start && !warp_busy;

    always_ff @(posedge clk) begin
        if (start) begin
            warp_heading <= pose_heading;
            warp_pos_x <= pose_x;
            warp_pos_y <= pose_y;
        end
    end

    // tile list
    logic        list_valid;
    logic [21:0] list_tile;
    logic        list_pop;
    logic        list_end;

    tile_list_builder list_builder (
        .clk       (clk),
        .rst_n     (rst_n),
        .start     (start),
        .pos_x     (warp_pos_x),
        .pos_y     (warp_pos_y),
        .heading   (warp_heading),
        .fan_half  (fan_half),
        .range_min (range_min),
        .range_max (range_max),
        .list_valid(list_valid),
        .list_tile (list_tile),
        .list_pop  (list_pop),
        .list_end  (list_end)
    );

    slot_state_t [7:0] slot_state;
    slot_state_t slot_state_next [8];
    logic [21:0] slot_index      [8];
    logic [7:0][5:0] rows_done;
    logic [5:0]  rows_done_next  [8];
    logic [7:0]  writeback_wanted;
    logic [7:0]  writeback_wanted_next;

    // request only with a free slot and no earlier copy of the tile still held
    logic [7:0] slot_free;
    logic [7:0] slot_conflict;
    logic [2:0] free_slot;
    logic       request;

    always_comb begin
        free_slot = '0;
        for (int s = 7; s >= 0; s--) begin
            slot_free[s] = (slot_state[s] == SLOT_FREE);
            slot_conflict[s] = !slot_free[s] && (slot_index[s] == list_tile);
            if (slot_free[s]) begin
                free_slot = 3'(s);
            end
        end
    end

    assign req_valid = list_valid && (|slot_free) && !(|slot_conflict);
    assign req_tile = list_tile;
    assign request = req_valid && req_ready;
    assign list_pop = request;

    always_comb begin
        for (int s = 0; s < 8; s++) begin
            slot_tile[22*s +: 22] = slot_index[s];
            slot_wait_in[s] = (slot_state[s] == SLOT_WAIT);
        end
    end

    always_ff @(posedge clk) begin
        if (request) begin
            slot_index[free_slot] <= list_tile;
        end
    end

    // arrival order for row dispatch
    logic [2:0] arrival_slot [8];
    logic [2:0] arrival_read;
    logic [2:0] arrival_write;
    logic [3:0] arrival_count;
    logic       arrival_pop;

    always_ff @(posedge clk) begin
        if (tile_arrived) begin
            arrival_slot[arrival_write] <= arrived_slot;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            arrival_read <= '0;
            arrival_write <= '0;
            arrival_count <= '0;
        end else begin
            if (tile_arrived) begin
                arrival_write <= arrival_write + 3'd1;
            end
            if (arrival_pop) begin
                arrival_read <= arrival_read + 3'd1;
            end
            arrival_count <= arrival_count + 4'(tile_arrived) - 4'(arrival_pop);
        end
    end

    // row offer
    logic             offer_valid;
    logic [2:0]       offer_slot;
    logic [4:0]       offer_row;
    logic [4:0]       dispatch_row;
    logic             offer_taken;
    logic             offer_load;
    logic [LANES-1:0] lane_grant;
    logic [2:0]       lane_winner;
    logic [2:0]       lane_pointer;
    logic [2:0]       lane_pointer_next;

    assign offer_taken = |(task_valid & task_ready);
    assign offer_load = (arrival_count != 4'd0) && (!offer_valid || offer_taken);
    assign arrival_pop = offer_load && (dispatch_row == 5'd31);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            offer_valid <= 1'b0;
            dispatch_row <= '0;
        end else begin
            if (offer_load) begin
                offer_valid <= 1'b1;
                dispatch_row <= dispatch_row + 5'd1;
            end else if (offer_taken) begin
                offer_valid <= 1'b0;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (offer_load) begin
            offer_slot <= arrival_slot[arrival_read];
            offer_row <= dispatch_row;
        end
    end

    assign task_slot = offer_slot;
    assign task_row = offer_row;
    assign task_tile_x = slot_index[offer_slot][10:0];
    assign task_tile_y = slot_index[offer_slot][21:11];

    // round-robin over ready lanes
    always_comb begin
        logic found;
        int   lane;
        lane_grant = '0;
        lane_winner = '0;
        found = 1'b0;
        lane = 0;
        for (int step = 0; step < LANES; step++) begin
            lane = (int'(lane_pointer) + step) % LANES;
            if (!found && task_ready[lane]) begin
                lane_grant[lane] = 1'b1;
                lane_winner = 3'(lane);
                found = 1'b1;
            end
        end
    end

    assign task_valid = {LANES{offer_valid}} & lane_grant;

    // rows finished per slot
    always_comb begin
        for (int s = 0; s < 8; s++) begin
            rows_done_next[s] = rows_done[s];
            for (int l = 0; l < LANES; l++) begin
                if (row_done[l] && row_done_slot[3*l +: 3] == 3'(s)) begin
                    rows_done_next[s] = rows_done_next[s] + 6'd1;
                end
            end
            if (slot_state[s] != SLOT_WORK) begin
                rows_done_next[s] = '0;
            end
        end
    end

    // writeback command
    logic [2:0] writeback_pick;
    logic [2:0] writeback_pointer;
    logic       writeback_load;

    always_comb begin
        logic found;
        writeback_pick = '0;
        found = 1'b0;
        for (int step = 0; step < 8; step++) begin
            if (!found && writeback_wanted[writeback_pointer + 3'(step)]) begin
                writeback_pick = writeback_pointer + 3'(step);
                found = 1'b1;
            end
        end
    end

    assign writeback_load = (|writeback_wanted) && (!wb_valid || wb_ready);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            wb_valid <= 1'b0;
            writeback_pointer <= '0;
        end else if (writeback_load) begin
            wb_valid <= 1'b1;
            writeback_pointer <= writeback_pick + 3'd1;
        end else if (wb_ready) begin
            wb_valid <= 1'b0;
        end
    end

    // a slot keeps its tile until the writeback is done
    always_ff @(posedge clk) begin
        if (writeback_load) begin
            wb_slot <= writeback_pick;
        end
    end

    assign wb_tile = slot_index[wb_slot];

    // warp end
    logic warp_active_slots;

    always_comb begin
        warp_active_slots = 1'b0;
        for (int s = 0; s < 8; s++) begin
            if (slot_state[s] == SLOT_WAIT || slot_state[s] == SLOT_WORK) begin
                warp_active_slots = 1'b1;
            end
        end
    end

    // registered next-state coding, as in "Practical VHDL Optimization for
    // Timing-Critical FPGA Applications", section 3
    always_comb begin
        writeback_wanted_next = writeback_wanted;
        if (writeback_load) begin
            writeback_wanted_next[writeback_pick] = 1'b0;
        end
        lane_pointer_next = lane_pointer;
        if (offer_taken) begin
            lane_pointer_next = (int'(lane_winner) == LANES - 1) ? 3'd0 : lane_winner + 3'd1;
        end

        for (int s = 0; s < 8; s++) begin
            slot_state_next[s] = slot_state[s];
            case (slot_state[s])
                SLOT_FREE: begin
                    if (request && free_slot == 3'(s)) begin
                        slot_state_next[s] = SLOT_WAIT;
                    end
                end
                SLOT_WAIT: begin
                    if (tile_arrived && arrived_slot == 3'(s)) begin
                        slot_state_next[s] = SLOT_WORK;
                    end
                end
                SLOT_WORK: begin
                    if (rows_done_next[s] == 6'd32) begin
                        slot_state_next[s] = SLOT_DONE;
                        writeback_wanted_next[s] = 1'b1;
                    end
                end
                default: begin
                    if (writeback_done && writeback_slot == 3'(s)) begin
                        slot_state_next[s] = SLOT_FREE;
                    end
                end
            endcase
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int s = 0; s < 8; s++) begin
                slot_state[s] <= SLOT_FREE;
                rows_done[s] <= '0;
            end
            writeback_wanted <= '0;
            lane_pointer <= '0;
            warp_busy <= 1'b0;
            warp_done <= 1'b0;
        end else begin
            for (int s = 0; s < 8; s++) begin
                slot_state[s] <= slot_state_next[s];
                rows_done[s] <= rows_done_next[s];
            end
            writeback_wanted <= writeback_wanted_next;
            lane_pointer <= lane_pointer_next;
            warp_done <= 1'b0;
            if (start) begin
                warp_busy <= 1'b1;
            end else if (warp_busy && list_end && !warp_active_slots) begin
                warp_busy <= 1'b0;
                warp_done <= 1'b1;
            end
        end
    end

endmodule
