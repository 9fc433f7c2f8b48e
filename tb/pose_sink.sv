`timescale 1ns / 1ps

module pose_sink (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [63:0] pose_tdata,
  input  logic        pose_tvalid,
  output logic        pose_tready
);
  // expected poses: kind 0 is a pose, 1 starts the part after a core reset, f ends the list
  logic [67:0] expected [0:63];
  int next = 0;
  int received = 0;
  int errors = 0;
  int ready_percent = 100;

  initial
    pose_tready = 1'b1;

  task automatic load(input string path);
    for (int i = 0; i < 64; i++)
      expected[i] = {4'hf, 64'h0};
    $readmemh(path, expected);
    next = expected[0][67:64] == 4'h1 ? 1 : 0;
  endtask

  task automatic next_segment();
    while (next < 64 && expected[next][67:64] == 4'h0)
      next++;
    if (next < 64 && expected[next][67:64] == 4'h1)
      next++;
  endtask

  function automatic bit complete();
    return next >= 64 || expected[next][67:64] != 4'h0;
  endfunction

  function automatic bit finished();
    return next < 64 && expected[next][67:64] == 4'hf;
  endfunction

  always @(posedge clk) begin
    // nothing is judged while the core is held in reset
    if (pose_tvalid && pose_tready && rst_n) begin
      received++;
      if (next >= 64 || expected[next][67:64] != 4'h0) begin
        $display("ERROR pose: unexpected pose %h", pose_tdata);
        errors++;
      end else begin
        if (pose_tdata !== expected[next][63:0]) begin
          $display("ERROR pose: got y %h x %h heading %h, expected y %h x %h heading %h",
                   pose_tdata[63:40], pose_tdata[39:16], pose_tdata[15:0],
                   expected[next][63:40], expected[next][39:16], expected[next][15:0]);
          errors++;
        end
        next++;
      end
    end
    pose_tready <= #1 ready_percent >= 100 || $urandom_range(99) < ready_percent;
  end
endmodule
