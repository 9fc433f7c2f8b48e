module tb_fft;

  localparam int FRAMES = 7;
  localparam int FRAME_WORDS = 8 + 2048 + 2048 + 2240;
  localparam int WINDOW_BASE = 8;
  localparam int FWD_BASE = WINDOW_BASE + 2048;
  localparam int INV_BASE = FWD_BASE + 2048;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #4 clk = !clk;

  logic [63:0] vectors [FRAMES * FRAME_WORDS];

  logic frame_start;
  logic frame_abort;
  logic frame_done;
  logic win_valid;
  logic [7:0] win_data;
  logic [5:0] win_col;
  logic [4:0] win_row;
  logic fwd_valid;
  logic signed [15:0] fwd_re;
  logic signed [15:0] fwd_im;
  logic [10:0] fwd_index;
  logic cph_valid;
  logic signed [15:0] cph_re;
  logic signed [15:0] cph_im;
  logic has_reference;
  logic inv_valid;
  logic signed [15:0] inv_re;
  logic signed [15:0] inv_im;
  logic [5:0] inv_u;
  logic [4:0] inv_v;
  logic inv_neighbor;
  logic inv_pass_done;
  logic nb_req;
  logic [4:0] nb_row;
  logic nb_done;
  logic spectrum_busy;
  logic buf_rd_en;
  logic buf_rd_macro;
  logic [8:0] buf_rd_addr;
  logic [63:0] buf_rd_data;
  logic buf_wr_en;
  logic buf_wr_macro;
  logic [8:0] buf_wr_addr;
  logic [63:0] buf_wr_data;
  logic [63:0] buf_wr_mask;

  fft_engine dut (.*);

  spectrum_buffer u_buffer (
    .clk      (clk),
    .rst_n    (rst_n),
    .rd_en    (buf_rd_en),
    .rd_macro (buf_rd_macro),
    .rd_addr  (buf_rd_addr),
    .rd_data  (buf_rd_data),
    .wr_en    (buf_wr_en),
    .wr_macro (buf_wr_macro),
    .wr_addr  (buf_wr_addr),
    .wr_data  (buf_wr_data),
    .wr_mask  (buf_wr_mask)
  );

  int frame;
  int base;
  int errors = 0;
  int cycle = 0;
  int rule;
  int latency;
  int fwd_count;
  int inv_count;
  int peak_row;
  int peak_u;
  logic signed [15:0] peak_value;
  logic peak_seen;
  logic checking;
  int done_cycle;
  int fwd_last_cycle;
  int pass_done_cycle;
  int nb_done_cycle;
  int max_pairs = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (int'(dut.u_pairs.count) > max_pairs) begin
      max_pairs <= int'(dut.u_pairs.count);
    end
  end

  // stand-in correlator: phasors leave in order, at least latency cycles late, with random gaps
  // when jitter is set
  logic [32:0] pending [$];
  int pending_cycle [$];
  int jitter;

  always @(posedge clk) begin
    logic signed [15:0] phasor_im;
    phasor_im = (rule == 1) ? ((fwd_im == -16'sd32768) ? 16'sd32767 : -fwd_im) : fwd_im;
    cph_valid <= 1'b0;
    if (pending.size() != 0 && cycle - pending_cycle[0] >= latency - 1
        && (jitter == 0 || $urandom_range(0, 2) != 0)) begin
      cph_valid <= 1'b1;
      cph_im <= pending[0][31:16];
      cph_re <= pending[0][15:0];
      pending.pop_front();
      pending_cycle.pop_front();
    end
    if (fwd_valid) begin
      pending.push_back({1'b1, phasor_im, fwd_re});
      pending_cycle.push_back(cycle);
    end
  end

  // forward range stream
  always @(posedge clk) begin
    if (fwd_valid && checking) begin
      logic [63:0] expected;
      expected = vectors[base + FWD_BASE + fwd_count];
      if (fwd_index != 11'(fwd_count) || fwd_re != expected[15:0] || fwd_im != expected[31:16]) begin
        if (errors < 10) begin
          $display("frame %0d fwd %0d: index %0d (%0d, %0d), expected (%0d, %0d)", frame, fwd_count,
                   fwd_index, fwd_re, fwd_im, $signed(expected[15:0]), $signed(expected[31:16]));
        end
        errors++;
      end
      fwd_count++;
      fwd_last_cycle = cycle;
    end
  end

  // inverse bearing stream and neighbor rows
  always @(posedge clk) begin
    if (inv_valid && checking) begin
      logic [63:0] expected;
      expected = vectors[base + INV_BASE + inv_count];
      if (inv_re != expected[15:0] || inv_im != expected[31:16] || inv_u != expected[37:32]
          || inv_v != expected[42:38] || inv_neighbor != expected[43]) begin
        if (errors < 10) begin
          $display("frame %0d inv %0d: (%0d, %0d) u %0d v %0d nb %0d, expected (%0d, %0d) u %0d v %0d nb %0d",
                   frame, inv_count, inv_re, inv_im, inv_u, inv_v, inv_neighbor,
                   $signed(expected[15:0]), $signed(expected[31:16]), expected[37:32], expected[42:38],
                   expected[43]);
        end
        errors++;
      end
      if (!inv_neighbor && (!peak_seen || inv_re > peak_value)) begin
        peak_seen = 1'b1;
        peak_value = inv_re;
        peak_row = int'(inv_v);
        peak_u = int'(inv_u);
      end
      inv_count++;
    end
  end

  task automatic tick(int count);
    repeat (count) @(posedge clk);
    #1;
  endtask

  task automatic stream_frame();
    frame_start = 1'b1;
    tick(1);
    frame_start = 1'b0;
    for (int v = 0; v < 32; v++) begin
      // uneven gaps, and some rows back to back, to vary where a row lands in the transform slot
      tick(v == 0 ? 20 : ((v % 5 == 0) ? 0 : 64 + (v * 13 + frame * 7) % 41));
      if (v == 31) begin
        // the last row follows the last beat, so done comes first
        frame_done = 1'b1;
        done_cycle = cycle;
        tick(1);
        frame_done = 1'b0;
        tick(5);
      end
      for (int u = 0; u < 64; u++) begin
        win_valid = 1'b1;
        win_col = 6'(u);
        win_row = 5'(v);
        win_data = vectors[base + WINDOW_BASE + 64 * v + u][7:0];
        tick(1);
      end
      win_valid = 1'b0;
    end
  endtask

  initial begin
    string path;
    if (!$value$plusargs("vectors=%s", path)) begin
      $fatal(1, "no +vectors= given");
    end
    $readmemh(path, vectors);

    frame_start = 1'b0;
    frame_abort = 1'b0;
    frame_done = 1'b0;
    win_valid = 1'b0;
    win_data = '0;
    win_col = '0;
    win_row = '0;
    nb_req = 1'b0;
    nb_row = '0;
    has_reference = 1'b0;
    rule = 0;
    latency = 1;
    jitter = 0;
    checking = 1'b0;
    tick(5);
    rst_n = 1'b1;
    tick(5);

    for (frame = 0; frame < FRAMES; frame++) begin
      int abort_after;
      int expected_row;
      base = frame * FRAME_WORDS;
      has_reference = vectors[base][0];
      rule = int'(vectors[base + 1]);
      latency = int'(vectors[base + 2]);
      abort_after = int'(vectors[base + 3]);
      jitter = int'(vectors[base + 5]);
      pending.delete();
      pending_cycle.delete();
      expected_row = int'(vectors[base + 4]);
      fwd_count = 0;
      inv_count = 0;
      peak_seen = 1'b0;
      checking = 1'b1;

      stream_frame();

      if (abort_after != 0) begin
        tick(abort_after);
        frame_abort = 1'b1;
        tick(1);
        frame_abort = 1'b0;
        tick(2);
        if (spectrum_busy) begin
          $display("frame %0d: still busy after abort", frame);
          errors++;
        end
        $display("frame %0d: aborted %0d cycles after done, %0d fwd bins seen", frame, abort_after, fwd_count);
        checking = 1'b0;
        tick(100);
        continue;
      end

      if (!has_reference) begin
        wait (!spectrum_busy);
        tick(100);
        if (fwd_count != 2048 || inv_count != 0) begin
          $display("frame %0d: %0d fwd and %0d inv bins without a reference", frame, fwd_count, inv_count);
          errors++;
        end
        $display("frame %0d: no reference, forward range pass ended %0d cycles after done",
                 frame, fwd_last_cycle - done_cycle);
        continue;
      end

      wait (inv_pass_done);
      pass_done_cycle = cycle;
      tick(1);
      if (inv_count != 2048 || peak_row != expected_row) begin
        $display("frame %0d: %0d inv bins, peak row %0d expected %0d", frame, inv_count, peak_row, expected_row);
        errors++;
      end
      tick(7);
      nb_req = 1'b1;
      nb_row = 5'(peak_row);
      tick(1);
      nb_req = 1'b0;
      wait (nb_done);
      nb_done_cycle = cycle;
      tick(1);
      if (inv_count != 2240 || spectrum_busy) begin
        $display("frame %0d: %0d bins with neighbors, busy %0d", frame, inv_count, spectrum_busy);
        errors++;
      end
      $display("frame %0d: peak (u %0d, v %0d) = %0d, done to first fwd %0d, to last fwd %0d, to inverse end %0d, request to neighbors end %0d",
               frame, peak_u, peak_row, peak_value, fwd_last_cycle - done_cycle - 2047, fwd_last_cycle - done_cycle,
               pass_done_cycle - done_cycle, nb_done_cycle - pass_done_cycle - 8);
      tick(50);
    end

    $display("pair queue peak occupancy %0d", max_pairs);
    if (errors != 0) begin
      $display("FAIL %0d mismatches", errors);
      $fatal(1);
    end
    $display("PASS %0d frames", FRAMES);
    $finish;
  end

  initial begin
    #20ms;
    $display("FAIL timeout");
    $fatal(1);
  end

endmodule
