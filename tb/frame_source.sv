`timescale 1ns / 1ps

module frame_source (
  input  logic        clk,
  output logic [63:0] frame_tdata,
  output logic        frame_tvalid,
  output logic        frame_tlast,
  output logic        frame_tuser,
  input  logic        frame_tready
);
  // descriptor: seed, beam shift, range shift, beats sent, tlast beat, no-tuser flag, dimming shift
  logic [127:0] frames [0:31];

  int  gap_percent = 0;
  bit  abandon = 0;
  bit  busy = 0;
  longint cycle = 0;
  int  first_beats = 0;
  int  starts = 0;
  longint start_cycle [0:63];

  initial begin
    frame_tdata = '0;
    frame_tvalid = 1'b0;
    frame_tlast = 1'b0;
    frame_tuser = 1'b0;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (frame_tvalid && frame_tready && frame_tuser)
      first_beats <= first_beats + 1;
  end

  function automatic logic [7:0] texture(input logic [15:0] seed, input int x, input int y);
    logic [31:0] h;
    h = 32'(seed) * 32'h9E3779B1 + 32'(x) * 32'h85EBCA77 + 32'(y) * 32'hC2B2AE3D;
    h = h ^ (h >> 15);
    h = h * 32'h2C1B3C6D;
    h = h ^ (h >> 12);
    return h[15:8];
  endfunction

  function automatic logic [63:0] beat_data(input logic [127:0] frame, input int beat);
    logic [63:0] data;
    int range_bin;
    int beam;
    range_bin = (beat & 4095) >> 4;
    for (int i = 0; i < 8; i++) begin
      beam = 8 * (beat & 15) + i;
      data[8*i +: 8] = texture(frame[15:0], beam - int'($signed(frame[31:16])),
                               range_bin - int'($signed(frame[47:32]))) >> frame[87:84];
    end
    return data;
  endfunction

  task automatic load(input string path);
    for (int i = 0; i < 32; i++)
      frames[i] = '0;
    $readmemh(path, frames);
  endtask

  // the frame queue is run from a clocked block, which samples tready where the
  // checkers do, and inputs change 1 ns after the edge to stay clear of gated clocks
  int queue_index = 0;
  int queue_left = 0;
  int beat = 0;
  bit presenting = 0;
  logic [127:0] current;

  always @(posedge clk) begin
    // a first beat can wait in the core's input buffer, so a frame's start is
    // taken from its second beat
    if (presenting && frame_tvalid && frame_tready) begin
      if (beat == 1 && !current[80] && starts < 64) begin
        start_cycle[starts] = cycle;
        starts++;
      end
      presenting = 0;
      beat++;
      if (beat >= int'(current[63:48])) begin
        beat = 0;
        queue_index++;
        queue_left--;
      end
    end
    if (abandon) begin
      queue_left = 0;
      presenting = 0;
      beat = 0;
    end

    if (queue_left > 0 && !presenting) begin
      current = frames[queue_index];
      if (gap_percent > 0 && $urandom_range(99) < gap_percent) begin
        frame_tvalid <= #1 1'b0;
      end else begin
        frame_tdata <= #1 beat_data(current, beat);
        frame_tuser <= #1 beat == 0 && !current[80];
        frame_tlast <= #1 beat == int'(current[79:64]);
        frame_tvalid <= #1 1'b1;
        presenting = 1;
      end
    end else if (queue_left == 0) begin
      frame_tvalid <= #1 1'b0;
      frame_tuser <= #1 1'b0;
      frame_tlast <= #1 1'b0;
    end
    busy = queue_left > 0;
  end

  task automatic send(input int first, input int count);
    abandon = 0;
    beat = 0;
    queue_index = first;
    queue_left = count;
    busy = 1;
    while (busy)
      @(posedge clk);
  endtask

  task automatic stop();
    abandon = 1;
    @(posedge clk);
    while (busy)
      @(posedge clk);
    abandon = 0;
  endtask
endmodule
