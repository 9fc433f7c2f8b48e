module map_dma_port (
    input  logic           clk,
    input  logic           rst_n,
    input  logic           port_rst_n,

    // map streams
    input  logic [127:0]   tile_in_tdata,
    input  logic           tile_in_tvalid,
    input  logic           tile_in_tlast,
    input  logic [22:0]    tile_in_tuser,
    output logic           tile_in_tready,
    output logic [127:0]   tile_out_tdata,
    output logic           tile_out_tvalid,
    output logic           tile_out_tlast,
    output logic [22:0]    tile_out_tuser,
    input  logic           tile_out_tready,
    output logic [23:0]    tile_req_tdata,
    output logic           tile_req_tvalid,
    input  logic           tile_req_tready,

    // tile sequencer
    input  logic           req_valid,
    output logic           req_ready,
    input  logic [21:0]    req_tile,
    input  logic [8*22-1:0] slot_tile,
    input  logic [7:0]     slot_wait_in,
    output logic           tile_arrived,
    output logic [2:0]     arrived_slot,
    input  logic           wb_valid,
    output logic           wb_ready,
    input  logic [2:0]     wb_slot,
    input  logic [21:0]    wb_tile,
    output logic           writeback_done,
    output logic [2:0]     writeback_slot,
    output logic           writeback_end,

    // tile cache
    output logic           sin_valid,
    input  logic           sin_ready,
    output logic [2:0]     sin_slot,
    output logic [6:0]     sin_beat,
    output logic [127:0]   sin_data,
    output logic           sout_valid,
    input  logic           sout_ready,
    output logic [2:0]     sout_slot,
    output logic [6:0]     sout_beat,
    input  logic           sout_rsp_valid,
    input  logic [127:0]   sout_rsp_data
);

    // tile requests
    // a single register takes at most every other request, which is enough because the sequencer
    // offers one at most every fifth cycle, and req_ready then depends on no input
    logic [21:0] request_tile;

    assign req_ready = !tile_req_tvalid;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tile_req_tvalid <= 1'b0;
        end else if (tile_req_tvalid) begin
            tile_req_tvalid <= !tile_req_tready;
        end else begin
            tile_req_tvalid <= req_valid;
        end
    end

    always_ff @(posedge clk) begin
        if (!tile_req_tvalid) begin
            request_tile <= req_tile;
        end
    end

    assign tile_req_tdata = {2'b00, request_tile};

    // tile input
    logic         beat_valid;
    logic         beat_ready;
    logic [127:0] beat_data;
    logic         beat_last;
    logic [22:0]  beat_user;

    map_skid_buffer #(.WIDTH(152)) input_buffer (
        .clk      (clk),
        .rst_n    (rst_n),
        .ready_rst_n (port_rst_n),
        .in_valid (tile_in_tvalid),
        .in_ready (tile_in_tready),
        .in_data  ({tile_in_tlast, tile_in_tuser, tile_in_tdata}),
        .out_valid(beat_valid),
        .out_ready(beat_ready),
        .out_data ({beat_last, beat_user, beat_data})
    );

    logic       beat_first;
    logic [7:0] slot_match;
    logic [2:0] match_slot;
    logic       in_packet;
    logic [2:0] packet_slot;
    logic [6:0] packet_beat;
    logic       write_beat;
    logic       beat_done;

    assign beat_first = beat_user[22];

    always_comb begin
        match_slot = '0;
        for (int s = 0; s < 8; s++) begin
            slot_match[s] = slot_wait_in[s] && (slot_tile[22*s +: 22] == beat_user[21:0]);
            if (slot_match[s]) begin
                match_slot = 3'(s);
            end
        end
    end

    // a first beat always opens a new packet, and packets that no slot waits for are dropped
    assign write_beat = beat_first ? |slot_match : in_packet;
    assign sin_valid = beat_valid && write_beat;
    assign sin_slot = beat_first ? match_slot : packet_slot;
    assign sin_beat = beat_first ? 7'd0 : packet_beat;
    assign sin_data = beat_data;
    assign beat_ready = write_beat ? sin_ready : 1'b1;
    assign beat_done = beat_valid && beat_ready;
    assign tile_arrived = sin_valid && sin_ready && (sin_beat == 7'd127);
    assign arrived_slot = sin_slot;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            in_packet <= 1'b0;
            packet_beat <= '0;
        end else if (beat_done) begin
            if (write_beat) begin
                in_packet <= !beat_last && (sin_beat != 7'd127);
                packet_beat <= sin_beat + 7'd1;
            end else begin
                in_packet <= 1'b0;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (beat_done && beat_first) begin
            packet_slot <= match_slot;
        end
    end

    // tile output
    localparam int OUT_DEPTH = 4;

    logic         out_active;
    logic [2:0]   out_slot;
    logic [21:0]  out_tile;
    logic [7:0]   read_beat;
    logic [2:0]   in_flight;
    logic [2:0]   queued;
    logic         read_issue;
    logic         out_pop;
    logic [127:0] queue_entry [OUT_DEPTH];
    logic [1:0]   queue_flags [OUT_DEPTH];
    logic         response_first;
    logic         response_last;
    logic [6:0]   response_beat;

    assign wb_ready = !out_active;
    assign sout_valid = out_active && !read_beat[7] && (32'(in_flight) + 32'(queued) < OUT_DEPTH);
    assign sout_slot = out_slot;
    assign sout_beat = read_beat[6:0];
    assign read_issue = sout_valid && sout_ready;
    assign out_pop = tile_out_tvalid && tile_out_tready;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            out_active <= 1'b0;
            read_beat <= '0;
            in_flight <= '0;
            response_beat <= '0;
            writeback_done <= 1'b0;
            out_tile <= '0;
        end else begin
            writeback_done <= 1'b0;
            if (wb_valid && wb_ready) begin
                out_active <= 1'b1;
                out_tile <= wb_tile;
                read_beat <= '0;
                response_beat <= '0;
            end else begin
                if (read_issue) begin
                    read_beat <= read_beat + 8'd1;
                end
                if (sout_rsp_valid) begin
                    response_beat <= response_beat + 7'd1;
                end
                if (out_pop && tile_out_tlast) begin
                    out_active <= 1'b0;
                    writeback_done <= 1'b1;
                end
            end
            in_flight <= in_flight + 3'(read_issue) - 3'(sout_rsp_valid);
        end
    end

    always_ff @(posedge clk) begin
        if (wb_valid && wb_ready) begin
            out_slot <= wb_slot;
        end
        if (out_pop && tile_out_tlast) begin
            writeback_slot <= out_slot;
        end
    end

    // the status word's writeback event, counted on clk in status_counters, at the edge where
    // writeback_done is set
    assign writeback_end = out_pop && tile_out_tlast && !(wb_valid && wb_ready);

    assign response_first = (response_beat == 7'd0);
    assign response_last = (response_beat == 7'd127);

    // output queue with entry 0 on the port
    // the packet flags and tile index drive tlast and tuser, so they are reset and never unknown
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            queued <= '0;
            for (int i = 0; i < OUT_DEPTH; i++) begin
                queue_flags[i] <= '0;
            end
        end else begin
            queued <= queued + 3'(sout_rsp_valid) - 3'(out_pop);
            for (int i = 0; i < OUT_DEPTH; i++) begin
                if (sout_rsp_valid && 32'(queued) - 32'(out_pop) == i) begin
                    queue_flags[i] <= {response_last, response_first};
                end else if (out_pop && i < OUT_DEPTH - 1) begin
                    queue_flags[i] <= queue_flags[i + 1];
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        for (int i = 0; i < OUT_DEPTH; i++) begin
            if (sout_rsp_valid && 32'(queued) - 32'(out_pop) == i) begin
                queue_entry[i] <= sout_rsp_data;
            end else if (out_pop && i < OUT_DEPTH - 1) begin
                queue_entry[i] <= queue_entry[i + 1];
            end
        end
    end

    assign tile_out_tvalid = (queued != 3'd0);
    assign tile_out_tdata = queue_entry[0];
    assign tile_out_tuser = {queue_flags[0][0], out_tile};
    assign tile_out_tlast = queue_flags[0][1];

endmodule
