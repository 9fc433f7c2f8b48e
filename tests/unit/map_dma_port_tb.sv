`timescale 1ns / 1ps

module map_dma_port_tb;

    logic clk = 1'b0;
    logic rst_n = 1'b0;

    always #4 clk = ~clk;

    logic [127:0]    tile_in_tdata;
    logic            tile_in_tvalid;
    logic            tile_in_tlast;
    logic [22:0]     tile_in_tuser;
    logic            tile_in_tready;
    logic [127:0]    tile_out_tdata;
    logic            tile_out_tvalid;
    logic            tile_out_tlast;
    logic [22:0]     tile_out_tuser;
    logic            tile_out_tready;
    logic [23:0]     tile_req_tdata;
    logic            tile_req_tvalid;
    logic            tile_req_tready;
    logic            req_valid;
    logic            req_ready;
    logic [21:0]     req_tile;
    logic [8*22-1:0] slot_tile;
    logic [7:0]      slot_wait_in;
    logic            tile_arrived;
    logic [2:0]      arrived_slot;
    logic            wb_valid;
    logic            wb_ready;
    logic [2:0]      wb_slot;
    logic [21:0]     wb_tile;
    logic            writeback_done;
    logic [2:0]      writeback_slot;
    logic            writeback_end;
    logic [63:0]     status;
    logic            sin_valid;
    logic            sin_ready;
    logic [2:0]      sin_slot;
    logic [6:0]      sin_beat;
    logic [127:0]    sin_data;
    logic            sout_valid;
    logic            sout_ready;
    logic [2:0]      sout_slot;
    logic [6:0]      sout_beat;
    logic            sout_rsp_valid;
    logic [127:0]    sout_rsp_data;

    // lanes idle except one that keeps one macro busy now and then
    logic [0:0]  creq_valid;
    logic [0:0]  cgnt;
    logic [0:0]  crsp_valid;
    logic [63:0] crsp_data;

    // the port's ready follows the core reset here
    logic            port_rst_n;

    assign port_rst_n = rst_n;

    map_dma_port dut (.*);

    // the block counts writebacks on clk from writeback_end
    status_counters counters (
        .clk            (clk),
        .rst_n          (rst_n),
        .frame_end      (1'b0),
        .frame_drop     (1'b0),
        .writeback_end  (writeback_end),
        .settings_ready (1'b0),
        .status         (status)
    );

    tile_cache #(.LANES(1)) cache (
        .clk           (clk),
        .rst_n         (rst_n),
        .scan_en       (1'b0),
        .creq_valid    (creq_valid),
        .creq_we       (1'b0),
        .creq_addr     (11'h7FC),
        .creq_wdata    (64'd0),
        .cgnt          (cgnt),
        .crsp_valid    (crsp_valid),
        .crsp_data     (crsp_data),
        .sin_valid     (sin_valid),
        .sin_ready     (sin_ready),
        .sin_slot      (sin_slot),
        .sin_beat      (sin_beat),
        .sin_data      (sin_data),
        .sout_valid    (sout_valid),
        .sout_ready    (sout_ready),
        .sout_slot     (sout_slot),
        .sout_beat     (sout_beat),
        .sout_rsp_valid(sout_rsp_valid),
        .sout_rsp_data (sout_rsp_data)
    );

    int errors = 0;
    int arrivals = 0;
    int done_pulses = 0;
    int end_mismatches = 0;
    logic writeback_end_q = 1'b0;
    int writes = 0;
    logic [2:0] last_arrived;

    always @(posedge clk) begin
        creq_valid[0] <= ($urandom_range(0, 3) == 0);
        if (tile_arrived) begin
            arrivals++;
            last_arrived = arrived_slot;
        end
        if (sin_valid && sin_ready) writes++;
        if (writeback_done) done_pulses++;
        // writeback_end comes in the cycle before each writeback_done pulse, and at no other time
        if (rst_n && writeback_done != writeback_end_q) end_mismatches++;
        writeback_end_q <= writeback_end;
    end

    // packet source
    logic [127:0] tile_data [128];
    int gap_percent = 30;

    task automatic send_packet(input logic [21:0] index, input bit first_flag, input int length);
        for (int b = 0; b < length; b++) begin
            while ($urandom_range(0, 99) < gap_percent) @(negedge clk);
            tile_in_tvalid = 1'b1;
            tile_in_tdata = tile_data[b % 128];
            tile_in_tuser = {first_flag && b == 0, index};
            tile_in_tlast = (b == length - 1);
            while (!tile_in_tready) @(negedge clk);
            @(negedge clk);
            tile_in_tvalid = 1'b0;
        end
    endtask

    // writeback sink with back-pressure and protocol checks
    int out_beats = 0;
    int ready_percent = 50;
    bit held_valid = 1'b0;
    logic [151:0] held_beat;
    logic [21:0] out_index;

    always @(posedge clk) begin
        if (rst_n && held_valid && (!tile_out_tvalid || {tile_out_tlast, tile_out_tuser, tile_out_tdata} !== held_beat)) begin
            $display("ERROR: tile_out changed while stalled");
            errors++;
        end
        held_valid = tile_out_tvalid && !tile_out_tready;
        held_beat = {tile_out_tlast, tile_out_tuser, tile_out_tdata};
        if (tile_out_tvalid && tile_out_tready) begin
            if (tile_out_tdata !== tile_data[out_beats] || tile_out_tuser[21:0] != out_index ||
                tile_out_tuser[22] != (out_beats == 0) || tile_out_tlast != (out_beats == 127)) begin
                $display("ERROR: tile_out beat %0d wrong: user %h last %b", out_beats, tile_out_tuser, tile_out_tlast);
                errors++;
            end
            out_beats++;
        end
    end

    always @(negedge clk) begin
        tile_out_tready = ($urandom_range(0, 99) < ready_percent);
        tile_req_tready = ($urandom_range(0, 1) != 0);
    end

    // request stream
    logic [21:0] requests_sent [$];
    int requests_seen = 0;

    always @(posedge clk) begin
        if (tile_req_tvalid && tile_req_tready) begin
            if (requests_seen >= requests_sent.size() || tile_req_tdata != {2'b00, requests_sent[requests_seen]}) begin
                $display("ERROR: tile request %0d is %h", requests_seen, tile_req_tdata);
                errors++;
            end
            requests_seen++;
        end
    end

    task automatic check(input string what, input bit condition);
        if (!condition) begin
            $display("ERROR: %s", what);
            errors++;
        end
    endtask

    initial begin
        tile_in_tvalid = 1'b0;
        tile_in_tlast = 1'b0;
        tile_in_tuser = '0;
        tile_in_tdata = '0;
        req_valid = 1'b0;
        req_tile = '0;
        wb_valid = 1'b0;
        wb_slot = '0;
        wb_tile = '0;
        slot_wait_in = '0;
        slot_tile = '0;
        for (int b = 0; b < 128; b++) tile_data[b] = {$urandom, $urandom, $urandom, $urandom};
        repeat (4) @(negedge clk);
        rst_n = 1'b1;
        @(negedge clk);

        // slot 2 waits for tile 0x12345, slot 5 for 0x00777
        slot_tile[22*2 +: 22] = 22'h012345;
        slot_tile[22*5 +: 22] = 22'h000777;
        slot_wait_in = 8'b0010_0100;

        // requests
        for (int i = 0; i < 6; i++) begin
            requests_sent.push_back(22'($urandom));
            req_tile = requests_sent[i];
            req_valid = 1'b1;
            while (!req_ready) @(negedge clk);
            @(negedge clk);
        end
        req_valid = 1'b0;

        // packet for a tile no slot waits for
        send_packet(22'h012346, 1'b1, 128);
        // packet that starts without the first flag
        send_packet(22'h012345, 1'b0, 128);
        // a short packet for a waiting tile
        send_packet(22'h012345, 1'b1, 40);
        repeat (10) @(negedge clk);
        check("discarded packets wrote or arrived", arrivals == 0 && writes == 40);

        // the real packet
        send_packet(22'h012345, 1'b1, 128);
        repeat (10) @(negedge clk);
        check("tile did not arrive in slot 2", arrivals == 1 && last_arrived == 3'd2);
        slot_wait_in = 8'b0010_0000;

        // stray beats after the packet are dropped
        send_packet(22'h012345, 1'b0, 5);
        repeat (10) @(negedge clk);
        check("stray beats written", writes == 40 + 128);

        // writeback of slot 2 under back-pressure
        out_index = 22'h012345;
        wb_slot = 3'd2;
        wb_tile = 22'h012345;
        wb_valid = 1'b1;
        while (!wb_ready) @(negedge clk);
        @(negedge clk);
        wb_valid = 1'b0;
        check("wb_ready while busy", !wb_ready);
        for (int t = 0; t < 4000 && done_pulses == 0; t++) @(negedge clk);
        check("writeback_done missing", done_pulses == 1 && writeback_slot == 3'd2 && out_beats == 128);
        repeat (20) @(negedge clk);
        check("writeback count", status[47:32] == 16'd1);
        check("writeback_end against writeback_done", end_mismatches == 0);
        check("extra beats", out_beats == 128 && done_pulses == 1);
        check("request stream", requests_seen == 6);
        $display("writes %0d, arrivals %0d, tile_out beats %0d", writes, arrivals, out_beats);

        if (errors == 0) $display("PASS map_dma_port");
        else $display("FAIL map_dma_port %0d errors", errors);
        $finish;
    end

endmodule
