`timescale 1ns / 1ps

module four_state;
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b1;
  logic ring_rst_n = 1'b1;
  logic ring_din = 1'b0;
  logic ring_shift = 1'b0;
  logic ring_update = 1'b0;

  wire          frame_tready;
  wire          tile_in_tready;
  wire [127:0]  tile_out_tdata;
  wire          tile_out_tvalid;
  wire          tile_out_tlast;
  wire [22:0]   tile_out_tuser;
  wire [23:0]   tile_req_tdata;
  wire          tile_req_tvalid;
  wire [63:0]   pose_tdata;
  wire          pose_tvalid;
  wire          ring_dout;
  wire [16:0]   scan_out;

  pollino_mos dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_n),
    .frame_tdata     (64'd0),
    .frame_tvalid    (1'b0),
    .frame_tlast     (1'b0),
    .frame_tuser     (1'b0),
    .frame_tready    (frame_tready),
    .tile_in_tdata   (128'd0),
    .tile_in_tvalid  (1'b0),
    .tile_in_tlast   (1'b0),
    .tile_in_tuser   (23'd0),
    .tile_in_tready  (tile_in_tready),
    .tile_out_tdata  (tile_out_tdata),
    .tile_out_tvalid (tile_out_tvalid),
    .tile_out_tlast  (tile_out_tlast),
    .tile_out_tuser  (tile_out_tuser),
    .tile_out_tready (1'b1),
    .tile_req_tdata  (tile_req_tdata),
    .tile_req_tvalid (tile_req_tvalid),
    .tile_req_tready (1'b1),
    .pose_tdata      (pose_tdata),
    .pose_tvalid     (pose_tvalid),
    .pose_tready     (1'b1),
    .ring_din        (ring_din),
    .ring_dout       (ring_dout),
    .ring_shift      (ring_shift),
    .ring_update     (ring_update),
    .ring_capture    (1'b0),
    .scan_en         (1'b0),
    .scan_mode       (1'b0),
    .scan_in         (17'd0),
    .scan_out        (scan_out)
  );

  always #4 clk = ~clk;

  initial begin
    #3;
    forever #25 ring_clk = ~ring_clk;
  end

  string phase = "reset";
  bit    sampling = 1'b0;
  int    samples [string];
  int    unknown [string];
  string last [string];
  string first_phase [string];

  task automatic sample(input string name, input logic [127:0] value, input int width, input logic valid);
    logic [127:0] mask;
    mask = (128'd1 << width) - 1'b1;
    if (!samples.exists(name)) begin
      samples[name] = 0;
      unknown[name] = 0;
      first_phase[name] = "-";
    end
    samples[name]++;
    last[name] = $sformatf("%0h", value & mask);
    if (valid === 1'b1 && $isunknown(value & mask)) begin
      unknown[name]++;
      if (first_phase[name] == "-")
        first_phase[name] = phase;
    end
  endtask

  // data buses are judged only while their valid is high, control outputs always
  always @(negedge clk)
    if (sampling) begin
      sample("frame_tready", frame_tready, 1, 1'b1);
      sample("tile_in_tready", tile_in_tready, 1, 1'b1);
      sample("tile_out_tvalid", tile_out_tvalid, 1, 1'b1);
      sample("tile_out_tlast", tile_out_tlast, 1, 1'b1);
      sample("tile_out_tuser", tile_out_tuser, 23, 1'b1);
      sample("tile_req_tvalid", tile_req_tvalid, 1, 1'b1);
      sample("pose_tvalid", pose_tvalid, 1, 1'b1);
      sample("scan_out", scan_out, 17, 1'b1);
      sample("tile_out_tdata", tile_out_tdata, 128, tile_out_tvalid);
      sample("tile_req_tdata", tile_req_tdata, 24, tile_req_tvalid);
      sample("pose_tdata", pose_tdata, 64, pose_tvalid);
    end

  always @(negedge ring_clk)
    if (sampling)
      sample("ring_dout", ring_dout, 1, 1'b1);

  task automatic send_settings(input logic [175:0] value);
    for (int i = 0; i < 176; i++) begin
      @(posedge ring_clk);
      ring_din <= #1 value[i];
      ring_shift <= #1 1'b1;
    end
    @(posedge ring_clk);
    ring_shift <= #1 1'b0;
    ring_update <= #1 1'b1;
    @(posedge ring_clk);
    ring_update <= #1 1'b0;
  endtask

  initial begin
    logic [175:0] settings;

    // both resets fall after time zero, so that every reset flop sees an edge, and are held four ring cycles
    #1;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #200;
    @(negedge clk);
    rst_n = 1'b1;
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    sampling = 1'b1;

    phase = "idle";
    repeat (200)
      @(posedge clk);

    // a set with only the valid bit, which is enough to open the frame input
    phase = "settings";
    settings = '0;
    settings[175] = 1'b1;
    send_settings(settings);

    phase = "ready";
    fork
      wait (frame_tready === 1'b1);
      repeat (2000) @(posedge clk);
    join_any
    disable fork;
    $display("FOURSTATE frame_tready %b after the set", frame_tready);
    repeat (200)
      @(posedge clk);

    foreach (samples[name])
      $display("FOURSTATE output %s samples %0d unknown %0d first %s last %s",
               name, samples[name], unknown[name], first_phase[name], last[name]);
    $display("FOURSTATE end");
    $finish;
  end

endmodule
