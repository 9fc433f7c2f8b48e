`timescale 1ns / 1ps

module corr_tb #(
  parameter int FRAMES = 8
);

  localparam int BINS = 2048;
  localparam int NEIGHBORS = 192;
  localparam int FIELDS = 16;
  localparam int REFERENCE = 1;
  localparam int ABORT_FIRST = 2;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        frame_start = 1'b0;
  logic        frame_abort = 1'b0;
  logic [23:0] init_x = '0;
  logic [23:0] init_y = '0;
  logic [15:0] init_heading = '0;
  logic [15:0] window_angle = '0;
  logic [15:0] window_range = '0;
  logic        fwd_valid = 1'b0;
  logic [15:0] fwd_re = '0;
  logic [15:0] fwd_im = '0;
  logic [10:0] fwd_index = '0;
  logic        cph_valid;
  logic [15:0] cph_re;
  logic [15:0] cph_im;
  logic        inv_valid = 1'b0;
  logic [15:0] inv_re = '0;
  logic [15:0] inv_im = '0;
  logic [5:0]  inv_u = '0;
  logic [4:0]  inv_v = '0;
  logic        inv_neighbor = 1'b0;
  logic        inv_pass_done = 1'b0;
  logic        nb_req;
  logic [4:0]  nb_row;
  logic        nb_done = 1'b0;
  logic        has_reference;
  logic        pose_valid;
  logic [15:0] pose_heading;
  logic [23:0] pose_x;
  logic [23:0] pose_y;

  logic [39:0] fwd_mem [FRAMES*BINS];
  logic [31:0] cph_mem [FRAMES*BINS];
  logic [55:0] inv_mem [FRAMES*BINS];
  logic [55:0] nb_mem [FRAMES*NEIGHBORS];
  logic [31:0] frame_mem [FRAMES*FIELDS];

  int errors = 0;
  int checks = 0;
  int frame = 0;
  int phasors = 0;
  int deferred_writes = 0;
  int cycle = 0;
  int request_cycle = 0;
  int last_neighbor_cycle = 0;
  int worst_step = 0;
  int poses = 0;
  int offsets = 0;
  int pose_cycle = 0;
  logic [15:0] seen_heading;
  logic [23:0] seen_x;
  logic [23:0] seen_y;

  phase_correlator dut (.*);

  always #4 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  task automatic check(input string what, input logic [31:0] got, input logic [31:0] expected);
    checks++;
    if (got !== expected) begin
      errors++;
      if (errors <= 20) begin
        $display("FAIL frame %0d %s: got %h expected %h", frame, what, got, expected);
      end
    end
  endtask

  // phasors in order
  always @(posedge clk) begin
    if (cph_valid) begin
      check($sformatf("phasor %0d", phasors), {cph_re, cph_im}, cph_mem[frame*BINS + phasors]);
      phasors++;
    end
    if (pose_valid) begin
      poses++;
      pose_cycle = cycle;
      seen_heading = pose_heading;
      seen_x = pose_x;
      seen_y = pose_y;
    end
    if (dut.write_pending_q && dut.read_request) begin
      deferred_writes++;
    end
  end

  // offsets as the dividers finish
  always @(posedge clk) begin
    if (dut.u_offset_valid || dut.v_offset_valid) begin
      offsets += int'(dut.u_offset_valid) + int'(dut.v_offset_valid);
    end
    if (dut.u_offset_valid) begin
      check("row offset", 32'(dut.u_offset) & 32'h1ff, frame_mem[frame*FIELDS + 8]);
    end
    if (dut.v_offset_valid) begin
      check("column offset", 32'(dut.v_offset) & 32'h1ff, frame_mem[frame*FIELDS + 9]);
    end
  end

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic start_frame();
    @(posedge clk);
    init_x <= frame_mem[frame*FIELDS + 1][23:0];
    init_y <= frame_mem[frame*FIELDS + 2][23:0];
    init_heading <= frame_mem[frame*FIELDS + 3][15:0];
    window_angle <= frame_mem[frame*FIELDS + 4][15:0];
    window_range <= frame_mem[frame*FIELDS + 5][15:0];
    if ((frame_mem[frame*FIELDS] & ABORT_FIRST) != 0) begin
      frame_start <= 1'b1;
      @(posedge clk);
      frame_start <= 1'b0;
      wait_cycles(20);
      frame_abort <= 1'b1;
      @(posedge clk);
      frame_abort <= 1'b0;
      wait_cycles(5);
    end
    frame_start <= 1'b1;
    @(posedge clk);
    frame_start <= 1'b0;
    wait_cycles(10);
  endtask

  task automatic forward_pass();
    logic [39:0] word;
    phasors = 0;
    for (int k = 0; k < BINS; k++) begin
      word = fwd_mem[frame*BINS + k];
      if (word[39:32] != 0) begin
        fwd_valid <= 1'b0;
        wait_cycles(int'(word[39:32]));
      end
      fwd_valid <= 1'b1;
      fwd_re <= word[31:16];
      fwd_im <= word[15:0];
      fwd_index <= 11'(k);
      @(posedge clk);
    end
    fwd_valid <= 1'b0;
    wait_cycles(60);
    check("phasor count", 32'(phasors), 32'(BINS));
  endtask

  task automatic inverse_pass();
    logic [55:0] word;
    for (int n = 0; n < BINS; n++) begin
      word = inv_mem[frame*BINS + n];
      if (word[55:48] != 0) begin
        inv_valid <= 1'b0;
        wait_cycles(int'(word[55:48]));
      end
      inv_valid <= 1'b1;
      inv_neighbor <= 1'b0;
      inv_u <= word[45:40];
      inv_v <= word[36:32];
      inv_re <= word[31:16];
      inv_im <= word[15:0];
      inv_pass_done <= (n == BINS - 1);
      @(posedge clk);
    end
    inv_valid <= 1'b0;
    inv_pass_done <= 1'b0;
  endtask

  task automatic neighbor_rows();
    logic [55:0] word;
    int timeout = 0;
    while (!nb_req && timeout < 100) begin
      @(posedge clk);
      timeout++;
    end
    check("neighbor request", 32'(nb_req), 32'd1);
    request_cycle = cycle;
    check("peak row", 32'(nb_row), frame_mem[frame*FIELDS + 7]);
    check("peak column", 32'(dut.peak_u), frame_mem[frame*FIELDS + 6]);
    wait_cycles(8);
    for (int n = 0; n < NEIGHBORS; n++) begin
      word = nb_mem[frame*NEIGHBORS + n];
      if (word[55:48] != 0) begin
        inv_valid <= 1'b0;
        wait_cycles(int'(word[55:48]));
      end
      inv_valid <= 1'b1;
      inv_neighbor <= 1'b1;
      inv_u <= word[45:40];
      inv_v <= word[36:32];
      inv_re <= word[31:16];
      inv_im <= word[15:0];
      nb_done <= (n == NEIGHBORS - 1);
      @(posedge clk);
    end
    last_neighbor_cycle = cycle;
    inv_valid <= 1'b0;
    inv_neighbor <= 1'b0;
    nb_done <= 1'b0;
  endtask

  // the pose can be ready before the last neighbor row has been sent
  task automatic expect_pose();
    int timeout = 0;
    while (poses == 0 && timeout < 500) begin
      @(posedge clk);
      timeout++;
    end
    check("pose valid", 32'(poses), 32'd1);
    check("heading", 32'(seen_heading), frame_mem[frame*FIELDS + 10]);
    check("x", 32'(seen_x), frame_mem[frame*FIELDS + 11]);
    check("y", 32'(seen_y), frame_mem[frame*FIELDS + 12]);
  endtask

  initial begin
    string folder;
    if (!$value$plusargs("vectors=%s", folder)) begin
      folder = ".";
    end
    $readmemh({folder, "/fwd.hex"}, fwd_mem);
    $readmemh({folder, "/cph.hex"}, cph_mem);
    $readmemh({folder, "/inv.hex"}, inv_mem);
    $readmemh({folder, "/nb.hex"}, nb_mem);
    $readmemh({folder, "/frame.hex"}, frame_mem);

    wait_cycles(5);
    rst_n <= 1'b1;
    wait_cycles(5);

    for (frame = 0; frame < FRAMES; frame++) begin
      check("reference before frame", 32'(has_reference), 32'(frame > 0));
      start_frame();
      poses = 0;
      offsets = 0;
      forward_pass();
      check("reference after forward pass", 32'(has_reference), 32'd1);
      if ((frame_mem[frame*FIELDS] & REFERENCE) != 0) begin
        wait_cycles(20);
        inverse_pass();
        neighbor_rows();
        expect_pose();
        if (pose_cycle - last_neighbor_cycle > worst_step) begin
          worst_step = pose_cycle - last_neighbor_cycle;
        end
        $display("frame %0d: request to pose %0d cycles, last neighbor to pose %0d cycles",
                 frame, pose_cycle - request_cycle, pose_cycle - last_neighbor_cycle);
      end else begin
        check("no neighbor request", 32'(nb_req), 32'd0);
        expect_pose();
      end
      wait_cycles(30);
      check("poses in frame", 32'(poses), 32'd1);
      check("offsets in frame", 32'(offsets), ((frame_mem[frame*FIELDS] & REFERENCE) != 0) ? 32'd2 : 32'd0);
    end

    $display("deferred reference writes: %0d", deferred_writes);
    $display("worst last neighbor to pose: %0d cycles", worst_step);
    if (errors == 0) begin
      $display("PASS corr: %0d checks", checks);
    end else begin
      $display("FAIL corr: %0d of %0d checks failed", errors, checks);
    end
    $display("%0d passed, %0d failed", checks - errors, errors);
    if (errors != 0) begin
      $fatal(1, "corr bench failed");
    end
    $finish;
  end

endmodule
