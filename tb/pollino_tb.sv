`timescale 1ns / 1ps

module pollino_tb;
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  // the resets start high and fall at time zero, so their flip-flops see an edge from any start state
  logic rst_n = 1'b1;
  logic ring_rst_n = 1'b1;

  logic [63:0]  frame_tdata;
  logic         frame_tvalid;
  logic         frame_tlast;
  logic         frame_tuser;
  logic         frame_tready;
  logic [127:0] tile_in_tdata;
  logic         tile_in_tvalid;
  logic         tile_in_tlast;
  logic [22:0]  tile_in_tuser;
  logic         tile_in_tready;
  logic [127:0] tile_out_tdata;
  logic         tile_out_tvalid;
  logic         tile_out_tlast;
  logic [22:0]  tile_out_tuser;
  logic         tile_out_tready;
  logic [23:0]  tile_req_tdata;
  logic         tile_req_tvalid;
  logic         tile_req_tready;
  logic [63:0]  pose_tdata;
  logic         pose_tvalid;
  logic         pose_tready;
  logic         ring_din;
  logic         ring_dout;
  logic         ring_shift;
  logic         ring_update;
  logic         ring_capture;
  logic [16:0]  scan_out;

  pollino_mos dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_n),
    .frame_tdata     (frame_tdata),
    .frame_tvalid    (frame_tvalid),
    .frame_tlast     (frame_tlast),
    .frame_tuser     (frame_tuser),
    .frame_tready    (frame_tready),
    .tile_in_tdata   (tile_in_tdata),
    .tile_in_tvalid  (tile_in_tvalid),
    .tile_in_tlast   (tile_in_tlast),
    .tile_in_tuser   (tile_in_tuser),
    .tile_in_tready  (tile_in_tready),
    .tile_out_tdata  (tile_out_tdata),
    .tile_out_tvalid (tile_out_tvalid),
    .tile_out_tlast  (tile_out_tlast),
    .tile_out_tuser  (tile_out_tuser),
    .tile_out_tready (tile_out_tready),
    .tile_req_tdata  (tile_req_tdata),
    .tile_req_tvalid (tile_req_tvalid),
    .tile_req_tready (tile_req_tready),
    .pose_tdata      (pose_tdata),
    .pose_tvalid     (pose_tvalid),
    .pose_tready     (pose_tready),
    .ring_din        (ring_din),
    .ring_dout       (ring_dout),
    .ring_shift      (ring_shift),
    .ring_update     (ring_update),
    .ring_capture    (ring_capture),
    .scan_en         (1'b0),
    .scan_mode       (1'b0),
    .scan_in         (17'h0),
    .scan_out        (scan_out)
  );

  frame_source source (
    .clk          (clk),
    .frame_tdata  (frame_tdata),
    .frame_tvalid (frame_tvalid),
    .frame_tlast  (frame_tlast),
    .frame_tuser  (frame_tuser),
    .frame_tready (frame_tready)
  );

  map_dma dma (
    .clk             (clk),
    .rst_n           (rst_n),
    .tile_req_tdata  (tile_req_tdata),
    .tile_req_tvalid (tile_req_tvalid),
    .tile_req_tready (tile_req_tready),
    .tile_in_tdata   (tile_in_tdata),
    .tile_in_tvalid  (tile_in_tvalid),
    .tile_in_tlast   (tile_in_tlast),
    .tile_in_tuser   (tile_in_tuser),
    .tile_in_tready  (tile_in_tready),
    .tile_out_tdata  (tile_out_tdata),
    .tile_out_tvalid (tile_out_tvalid),
    .tile_out_tlast  (tile_out_tlast),
    .tile_out_tuser  (tile_out_tuser),
    .tile_out_tready (tile_out_tready)
  );

  pose_sink poses (
    .clk         (clk),
    .rst_n       (rst_n),
    .pose_tdata  (pose_tdata),
    .pose_tvalid (pose_tvalid),
    .pose_tready (pose_tready)
  );

  ring_driver ring (
    .ring_clk     (ring_clk),
    .ring_rst_n   (ring_rst_n),
    .ring_dout    (ring_dout),
    .ring_din     (ring_din),
    .ring_shift   (ring_shift),
    .ring_update  (ring_update),
    .ring_capture (ring_capture)
  );

  stream_check tile_out_check (
    .clk     (clk),
    .rst_n   (rst_n),
    .tvalid  (tile_out_tvalid),
    .tready  (tile_out_tready),
    .payload ({8'h0, tile_out_tlast, tile_out_tuser, tile_out_tdata})
  );

  stream_check tile_req_check (
    .clk     (clk),
    .rst_n   (rst_n),
    .tvalid  (tile_req_tvalid),
    .tready  (tile_req_tready),
    .payload ({136'h0, tile_req_tdata})
  );

  stream_check pose_check (
    .clk     (clk),
    .rst_n   (rst_n),
    .tvalid  (pose_tvalid),
    .tready  (pose_tready),
    .payload ({96'h0, pose_tdata})
  );

  string  test = "workload";
  int     seed = 1;
  real    clk_period = 8.0;
  string  phase = "start";
  longint cycle = 0;
  longint watchdog = 200000;
  int     errors = 0;
  int     figure = -1;

  logic [175:0] settings [0:7];
  logic [63:0]  status_expected [0:0];

  // clocks, with the ring clock's phase taken from the seed
  initial begin
    void'($value$plusargs("period_ns=%f", clk_period));
    forever #(clk_period / 2.0) clk = ~clk;
  end

  initial begin
    int ring_seed;
    ring_seed = 1;
    void'($value$plusargs("seed=%d", ring_seed));
    #(0.3 + (ring_seed % 17) * 1.1);
    forever #25.0 ring_clk = ~ring_clk;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle == watchdog) begin
      $display("ERROR watchdog: no end after %0d cycles, in phase %s", watchdog, phase);
      $display("  poses %0d, requests %0d, answers %0d, write-backs %0d, first beats %0d",
               poses.received, dma.requests, dma.answers, dma.writebacks, source.first_beats);
      finish(1);
    end
  end

  // no transfer into logic held in reset, from the second edge after the fall
  int reset_edges = 0;

  always @(posedge clk) begin
    reset_edges = rst_n ? 0 : reset_edges + 1;
    if (reset_edges >= 2 && (frame_tready || tile_in_tready)) begin
      $display("ERROR reset: frame_tready %b, tile_in_tready %b in reset", frame_tready, tile_in_tready);
      errors++;
    end
  end

  // outputs may still transfer at the first edge after the fall
  task automatic core_reset_fall();
    rst_n = 1'b0;
    repeat (2)
      @(posedge clk);
    poses.next_segment();
    dma.next_segment();
  endtask

  // no frame before the host has sent a valid set, allowing for the synchronizer
  longint ring_reset_cycle = -100;

  always @(negedge ring_rst_n)
    ring_reset_cycle = cycle;

  always @(posedge clk)
    if (frame_tvalid && frame_tready && frame_tuser && !ring.host_valid && cycle > ring_reset_cycle + 8) begin
      $display("ERROR settings: frame admitted with no valid set sent since the last ring reset");
      errors++;
    end

  // a frame must not be taken before the previous one has sent its pose
  int  frame_beat = 0;
  bit  awaiting_pose = 0;

  always @(posedge clk) begin
    if (pose_tvalid && pose_tready)
      awaiting_pose = 0;
    if (frame_tvalid && frame_tready) begin
      if (frame_tuser) begin
        if (awaiting_pose && poses.ready_percent >= 100) begin
          $display("ERROR frame: first beat taken at cycle %0d before the previous frame's pose", cycle);
          errors++;
        end
        frame_beat = 0;
      end else begin
        frame_beat++;
      end
      if (frame_tlast && frame_beat == 4095)
        awaiting_pose = 1;
    end
    if (!rst_n)
      awaiting_pose = 0;
  end

  // event trace with +trace
  bit trace = 0;

  always @(posedge clk)
    if (trace) begin
      if (frame_tvalid && frame_tready && (frame_tuser || frame_tlast))
        $display("%0d: frame beat user %b last %b", cycle, frame_tuser, frame_tlast);
      if (pose_tvalid && pose_tready)
        $display("%0d: pose %h", cycle, pose_tdata);
      if (tile_req_tvalid && tile_req_tready)
        $display("%0d: request %h", cycle, tile_req_tdata);
      if (tile_in_tvalid && tile_in_tready && tile_in_tuser[22])
        $display("%0d: tile in %h", cycle, tile_in_tuser[21:0]);
      if (tile_out_tvalid && tile_out_tready && (tile_out_tuser[22] || tile_out_tlast))
        $display("%0d: tile out %h first %b last %b", cycle, tile_out_tuser[21:0], tile_out_tuser[22], tile_out_tlast);
    end

  task automatic finish(input bit failed);
    int total;
    total = errors + dma.errors + poses.errors + ring.errors
          + tile_out_check.errors + tile_req_check.errors + pose_check.errors;
    if (failed || total > 0)
      $display("BENCH FAIL");
    else
      $display("BENCH PASS");
    $finish;
  endtask

  task automatic wait_cycles(input int count);
    repeat (count)
      @(posedge clk);
  endtask

  task automatic wait_ring_cycles(input int count);
    repeat (count)
      @(posedge ring_clk);
  endtask

  task automatic load(input string name);
    string base;
    base = {"tests/cases/", name};
    for (int i = 0; i < 8; i++)
      settings[i] = '0;
    $readmemh({base, "_settings.hex"}, settings);
    $readmemh({base, "_status.hex"}, status_expected);
    source.load({base, "_frames.hex"});
    poses.load({base, "_poses.hex"});
    dma.load_requests({base, "_requests.hex"});
    dma.load_map("tests/cases/map.hex");
  endtask

  task automatic send_set(input int index);
    ring.send(settings[index]);
  endtask

  task automatic power_up();
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #100;
    @(negedge clk);
    rst_n = 1'b1;
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
  endtask

  task automatic wait_done(input string what);
    phase = what;
    while (source.busy)
      @(posedge clk);
    while (!(poses.complete() && dma.requests_complete() && dma.quiet() && frame_tready))
      @(posedge clk);
    wait_cycles(64);
  endtask

  task automatic check_results(input string name);
    logic [63:0] status;
    dma.check_tiles({"tests/cases/", name, "_tiles.hex"});
    if (!poses.finished()) begin
      $display("ERROR pose: fewer poses than expected");
      errors++;
    end
    if (!dma.requests_finished()) begin
      $display("ERROR dma: fewer requests than expected");
      errors++;
    end

    wait_cycles(200);
    ring.read_status(status);
    $display("status: frames %0d, dropped %0d, write-backs %0d, valid %b",
             status[15:0], status[31:16], status[47:32], status[48]);
    if (status[31:0] != status_expected[0][31:0] || status[47:32] != 16'(dma.writebacks_since_reset)
        || status[63:48] != 16'h1) begin
      $display("ERROR status: expected frames %0d, dropped %0d, write-backs %0d, valid 1",
               status_expected[0][15:0], status_expected[0][31:16], 16'(dma.writebacks_since_reset));
      errors++;
    end
  endtask

  // frames sent back to back, from one frame's start to the next
  function automatic int period(input int index);
    return int'(source.start_cycle[index + 1] - source.start_cycle[index]);
  endfunction

  task automatic check_period(input int index, input string what);
    if (index + 1 >= source.starts) begin
      $display("ERROR period: frame %0d of the %s was not measured", index, what);
      errors++;
    end else begin
      $display("%s frame period %0d cycles", what, period(index));
      if (period(index) > 24000) begin
        $display("ERROR period: %s frame took %0d cycles, more than 24000", what, period(index));
        errors++;
      end
    end
  endtask

  // sustained workload, frames back to back and the map answering after 32 cycles
  task automatic run_workload();
    watchdog = 150000;
    fork
      source.send(0, 3);
    join_none
    power_up();
    send_set(0);
    wait_done("workload");
    check_results("workload");
    if (source.starts != 3) begin
      $display("ERROR workload: %0d frames started", source.starts);
      errors++;
    end else begin
      figure = period(1);
      $display("FIGURE frame_cycles %0d", figure);
      if (figure > 24000) begin
        $display("ERROR workload: frame period %0d cycles is over 24000", figure);
        errors++;
      end
    end
  endtask

  // narrow oblique fan, then a wide fan sent while the last narrow frame is processed, a dark frame
  // under the wide fan, and last a set whose tiles reach 135 cells while range bin 255 lies within one cell
  task automatic run_fans();
    watchdog = 220000;
    fork
      source.send(0, 5);
    join_none
    power_up();
    send_set(0);
    while (source.starts < 2)
      @(posedge clk);
    send_set(1);
    while (source.starts < 4)
      @(posedge clk);
    send_set(2);
    wait_done("fans");
    check_results("fans");
    check_period(1, "narrow fan");
    check_period(2, "wide fan");
  endtask

  task automatic run_frames(input string name, input int count);
    watchdog = 120000;
    fork
      source.send(0, count);
    join_none
    power_up();
    send_set(0);
    wait_done(name);
    check_results(name);
  endtask

  // random gaps and back-pressure on every stream, and two packets nobody asked for
  task automatic run_stalls();
    watchdog = 200000;
    source.gap_percent = 30;
    dma.req_ready_percent = 40;
    dma.in_gap_percent = 30;
    dma.out_ready_percent = 50;
    poses.ready_percent = 20;
    dma.inject({11'd2047, 11'd2047});
    fork
      source.send(0, 3);
    join_none
    power_up();
    send_set(0);
    while (dma.requests < 5)
      @(posedge clk);
    dma.inject({11'd2046, 11'd2047});
    wait_done("stalls");
    check_results("stalls");
  endtask

  // core reset alone while tiles move both ways, then traffic from the first cycle after it
  task automatic run_core_reset();
    int first_requests;
    watchdog = 150000;
    fork
      source.send(0, 2);
    join_none
    power_up();
    send_set(0);
    while (poses.received < 2)
      @(posedge clk);
    first_requests = dma.requests;
    phase = "core reset";
    while (dma.requests < first_requests + 2 + seed % 4)
      @(posedge clk);
    wait_cycles($urandom_range(300));
    $display("core reset at cycle %0d, %0d requests, %0d write-backs", cycle, dma.requests, dma.writebacks);

    #($urandom_range(7) + 0.5);
    fork
      source.stop();
    join_none
    core_reset_fall();
    wait_cycles(3);
    @(negedge clk);
    rst_n = 1'b1;

    // the first cycle after reset follows the second edge after the release
    fork
      source.send(2, 2);
    join_none
    dma.inject({11'd2047, 11'd2047});
    @(posedge clk);
    @(negedge clk);
    if (tile_in_tready) begin
      $display("ERROR reset: tile_in_tready high one edge after the release, before the synchronizer has passed it");
      errors++;
    end
    @(posedge clk);
    @(negedge clk);
    if (!tile_in_tready) begin
      $display("ERROR reset: tile_in_tready low in the first cycle after a core reset");
      errors++;
    end
    wait_done("after core reset");
    check_results("core_reset");
  endtask

  // ring reset alone in mid-warp, the next set shifted in from its first cycle after release
  task automatic run_ring_reset();
    watchdog = 150000;
    fork
      source.send(0, 4);
    join_none
    power_up();
    send_set(0);
    while (poses.received < 2)
      @(posedge clk);
    wait_cycles(200 + $urandom_range(300));
    phase = "ring reset";
    #($urandom_range(40) + 0.5);
    ring_rst_n = 1'b0;

    // ones shifted through the release, of which only those after the second rising edge may enter
    wait_ring_cycles(1);
    fork
      ring.shift_bits('1, 6);
    join_none
    wait_ring_cycles(2);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    @(posedge ring_clk);
    while (ring.busy)
      @(posedge ring_clk);

    // the set from the first cycle after the ones, then read back out
    ring.shift_bits(settings[1], 176);
    ring.shift_bits(settings[1], 176);

    phase = "no valid set";
    while (!dma.quiet())
      @(posedge clk);
    wait_cycles(2000);
    if (source.starts != 2 || frame_tready) begin
      $display("ERROR settings: frames taken after a ring reset before a new set");
      errors++;
    end
    ring.update();
    wait_done("after ring reset");
    check_results("ring_reset");
  endtask

  // fans that reach past the map's low and high edges with an inner range, one set each side of a core
  // reset, so the second set's apex is taken as the initial pose from the ring's resend, and a beat with
  // both first and last flags between the second set's frames
  task automatic run_edges();
    watchdog = 150000;
    fork
      source.send(0, 3);
    join_none
    power_up();
    send_set(0);
    wait_done("first corner");
    send_set(1);
    wait_cycles(200);
    phase = "core reset";
    core_reset_fall();
    wait_cycles(2);
    @(negedge clk);
    rst_n = 1'b1;
    fork
      source.send(3, 3);
    join_none
    wait_done("second corner");
    check_results("edges");
  endtask

  // the engine must take frames again after a core reset, from the ring's own resend
  task automatic expect_recovery(input string what);
    int waited;
    waited = 0;
    while (!frame_tready && waited < 200) begin
      @(posedge clk);
      waited++;
    end
    if (!frame_tready) begin
      $display("ERROR recovery: no valid set 200 cycles after %s", what);
      errors++;
    end
  endtask

  // after a ring reset the core must drop its set until the host sends one
  task automatic expect_no_set(input string what);
    wait_cycles(8);
    repeat (10 * 50 / 8) begin
      if (frame_tready) begin
        $display("ERROR settings: core still takes frames after %s", what);
        errors++;
        break;
      end
      @(posedge clk);
    end
  endtask

  // minimum resets from a random state, alone and together, in every cycle of a transfer
  task automatic run_reset_min();
    watchdog = 200000;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    fork
      source.send(0, 1);
    join_none
    #32.5;
    rst_n = 1'b1;
    #67.5;
    ring_rst_n = 1'b1;
    phase = "frames before a set";
    wait_cycles(1500);
    if (source.first_beats != 0) begin
      $display("ERROR settings: frame taken before any set was sent");
      errors++;
    end
    send_set(0);
    wait_done("first frame");

    phase = "core reset sweep";
    for (int offset = 0; offset < 48; offset++) begin
      fork
        ring.update();
      join_none
      @(posedge ring_clk);
      while (!ring_update)
        @(posedge ring_clk);
      #(offset * clk_period + 0.5);
      rst_n = 1'b0;
      #(4 * clk_period);
      rst_n = 1'b1;
      expect_recovery($sformatf("a core reset %0d cycles into a transfer", offset));
      while (ring.busy)
        @(posedge ring_clk);
      wait_ring_cycles(11);
    end

    phase = "ring reset sweep";
    for (int offset = 0; offset < 9; offset++) begin
      ring.shift_bits(settings[offset % 2], 176);
      fork
        ring.update();
      join_none
      @(posedge ring_clk);
      while (!ring_update)
        @(posedge ring_clk);
      #(offset * 50.0 + (seed % 5) * 10.0 + 0.5);
      ring_rst_n = 1'b0;
      #100.0;
      ring_rst_n = 1'b1;
      expect_no_set($sformatf("a ring reset %0d ring cycles into a transfer", offset));
      while (ring.busy)
        @(posedge ring_clk);
      send_set((offset + 1) % 2);
      expect_recovery("a resend");
    end
    poses.next_segment();
    dma.next_segment();
    fork
      source.send(1, 1);
    join_none
    wait_done("frame after the ring sweep");

    phase = "both resets sweep";
    for (int offset = 0; offset < 8; offset++) begin
      ring.shift_bits(settings[offset % 2], 176);
      fork
        ring.update();
      join_none
      @(posedge ring_clk);
      while (!ring_update)
        @(posedge ring_clk);
      #(offset * 50.0 + (seed % 7) * 7.0 + 0.5);
      rst_n = 1'b0;
      ring_rst_n = 1'b0;
      #(4 * clk_period);
      rst_n = 1'b1;
      #(100.0 - 4 * clk_period);
      ring_rst_n = 1'b1;
      expect_no_set($sformatf("both resets %0d ring cycles into a transfer", offset));
      while (ring.busy)
        @(posedge ring_clk);
      wait_ring_cycles(11);
      send_set((offset + 1) % 2);
      expect_recovery("a resend");
    end
    poses.next_segment();
    dma.next_segment();
    fork
      source.send(2, 1);
    join_none
    wait_done("frame after both resets");
    check_results("reset_min");
  endtask

  // core reset 60 beats into the first write-back, the same tile is then fetched again
  task automatic run_writeback_reset();
    watchdog = 100000;
    fork
      source.send(0, 1);
    join_none
    power_up();
    send_set(0);
    phase = "first write-back";
    while (!(dma.packets_started == 1 && dma.open && dma.open_beat == 60))
      @(posedge clk);
    #0.5;
    core_reset_fall();
    #(clk_period * 2);
    rst_n = 1'b1;
    fork
      source.send(1, 2);
    join_none
    wait_done("after write-back reset");
    check_results("writeback_reset");
  endtask

  // write-back held into the next frame's warp, no tile fetched before its write-back
  task automatic run_writeback_stall();
    int waited;
    watchdog = 150000;
    fork
      source.send(0, 3);
    join_none
    power_up();
    send_set(0);
    while (poses.received < 2)
      @(posedge clk);
    dma.hold_at_beat = 10;
    phase = "held write-back";
    waited = 0;
    while (poses.received < 3 && waited < 40000) begin
      @(posedge clk);
      waited++;
    end
    if (poses.received < 3) begin
      $display("ERROR stall: next frame not taken while write-back was held");
      errors++;
    end
    wait_cycles(1500);
    if (!dma.out_hold) begin
      $display("ERROR stall: write-back was never held");
      errors++;
    end
    dma.out_hold = 0;
    wait_done("after held write-back");
    check_results("writeback_stall");
  endtask

  initial begin
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    trace = $test$plusargs("trace");
    $display("test %s, seed %0d, clk %0.2f ns", test, seed, clk_period);
    load(test);

    case (test)
      "workload":        run_workload();
      "fans":            run_fans();
      "neighbors":       run_frames("neighbors", 3);
      "truncated":       run_frames("truncated", 6);
      "edges":           run_edges();
      "stalls":          run_stalls();
      "core_reset":      run_core_reset();
      "ring_reset":      run_ring_reset();
      "reset_min":       run_reset_min();
      "writeback_reset": run_writeback_reset();
      "writeback_stall": run_writeback_stall();
      default: begin
        $display("ERROR unknown test %s", test);
        errors++;
      end
    endcase
    finish(0);
  end
endmodule
