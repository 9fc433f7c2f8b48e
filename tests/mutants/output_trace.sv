// every output of the block, folded into one hash at each rising edge of either clock
module output_trace (
  input logic         clk,
  input logic         ring_clk,
  input logic         frame_tready,
  input logic         tile_in_tready,
  input logic [127:0] tile_out_tdata,
  input logic         tile_out_tvalid,
  input logic         tile_out_tlast,
  input logic [22:0]  tile_out_tuser,
  input logic [23:0]  tile_req_tdata,
  input logic         tile_req_tvalid,
  input logic [63:0]  pose_tdata,
  input logic         pose_tvalid,
  input logic         ring_dout,
  input logic [16:0]  scan_out
);

  logic [319:0] outputs;
  logic [63:0]  hash = 64'hcbf29ce484222325;
  longint       edges = 0;
  int           unknown = 0;

  assign outputs = {57'd0, frame_tready, tile_in_tready, tile_out_tdata, tile_out_tvalid, tile_out_tlast,
                    tile_out_tuser, tile_req_tdata, tile_req_tvalid, pose_tdata, pose_tvalid, ring_dout, scan_out};

  task automatic fold();
    if ($isunknown(outputs)) unknown++;
    for (int word = 0; word < 5; word++) begin
      hash = (hash ^ outputs[64 * word +: 64]) * 64'h100000001b3;
    end
    edges++;
  endtask

  always @(posedge clk) fold();
  always @(posedge ring_clk) fold();

  final $display("output trace: %0d edges, %0d with unknown bits, hash %h", edges, unknown, hash);

endmodule

bind pollino_mos output_trace u_output_trace (.*);
