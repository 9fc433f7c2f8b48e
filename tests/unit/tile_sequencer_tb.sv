`timescale 1ns / 1ps

module tile_sequencer_tb;

    localparam int LANES = 6;

    logic clk = 1'b0;
    logic rst_n = 1'b0;

    always #4 clk = ~clk;

    logic                 warp_start;
    logic [15:0]          pose_heading;
    logic [23:0]          pose_x;
    logic [23:0]          pose_y;
    logic [15:0]          fan_half;
    logic [7:0]           range_min;
    logic [15:0]          range_max;
    logic                 warp_busy;
    logic                 warp_done;
    logic [15:0]          warp_heading;
    logic [23:0]          warp_pos_x;
    logic [23:0]          warp_pos_y;
    logic                 req_valid;
    logic                 req_ready;
    logic [21:0]          req_tile;
    logic [8*22-1:0]      slot_tile;
    logic [7:0]           slot_wait_in;
    logic                 tile_arrived;
    logic [2:0]           arrived_slot;
    logic [LANES-1:0]     task_valid;
    logic [LANES-1:0]     task_ready;
    logic [10:0]          task_tile_x;
    logic [10:0]          task_tile_y;
    logic [4:0]           task_row;
    logic [2:0]           task_slot;
    logic [LANES-1:0]     row_done;
    logic [3*LANES-1:0]   row_done_slot;
    logic                 wb_valid;
    logic                 wb_ready;
    logic [2:0]           wb_slot;
    logic [21:0]          wb_tile;
    logic                 writeback_done;
    logic [2:0]           writeback_slot;

    tile_sequencer #(.LANES(LANES)) dut (.*);

    int errors = 0;
    int cycle = 0;
    int writeback_delay = 40;

    always @(posedge clk) cycle <= cycle + 1;

    // tiles held by the core from request to writeback_done
    logic [21:0] held_tile [8];
    bit          held      [8];
    bit [31:0]   rows_seen [8];
    int          rows_finished [8];

    // requests
    logic [21:0] requested [$];
    logic [21:0] arrival_queue [$];
    int          arrival_time  [$];

    always @(posedge clk) begin
        req_ready <= ($urandom_range(0, 2) != 0);
        if (rst_n && req_valid && req_ready) begin
            for (int s = 0; s < 8; s++) begin
                if (held[s] && held_tile[s] == req_tile) begin
                    $display("ERROR cycle %0d: tile %h requested while slot %0d still holds it", cycle, req_tile, s);
                    errors++;
                end
            end
            requested.push_back(req_tile);
            arrival_queue.push_back(req_tile);
            arrival_time.push_back(cycle + 20 + $urandom_range(0, 12));
        end
    end

    // map side: answers in request order
    always @(posedge clk) begin
        tile_arrived <= 1'b0;
        if (arrival_queue.size() > 0 && cycle >= arrival_time[0]) begin
            int slot;
            slot = -1;
            for (int s = 0; s < 8; s++) begin
                if (slot_wait_in[s] && slot_tile[22*s +: 22] == arrival_queue[0]) slot = s;
            end
            if (slot < 0) begin
                $display("ERROR cycle %0d: no slot waits for tile %h", cycle, arrival_queue[0]);
                errors++;
            end else begin
                tile_arrived <= 1'b1;
                arrived_slot <= 3'(slot);
                held[slot] = 1'b1;
                held_tile[slot] = arrival_queue[0];
                rows_seen[slot] = '0;
                rows_finished[slot] = 0;
            end
            void'(arrival_queue.pop_front());
            void'(arrival_time.pop_front());
        end
    end

    // lanes
    int lane_slot [LANES][64];
    int lane_time [LANES][64];
    int lane_head [LANES];
    int lane_tail [LANES];

    initial begin
        for (int l = 0; l < LANES; l++) begin
            lane_head[l] = 0;
            lane_tail[l] = 0;
        end
    end

    always @(posedge clk) begin
        for (int l = 0; l < LANES; l++) begin
            task_ready[l] <= ($urandom_range(0, 3) != 0);
            row_done[l] <= 1'b0;
            if (task_valid[l] && task_ready[l]) begin
                if (!held[task_slot] || {task_tile_y, task_tile_x} != held_tile[task_slot] ||
                    rows_seen[task_slot][task_row]) begin
                    $display("ERROR cycle %0d: bad task slot %0d row %0d", cycle, task_slot, task_row);
                    errors++;
                end
                rows_seen[task_slot][task_row] = 1'b1;
                lane_slot[l][lane_tail[l] % 64] = int'(task_slot);
                lane_time[l][lane_tail[l] % 64] = cycle + $urandom_range(10, 60);
                lane_tail[l]++;
            end
            if (lane_head[l] != lane_tail[l] && cycle >= lane_time[l][lane_head[l] % 64]) begin
                row_done[l] <= 1'b1;
                row_done_slot[3*l +: 3] <= 3'(lane_slot[l][lane_head[l] % 64]);
                rows_finished[lane_slot[l][lane_head[l] % 64]]++;
                lane_head[l]++;
            end
        end
    end

    // writebacks
    int writeback_queue [$];
    int writeback_time  [$];

    always @(posedge clk) begin
        wb_ready <= ($urandom_range(0, 1) != 0);
        writeback_done <= 1'b0;
        if (wb_valid && wb_ready) begin
            if (!held[wb_slot] || wb_tile != held_tile[wb_slot] || rows_finished[wb_slot] != 32) begin
                $display("ERROR cycle %0d: bad writeback slot %0d tile %h", cycle, wb_slot, wb_tile);
                errors++;
            end
            writeback_queue.push_back(wb_slot);
            writeback_time.push_back(cycle + writeback_delay);
        end
        if (writeback_queue.size() > 0 && cycle >= writeback_time[0]) begin
            writeback_done <= 1'b1;
            writeback_slot <= 3'(writeback_queue[0]);
            held[writeback_queue[0]] = 1'b0;
            void'(writeback_queue.pop_front());
            void'(writeback_time.pop_front());
        end
    end

    int done_count = 0;

    always @(posedge clk) if (warp_done) done_count <= done_count + 1;

    task automatic run_warp(input int expected_count, input logic [21:0] expected [$]);
        int start_done;
        int limit;
        start_done = done_count;
        requested.delete();
        @(negedge clk);
        warp_start = 1'b1;
        @(negedge clk);
        warp_start = 1'b0;
        if (!warp_busy || warp_heading != pose_heading || warp_pos_x != pose_x) begin
            $display("ERROR: warp not started");
            errors++;
        end
        limit = 200 + 400 * expected_count;
        while (done_count == start_done && limit > 0) begin
            @(negedge clk);
            limit--;
        end
        if (done_count != start_done + 1) begin
            $display("ERROR: no warp_done");
            errors++;
        end
        if (requested.size() != expected.size()) begin
            $display("ERROR: %0d tiles requested, %0d listed", requested.size(), expected.size());
            errors++;
        end else begin
            for (int i = 0; i < expected.size(); i++) begin
                if (requested[i] != expected[i]) begin
                    $display("ERROR: request %0d is %h, list has %h", i, requested[i], expected[i]);
                    errors++;
                end
            end
        end
    endtask

    initial begin
        string path;
        int file;
        int count;
        int repeats;
        int cases;
        logic [21:0] expected [$];
        logic [21:0] value;

        warp_start = 1'b0;
        for (int s = 0; s < 8; s++) held[s] = 1'b0;
        if (!$value$plusargs("cases=%s", path)) begin
            $display("ERROR: no +cases=FILE");
            $fatal(1);
        end
        file = $fopen(path, "r");
        if (file == 0) begin
            $display("ERROR: cannot open %s", path);
            $fatal(1);
        end
        repeat (5) @(negedge clk);
        rst_n = 1'b1;

        cases = 0;
        while ($fscanf(file, "%h %h %h %h %h %h %d %d %d", pose_x, pose_y, pose_heading, fan_half,
                       range_min, range_max, writeback_delay, repeats, count) == 9) begin
            expected.delete();
            for (int i = 0; i < count; i++) begin
                void'($fscanf(file, "%h", value));
                expected.push_back(value);
            end
            for (int r = 0; r < repeats; r++) begin
                run_warp(count, expected);
            end
            $display("case %0d: %0d tiles, %0d warps, errors so far %0d", cases, count, repeats, errors);
            cases++;
        end
        repeat (2000) @(negedge clk);
        for (int s = 0; s < 8; s++) begin
            if (held[s]) begin
                $display("ERROR: slot %0d never written back", s);
                errors++;
            end
        end
        if (cases == 0) errors++;
        if (errors == 0) $display("PASS tile_sequencer %0d cases", cases);
        else $display("FAIL tile_sequencer %0d errors", errors);
        $finish;
    end

endmodule
