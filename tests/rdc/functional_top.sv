// The block in functional operation, for the reset-domain crossing check: scan_mode and scan_en are held
// at 0, as every mode but the scan modes holds them, so that the reset synchronizers' bypass folds away
module rdc_top (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          ring_clk,
  input  logic          ring_rst_n,
  input  logic [63:0]   frame_tdata,
  input  logic          frame_tvalid,
  input  logic          frame_tlast,
  input  logic          frame_tuser,
  output logic          frame_tready,
  input  logic [127:0]  tile_in_tdata,
  input  logic          tile_in_tvalid,
  input  logic          tile_in_tlast,
  input  logic [22:0]   tile_in_tuser,
  output logic          tile_in_tready,
  output logic [127:0]  tile_out_tdata,
  output logic          tile_out_tvalid,
  output logic          tile_out_tlast,
  output logic [22:0]   tile_out_tuser,
  input  logic          tile_out_tready,
  output logic [23:0]   tile_req_tdata,
  output logic          tile_req_tvalid,
  input  logic          tile_req_tready,
  output logic [63:0]   pose_tdata,
  output logic          pose_tvalid,
  input  logic          pose_tready,
  input  logic          ring_din,
  output logic          ring_dout,
  input  logic          ring_shift,
  input  logic          ring_update,
  input  logic          ring_capture
);

  pollino_mos dut (
    .scan_en   (1'b0),
    .scan_mode (1'b0),
    .scan_in   (17'd0),
    .scan_out  (),
    .*
  );

endmodule
