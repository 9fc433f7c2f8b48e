module pose_port (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        pose_valid,
    input  logic [63:0] pose_data,
    output logic        pose_full,
    output logic [63:0] pose_tdata,
    output logic        pose_tvalid,
    input  logic        pose_tready
);

    logic ready;

    map_skid_buffer #(.WIDTH(64)) buffer (
        .clk      (clk),
        .rst_n    (rst_n),
        .ready_rst_n (rst_n),
        .in_valid (pose_valid),
        .in_ready (ready),
        .in_data  (pose_data),
        .out_valid(pose_tvalid),
        .out_ready(pose_tready),
        .out_data (pose_tdata)
    );

    assign pose_full = !ready;

    // the engine holds its next pose while pose_full is asserted
    pose_not_lost: assert property (@(posedge clk) disable iff (!rst_n) !(pose_valid && !ready))
        else $error("pose lost: buffer full");

endmodule
