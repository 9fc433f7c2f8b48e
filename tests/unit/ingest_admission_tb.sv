`timescale 1ns / 1ps

module ingest_admission_tb;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;

  always #4 clk = ~clk;

  initial begin
    #3.3;
    forever #25 ring_clk = ~ring_clk;
  end

  // settings ring
  logic         ring_din = 1'b0;
  logic         ring_dout;
  logic         ring_shift = 1'b0;
  logic         ring_update = 1'b0;
  logic [175:0] settings_active;
  logic         settings_ready;

  logic        frame_start;
  logic        frame_abort;
  logic        frame_done;

  config_ring u_ring (
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_n),
    .ring_din        (ring_din),
    .ring_dout       (ring_dout),
    .ring_shift      (ring_shift),
    .ring_update     (ring_update),
    .ring_capture    (1'b0),
    .scan_mode       (1'b0),
    .scan_en         (1'b0),
    .clk             (clk),
    .rst_n           (rst_n),
    .frame_start     (frame_start),
    .settings_active (settings_active),
    .settings_ready  (settings_ready),
    .status          (64'd0)
  );

  // admission as in the core, with an engine that is busy for a while after each frame
  logic pose_full = 1'b0;
  logic engine_busy;
  logic frame_allow;
  int   busy_cycles;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      engine_busy <= 1'b0;
      busy_cycles <= 0;
    end else if (frame_done) begin
      engine_busy <= 1'b1;
      busy_cycles <= 200;
    end else if (busy_cycles != 0) begin
      busy_cycles <= busy_cycles - 1;
      engine_busy <= busy_cycles != 1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_allow <= 1'b0;
    end else begin
      frame_allow <= settings_ready && !engine_busy && !frame_done && !pose_full;
    end
  end

  // frame input
  logic [63:0] frame_tdata = '0;
  logic        frame_tvalid = 1'b0;
  logic        frame_tlast = 1'b0;
  logic        frame_tuser = 1'b0;
  logic        frame_tready;
  logic        clock_enable;
  logic        ingest_clk;
  logic        frame_end;
  logic        frame_drop;
  logic [63:0] status;
  logic [15:0] frame_count;
  logic [15:0] drop_count;

  clock_gate u_gate (
    .clk         (clk),
    .enable      (clock_enable),
    .test_enable (1'b0),
    .reset_n     (rst_n),
    .gated_clk   (ingest_clk)
  );

  frame_ingest u_ingest (
    .clk          (ingest_clk),
    .rst_n        (rst_n),
    .frame_tdata  (frame_tdata),
    .frame_tvalid (frame_tvalid),
    .frame_tlast  (frame_tlast),
    .frame_tuser  (frame_tuser),
    .frame_tready (frame_tready),
    .frame_allow  (frame_allow),
    .frame_start  (frame_start),
    .frame_abort  (frame_abort),
    .frame_done   (frame_done),
    .bank_we      (),
    .bank_waddr   (),
    .bank_wbyte   (),
    .bank_wdata   (),
    .win_valid    (),
    .win_data     (),
    .win_col      (),
    .win_row      (),
    .ingest_busy  (),
    .clock_enable (clock_enable),
    .frame_end    (frame_end),
    .frame_drop   (frame_drop)
  );

  // the block counts the ingest's events on clk
  status_counters u_counters (
    .clk            (clk),
    .rst_n          (rst_n),
    .frame_end      (frame_end),
    .frame_drop     (frame_drop),
    .writeback_end  (1'b0),
    .settings_ready (1'b0),
    .status         (status)
  );

  assign frame_count = status[15:0];
  assign drop_count = status[31:16];

  int errors = 0;
  int tready_errors = 0;
  int refused_beats = 0;

  task automatic fail(input string what);
    $display("ERROR at %0t ns: %s", $time, what);
    errors++;
  endtask

  // interface state, sampled 1 ns before each rising edge of clk where every input and output has settled
  // a frame is in progress from its first beat to its last beat, which is the one with tlast or the 4096th
  bit will_accept = 1'b0;
  bit in_progress = 1'b0;
  int frame_beat = 0;

  always @(negedge clk) begin
    #3;
    will_accept = frame_tvalid && frame_tready;
    if (rst_n && !in_progress && !frame_allow && frame_tready) begin
      if (tready_errors < 10) fail("frame_tready high with no frame in progress and frame_allow low");
      else errors++;
      tready_errors++;
      refused_beats += int'(frame_tvalid);
    end
    if (will_accept) begin
      if (frame_tuser) begin
        in_progress = !frame_tlast;
        frame_beat = 1;
      end else if (in_progress) begin
        frame_beat++;
        in_progress = !frame_tlast && frame_beat < 4096;
      end
    end
  end

  // source: the queued frames back to back, each beat held until it is taken
  int frame_length [$];
  int frame_last_beat [$];
  int source_beat = 0;

  always @(negedge clk) begin
    if (frame_tvalid && will_accept) begin
      source_beat++;
      if (source_beat == frame_length[0]) begin
        void'(frame_length.pop_front());
        void'(frame_last_beat.pop_front());
        source_beat = 0;
      end
    end
    if (frame_length.size() == 0) begin
      frame_tvalid = 1'b0;
    end else if (!frame_tvalid || will_accept) begin
      frame_tvalid = 1'b1;
      frame_tdata = {$urandom, $urandom};
      frame_tuser = source_beat == 0;
      frame_tlast = source_beat == frame_last_beat[0];
    end
  end

  task automatic queue_frame(input int length, input int last_beat);
    frame_length.push_back(length);
    frame_last_beat.push_back(last_beat);
  endtask

  task automatic wait_sent(input string what);
    for (int t = 0; t < 20000 && frame_length.size() != 0; t++) @(negedge clk);
    if (frame_length.size() != 0) fail({what, ": frame not taken"});
  endtask

  // host side of the ring
  function automatic logic [175:0] random_set(input bit valid);
    logic [175:0] value;
    for (int i = 0; i < 6; i++) value[32*i +: 32] = $urandom;
    value[175] = valid;
    return value;
  endfunction

  task automatic send_set(input logic [175:0] value);
    for (int i = 0; i < 176; i++) begin
      @(negedge ring_clk);
      ring_shift = 1'b1;
      ring_din = value[i];
    end
    @(negedge ring_clk);
    ring_shift = 1'b0;
    ring_update = 1'b1;
    @(negedge ring_clk);
    ring_update = 1'b0;
    repeat (8) @(negedge ring_clk);
  endtask

  task automatic wait_allow(input bit level, input string what);
    for (int t = 0; t < 20000 && frame_allow != level; t++) @(negedge clk);
    if (frame_allow != level) fail($sformatf("%s: frame_allow stays %b", what, !level));
  endtask

  // the causes of frame_allow falling, and about how many cycles each takes to act
  task automatic stop_admission(input string cause);
    case (cause)
      "ring_reset": begin
        @(negedge ring_clk);
        ring_rst_n = 1'b0;
        #100;
        ring_rst_n = 1'b1;
      end
      "invalid_set": send_set(random_set(1'b0));
      "pose_full": pose_full = 1'b1;
    endcase
  endtask

  function automatic int stop_cycles(input string cause);
    case (cause)
      "ring_reset": return 6;
      "invalid_set": return 1140;
      default: return 1;
    endcase
  endfunction

  // a frame without tlast, and frame_allow falling from some cycles before its last beat to long after it,
  // with the next frame offered back to back or only once frames are not admitted
  task automatic missing_last(input string cause, input int onset, input bit back_to_back);
    int dropped;
    int completed;
    int taken;
    int errors_before;
    int tready_before;

    errors_before = errors;
    tready_before = tready_errors;
    dropped = drop_count;
    completed = frame_count;
    queue_frame(4096, -1);
    if (back_to_back) queue_frame(4096, 4095);

    fork
      begin
        if (onset < 0) begin
          bit reached;

          reached = 1'b0;
          for (int t = 0; t < 20000 && !reached; t++) begin
            @(negedge clk);
            reached = frame_length.size() != 0 && frame_last_beat[0] == -1
                      && source_beat == 4096 + onset - stop_cycles(cause);
          end
          if (!reached) fail($sformatf("%s: beat %0d of the frame without tlast never offered", cause,
                                       4096 + onset - stop_cycles(cause)));
        end else begin
          for (int t = 0; t < 20000 && frame_length.size() > int'(back_to_back); t++) @(negedge clk);
          repeat (onset) @(negedge clk);
        end
        stop_admission(cause);
      end
    join_none

    for (int t = 0; t < 20000 && frame_length.size() > int'(back_to_back); t++) @(negedge clk);
    wait fork;
    wait_allow(1'b0, cause);
    // the block counts an event 2 clk cycles after it
    repeat (2) @(negedge clk);
    if (drop_count != dropped + 1 || frame_count != completed) fail({cause, ": frame without tlast not dropped"});

    taken = refused_beats;
    if (!back_to_back) queue_frame(4096, 4095);
    repeat (300) @(negedge clk);
    if (refused_beats != taken) fail($sformatf("%s: %0d beats taken while frames are not admitted", cause, refused_beats - taken));

    case (cause)
      "ring_reset", "invalid_set": send_set(random_set(1'b1));
      "pose_full": pose_full = 1'b0;
    endcase
    wait_sent({cause, ", next frame"});
    for (int t = 0; t < 100 && frame_count == completed; t++) @(negedge clk);
    if (frame_count != completed + 1) fail({cause, ": next frame not completed"});
    wait_allow(1'b1, {cause, ", after the next frame"});

    if (errors != errors_before) begin
      $display("%s %0d cycles from the last beat, next frame %s: frame_tready high in %0d cycles", cause, onset,
               back_to_back ? "back to back" : "later", tready_errors - tready_before);
    end
  endtask

  initial begin
    string causes [3] = '{"ring_reset", "invalid_set", "pose_full"};
    int    onsets [$];

    $timeformat(-9, 1, "", 0);
    for (int onset = -8; onset <= 8; onset++) onsets.push_back(onset);
    onsets.push_back(200);

    repeat (3) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    repeat (2) @(negedge clk);
    rst_n = 1'b1;
    send_set(random_set(1'b1));
    wait_allow(1'b1, "first set");

    queue_frame(4096, 4095);
    wait_sent("first frame");
    wait_allow(1'b1, "after the first frame");
    repeat (2) @(negedge clk);
    if (frame_count != 1) fail("first frame not completed");

    foreach (causes[c]) begin
      int errors_before;
      int tready_before;

      errors_before = errors;
      tready_before = tready_errors;
      foreach (onsets[o]) begin
        missing_last(causes[c], onsets[o], 1'b0);
        missing_last(causes[c], onsets[o], 1'b1);
      end
      $display("test tready_after_%s: %s, %0d runs, frame_tready high in %0d cycles", causes[c],
               errors == errors_before ? "pass" : "FAIL", 2 * onsets.size(), tready_errors - tready_before);
    end

    if (errors == 0) begin
      $display("PASS ingest_admission: %0d frames completed, %0d dropped", frame_count, drop_count);
      $finish;
    end else begin
      $fatal(1, "FAIL ingest_admission: %0d errors, frame_tready high in %0d cycles", errors, tready_errors);
    end
  end

  initial begin
    #20ms;
    $fatal(1, "FAIL ingest_admission: timeout");
  end

endmodule
