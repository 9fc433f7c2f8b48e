module tile_cache #(
    parameter int LANES = 6
) (
    input  logic                clk,
    input  logic                rst_n,
    input  logic                scan_en,

    // lane ports
    input  logic [LANES-1:0]    creq_valid,
    input  logic [LANES-1:0]    creq_we,
    input  logic [11*LANES-1:0] creq_addr,
    input  logic [64*LANES-1:0] creq_wdata,
    output logic [LANES-1:0]    cgnt,
    output logic [LANES-1:0]    crsp_valid,
    output logic [64*LANES-1:0] crsp_data,

    // stream write port
    input  logic                sin_valid,
    output logic                sin_ready,
    input  logic [2:0]          sin_slot,
    input  logic [6:0]          sin_beat,
    input  logic [127:0]        sin_data,

    // stream read port
    input  logic                sout_valid,
    output logic                sout_ready,
    input  logic [2:0]          sout_slot,
    input  logic [6:0]          sout_beat,
    output logic                sout_rsp_valid,
    output logic [127:0]        sout_rsp_data
);

    // lane requests by macro
    logic [LANES-1:0] lane_wants [4];
    logic [1:0]       pair_lanes;

    always_comb begin
        for (int m = 0; m < 4; m++) begin
            for (int l = 0; l < LANES; l++) begin
                lane_wants[m][l] = creq_valid[l] && (creq_addr[11*l +: 2] == 2'(m));
            end
        end
        pair_lanes[0] = |lane_wants[0] || |lane_wants[1];
        pair_lanes[1] = |lane_wants[2] || |lane_wants[3];
    end

    // a stream beat takes both macros of its pair at once
    logic [1:0] lanes_first;
    logic [1:0] lanes_first_next;
    logic [1:0] read_first;
    logic [1:0] read_first_next;
    logic [1:0] pair_write;
    logic [1:0] pair_read;

    always_comb begin
        pair_write = '0;
        pair_read = '0;
        for (int p = 0; p < 2; p++) begin
            logic write_wants;
            logic read_wants;
            write_wants = sin_valid && (sin_beat[0] == 1'(p));
            read_wants = sout_valid && (sout_beat[0] == 1'(p));
            if (!(lanes_first[p] && pair_lanes[p])) begin
                if (write_wants && (!read_wants || !read_first[p])) begin
                    pair_write[p] = 1'b1;
                end else if (read_wants) begin
                    pair_read[p] = 1'b1;
                end
            end
        end
    end

    assign sin_ready = |pair_write;
    assign sout_ready = |pair_read;

    // per-macro round-robin over lanes on the macros that no stream holds
    logic [3:0][2:0]  lane_pointer;
    logic [2:0]       lane_pointer_next [4];
    logic [LANES-1:0] lane_grant        [4];
    logic [2:0]       lane_winner       [4];
    logic [3:0]       lane_granted;

    always_comb begin
        for (int m = 0; m < 4; m++) begin
            logic found;
            int   lane;
            lane_grant[m] = '0;
            lane_winner[m] = '0;
            found = 1'b0;
            lane = 0;
            if (!pair_write[m / 2] && !pair_read[m / 2]) begin
                for (int step = 0; step < LANES; step++) begin
                    lane = (int'(lane_pointer[m]) + step) % LANES;
                    if (!found && lane_wants[m][lane]) begin
                        lane_grant[m][lane] = 1'b1;
                        lane_winner[m] = 3'(lane);
                        found = 1'b1;
                    end
                end
            end
            lane_granted[m] = found;
        end
    end

    always_comb begin
        cgnt = '0;
        for (int m = 0; m < 4; m++) begin
            cgnt = cgnt | lane_grant[m];
        end
    end

    // registered next-state coding, as in "Practical VHDL Optimization for
    // Timing-Critical FPGA Applications", section 3
    always_comb begin
        for (int m = 0; m < 4; m++) begin
            lane_pointer_next[m] = lane_pointer[m];
            if (lane_granted[m]) begin
                lane_pointer_next[m] = (int'(lane_winner[m]) == LANES - 1) ? 3'd0 : lane_winner[m] + 3'd1;
            end
        end
        for (int p = 0; p < 2; p++) begin
            lanes_first_next[p] = (pair_write[p] || pair_read[p]) && pair_lanes[p];
            read_first_next[p] = read_first[p];
            if (pair_write[p] && sout_valid && sout_beat[0] == 1'(p)) begin
                read_first_next[p] = 1'b1;
            end else if (pair_read[p]) begin
                read_first_next[p] = 1'b0;
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int m = 0; m < 4; m++) begin
                lane_pointer[m] <= '0;
            end
            lanes_first <= '0;
            read_first <= '0;
        end else begin
            for (int m = 0; m < 4; m++) begin
                lane_pointer[m] <= lane_pointer_next[m];
            end
            lanes_first <= lanes_first_next;
            read_first <= read_first_next;
        end
    end

    // macro ports
    logic        macro_en    [4];
    logic        macro_we    [4];
    logic [8:0]  macro_addr  [4];
    logic [63:0] macro_wdata [4];
    logic [63:0] macro_rdata [4];

    always_comb begin
        for (int m = 0; m < 4; m++) begin
            macro_en[m] = 1'b0;
            macro_we[m] = 1'b0;
            macro_addr[m] = '0;
            macro_wdata[m] = '0;
            if (pair_write[m / 2]) begin
                macro_en[m] = 1'b1;
                macro_we[m] = 1'b1;
                macro_addr[m] = {sin_slot, sin_beat[6:1]};
                macro_wdata[m] = sin_data[64*(m % 2) +: 64];
            end else if (pair_read[m / 2]) begin
                macro_en[m] = 1'b1;
                macro_addr[m] = {sout_slot, sout_beat[6:1]};
            end else begin
                for (int l = 0; l < LANES; l++) begin
                    if (lane_grant[m][l]) begin
                        macro_en[m] = 1'b1;
                        macro_we[m] = creq_we[l];
                        macro_addr[m] = {creq_addr[11*l + 8 +: 3], creq_addr[11*l + 2 +: 6]};
                        macro_wdata[m] = creq_wdata[64*l +: 64];
                    end
                end
            end
        end
    end

    for (genvar m = 0; m < 4; m++) begin : g_macro
        sram_512x64 macro (
            .clk  (clk),
            .en   (macro_en[m]),
            .we   (macro_we[m]),
            .addr (macro_addr[m]),
            .wdata(macro_wdata[m]),
            .wmask({64{1'b1}}),
            .rdata(macro_rdata[m])
        );
    end

    // read returns: grant in cycle 0, macro data in cycle 2, response in cycle 3
    logic [1:0][LANES-1:0]      lane_read;
    logic [1:0][LANES-1:0][1:0] lane_macro;
    logic [1:0]       stream_read;
    logic [1:0]       stream_pair;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            lane_read[0] <= '0;
            lane_read[1] <= '0;
            stream_read <= '0;
            crsp_valid <= '0;
            sout_rsp_valid <= 1'b0;
        end else begin
            lane_read[0] <= cgnt & ~creq_we;
            lane_read[1] <= lane_read[0];
            stream_read <= {stream_read[0], |pair_read};
            crsp_valid <= lane_read[1];
            sout_rsp_valid <= stream_read[1];
        end
    end

    always_ff @(posedge clk) begin
        for (int l = 0; l < LANES; l++) begin
            lane_macro[0][l] <= creq_addr[11*l +: 2];
            lane_macro[1][l] <= lane_macro[0][l];
        end
        stream_pair[0] <= pair_read[1];
        stream_pair[1] <= stream_pair[0];
    end

    // response registers load only in their return cycle
    for (genvar l = 0; l < LANES; l++) begin : g_response
        logic response_clk;

        clock_gate u_response_gate (
            .clk         (clk),
            .enable      (lane_read[1][l]),
            .test_enable (scan_en),
            .reset_n     (rst_n),
            .gated_clk   (response_clk)
        );

        always_ff @(posedge response_clk) begin
            crsp_data[64*l +: 64] <= macro_rdata[lane_macro[1][l]];
        end
    end

    logic stream_clk;

    clock_gate u_stream_gate (
        .clk         (clk),
        .enable      (stream_read[1]),
        .test_enable (scan_en),
        .reset_n     (rst_n),
        .gated_clk   (stream_clk)
    );

    always_ff @(posedge stream_clk) begin
        sout_rsp_data <= stream_pair[1] ? {macro_rdata[3], macro_rdata[2]}
                                        : {macro_rdata[1], macro_rdata[0]};
    end

endmodule
