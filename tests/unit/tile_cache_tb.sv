`timescale 1ns / 1ps

module tile_cache_tb;

    localparam int LANES = 6;
    localparam int WAIT_LIMIT = 24;

    logic clk = 1'b0;
    logic rst_n = 1'b0;

    always #4 clk = ~clk;

    logic [LANES-1:0]    creq_valid;
    logic [LANES-1:0]    creq_we;
    logic [11*LANES-1:0] creq_addr;
    logic [64*LANES-1:0] creq_wdata;
    logic [LANES-1:0]    cgnt;
    logic [LANES-1:0]    crsp_valid;
    logic [64*LANES-1:0] crsp_data;
    logic                sin_valid;
    logic                sin_ready;
    logic [2:0]          sin_slot;
    logic [6:0]          sin_beat;
    logic [127:0]        sin_data;
    logic                sout_valid;
    logic                sout_ready;
    logic [2:0]          sout_slot;
    logic [6:0]          sout_beat;
    logic                sout_rsp_valid;
    logic [127:0]        sout_rsp_data;
    logic                scan_en = 1'b0;

    tile_cache #(.LANES(LANES)) dut (.*);

    logic [63:0] memory [2048];
    bit          known  [2048];

    int errors = 0;
    int cycle = 0;
    int load = 3;
    int stream_load = 3;
    bit running = 1'b0;

    // expected responses by cycle
    bit          expect_valid [8][LANES];
    logic [63:0] expect_data  [8][LANES];
    bit          expect_known [8][LANES];
    bit          stream_expect [8];
    logic [127:0] stream_data  [8];
    bit          stream_known [8];
    int          lane_wait [LANES];
    int          write_wait;
    int          read_wait;
    int          worst_lane_wait = 0;
    int          worst_stream_wait = 0;
    int          lane_grants = 0;
    int          stream_beats = 0;

    function automatic logic [10:0] beat_word(input logic [2:0] slot, input logic [6:0] beat, input int half);
        return {slot, beat, 1'b0} + 11'(half);
    endfunction

    always @(posedge clk) begin
        int now;
        int later;
        cycle <= cycle + 1;
        now = cycle % 8;
        later = (cycle + 3) % 8;

        // responses due now
        for (int l = 0; l < LANES; l++) begin
            if (crsp_valid[l] != expect_valid[now][l]) begin
                $display("ERROR cycle %0d: lane %0d response valid %b, expected %b", cycle, l, crsp_valid[l], expect_valid[now][l]);
                errors++;
            end else if (crsp_valid[l] && expect_known[now][l] && crsp_data[64*l +: 64] !== expect_data[now][l]) begin
                $display("ERROR cycle %0d: lane %0d read %h, expected %h", cycle, l, crsp_data[64*l +: 64], expect_data[now][l]);
                errors++;
            end
            expect_valid[now][l] = 1'b0;
        end
        if (sout_rsp_valid != stream_expect[now]) begin
            $display("ERROR cycle %0d: stream response valid %b", cycle, sout_rsp_valid);
            errors++;
        end else if (sout_rsp_valid && stream_known[now] && sout_rsp_data !== stream_data[now]) begin
            $display("ERROR cycle %0d: stream read %h, expected %h", cycle, sout_rsp_data, stream_data[now]);
            errors++;
        end
        stream_expect[now] = 1'b0;

        // grants in this cycle
        if (sin_valid && sin_ready) begin
            for (int h = 0; h < 2; h++) begin
                memory[beat_word(sin_slot, sin_beat, h)] = sin_data[64*h +: 64];
                known[beat_word(sin_slot, sin_beat, h)] = 1'b1;
            end
            stream_beats++;
        end
        if (sout_valid && sout_ready) begin
            stream_expect[later] = 1'b1;
            stream_known[later] = known[beat_word(sout_slot, sout_beat, 0)] && known[beat_word(sout_slot, sout_beat, 1)];
            stream_data[later] = {memory[beat_word(sout_slot, sout_beat, 1)], memory[beat_word(sout_slot, sout_beat, 0)]};
            stream_beats++;
        end
        for (int l = 0; l < LANES; l++) begin
            if (cgnt[l] && !creq_valid[l]) begin
                $display("ERROR cycle %0d: grant without request on lane %0d", cycle, l);
                errors++;
            end
            if (cgnt[l] && creq_valid[l]) begin
                lane_grants++;
                if (creq_we[l]) begin
                    memory[creq_addr[11*l +: 11]] = creq_wdata[64*l +: 64];
                    known[creq_addr[11*l +: 11]] = 1'b1;
                end else begin
                    expect_valid[later][l] = 1'b1;
                    expect_known[later][l] = known[creq_addr[11*l +: 11]];
                    expect_data[later][l] = memory[creq_addr[11*l +: 11]];
                end
            end
        end
    end

    // two grants to one macro in a cycle would corrupt it
    always @(posedge clk) begin
        int users [4];
        for (int m = 0; m < 4; m++) users[m] = 0;
        for (int l = 0; l < LANES; l++) if (cgnt[l]) users[creq_addr[11*l +: 2]]++;
        if (sin_valid && sin_ready) begin
            users[2 * sin_beat[0]]++;
            users[2 * sin_beat[0] + 1]++;
        end
        if (sout_valid && sout_ready) begin
            users[2 * sout_beat[0]]++;
            users[2 * sout_beat[0] + 1]++;
        end
        for (int m = 0; m < 4; m++) begin
            if (users[m] > 1) begin
                $display("ERROR cycle %0d: macro %0d granted %0d times", cycle, m, users[m]);
                errors++;
            end
        end
    end

    // requesters: a request is held until granted
    always @(posedge clk) begin
        if (!running) begin
            creq_valid <= '0;
            sin_valid <= 1'b0;
            sout_valid <= 1'b0;
        end else begin
            for (int l = 0; l < LANES; l++) begin
                if (creq_valid[l] && !cgnt[l]) begin
                    lane_wait[l]++;
                    if (lane_wait[l] > worst_lane_wait) worst_lane_wait = lane_wait[l];
                end else begin
                    lane_wait[l] = 0;
                    creq_valid[l] <= ($urandom_range(0, 3) < load);
                    creq_we[l] <= $urandom_range(0, 1);
                    creq_addr[11*l +: 11] <= 11'($urandom_range(0, 2047));
                    creq_wdata[64*l +: 64] <= {$urandom, $urandom};
                end
            end
            if (sin_valid && !sin_ready) begin
                write_wait++;
                if (write_wait > worst_stream_wait) worst_stream_wait = write_wait;
            end else begin
                write_wait = 0;
                sin_valid <= ($urandom_range(0, 3) < stream_load);
                sin_slot <= 3'($urandom_range(0, 7));
                sin_beat <= 7'($urandom_range(0, 127));
                sin_data <= {$urandom, $urandom, $urandom, $urandom};
            end
            if (sout_valid && !sout_ready) begin
                read_wait++;
                if (read_wait > worst_stream_wait) worst_stream_wait = read_wait;
            end else begin
                read_wait = 0;
                sout_valid <= ($urandom_range(0, 3) < stream_load);
                sout_slot <= 3'($urandom_range(0, 7));
                sout_beat <= 7'($urandom_range(0, 127));
            end
        end
    end

    initial begin
        for (int i = 0; i < 2048; i++) known[i] = 1'b0;
        for (int c = 0; c < 8; c++) begin
            stream_expect[c] = 1'b0;
            for (int l = 0; l < LANES; l++) expect_valid[c][l] = 1'b0;
        end
        for (int l = 0; l < LANES; l++) lane_wait[l] = 0;
        write_wait = 0;
        read_wait = 0;
        repeat (4) @(negedge clk);
        rst_n = 1'b1;
        running = 1'b1;

        // every requester asks on every cycle
        load = 4;
        stream_load = 4;
        repeat (20000) @(negedge clk);

        // mixed load
        load = 2;
        stream_load = 2;
        repeat (20000) @(negedge clk);

        running = 1'b0;
        repeat (10) @(negedge clk);
        $display("lane grants %0d, stream beats %0d, longest lane wait %0d, longest stream wait %0d",
                 lane_grants, stream_beats, worst_lane_wait, worst_stream_wait);
        if (worst_lane_wait > WAIT_LIMIT || worst_stream_wait > WAIT_LIMIT) begin
            $display("ERROR: a requester waited more than %0d cycles", WAIT_LIMIT);
            errors++;
        end
        if (errors == 0) $display("PASS tile_cache");
        else $display("FAIL tile_cache %0d errors", errors);
        $finish;
    end

endmodule
