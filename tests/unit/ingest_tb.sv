module ingest_tb;

  localparam int MAX_BEATS   = 32768;
  localparam int MAX_WINDOW  = 16384;
  localparam int MAX_FRAMES  = 4;
  localparam int VALID_PERCENT = 75;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #4 clk = !clk;

  // vectors
  logic [67:0] stream_words [MAX_BEATS];
  logic [19:0] window_words [MAX_WINDOW];
  logic [63:0] bank_words   [MAX_FRAMES*4096];
  logic [31:0] summary      [7];

  // frame input
  logic [63:0] frame_tdata;
  logic        frame_tvalid;
  logic        frame_tlast;
  logic        frame_tuser;
  logic        frame_tready;
  logic        frame_allow;

  logic        frame_start;
  logic        frame_abort;
  logic        frame_done;
  logic        bank_we;
  logic [8:0]  bank_waddr;
  logic [2:0]  bank_wbyte;
  logic [63:0] bank_wdata;
  logic        win_valid;
  logic [7:0]  win_data;
  logic [5:0]  win_col;
  logic [4:0]  win_row;
  logic        ingest_busy;
  logic        clock_enable;
  logic        ingest_clk;
  logic        frame_end;
  logic        frame_drop;
  logic [63:0] status;
  logic [15:0] frame_count;
  logic [15:0] drop_count;

  logic [7:0]   rd_en;
  logic [71:0]  rd_addr;
  logic [511:0] rd_data;

  // ingest runs on its own gated clock as in the core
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
    .bank_we      (bank_we),
    .bank_waddr   (bank_waddr),
    .bank_wbyte   (bank_wbyte),
    .bank_wdata   (bank_wdata),
    .win_valid    (win_valid),
    .win_data     (win_data),
    .win_col      (win_col),
    .win_row      (win_row),
    .ingest_busy  (ingest_busy),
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

  frame_store u_store (
    .clk        (clk),
    .rst_n      (rst_n),
    .bank_we    (bank_we),
    .bank_waddr (bank_waddr),
    .bank_wbyte (bank_wbyte),
    .bank_wdata (bank_wdata),
    .rd_en      (rd_en),
    .rd_addr    (rd_addr),
    .rd_data    (rd_data)
  );

  int errors = 0;
  int window_errors = 0;
  int stream_count;
  int stream_index;
  int window_count;
  int window_index = 0;
  int starts = 0;
  int aborts = 0;
  int dones = 0;
  int gated = 0;
  int cycles = 0;
  logic engine_busy;
  logic check_release;

  // beat source with random gaps
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_tvalid <= 1'b0;
      stream_index <= 0;
    end else if (!frame_tvalid || frame_tready) begin
      if (stream_index < stream_count && $urandom_range(99) < VALID_PERCENT) begin
        {frame_tuser, frame_tlast, frame_tdata} <= stream_words[stream_index][65:0];
        frame_tvalid <= 1'b1;
        stream_index <= stream_index + 1;
      end else begin
        frame_tvalid <= 1'b0;
      end
    end
  end

  // engine stand-in: busy from a first beat until the frame is aborted or checked
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      engine_busy <= 1'b0;
    end else if (frame_start) begin
      engine_busy <= 1'b1;
    end else if (frame_abort || check_release) begin
      engine_busy <= 1'b0;
    end
  end

  assign frame_allow = rst_n && !engine_busy;

  // pulses and window stream
  always @(posedge clk) begin
    if (rst_n) begin
      starts <= starts + int'(frame_start);
      aborts <= aborts + int'(frame_abort);
      dones <= dones + int'(frame_done);
      gated <= gated + int'(!clock_enable);
      cycles <= cycles + 1;

      if (win_valid) begin
        if (window_index >= window_count) begin
          $display("FAIL window: extra value row %0d col %0d", win_row, win_col);
          window_errors <= window_errors + 1;
        end else if ({win_row, win_col, win_data} != {window_words[window_index][18:14],
                                                       window_words[window_index][13:8],
                                                       window_words[window_index][7:0]}) begin
          if (window_errors < 10) begin
            $display("FAIL window %0d: got row %0d col %0d mean %0d, expected row %0d col %0d mean %0d",
                     window_index, win_row, win_col, win_data, window_words[window_index][18:14],
                     window_words[window_index][13:8], window_words[window_index][7:0]);
          end
          window_errors <= window_errors + 1;
        end
        window_index <= window_index + 1;
      end
    end
  end

  // bank contents after a good frame
  task automatic check_banks(input int frame);
    logic [63:0] expected;

    rd_en = 8'hFF;
    for (int address = 0; address < 513; address++) begin
      rd_addr = {8{9'(address)}};
      if (address >= 512) begin
        rd_en = 8'h00;
      end
      @(posedge clk);
      #1;
      if (frame_tready) begin
        $display("FAIL frame_tready high between frames with frame_allow low");
        errors++;
      end
      // data requested before the last edge is in the read register now
      if (address >= 1) begin
        for (int bank = 0; bank < 8; bank++) begin
          expected = bank_words[frame*4096 + bank*512 + address - 1];
          if (rd_data[64*bank +: 64] !== expected) begin
            if (errors < 10) begin
              $display("FAIL frame %0d bank %0d word %0d: got %016x expected %016x",
                       frame, bank, address - 1, rd_data[64*bank +: 64], expected);
            end
            errors++;
          end
        end
      end
    end
    rd_en = 8'h00;
  endtask

  initial begin
    string dir;
    int frames;

    if (!$value$plusargs("vectors=%s", dir)) begin
      $fatal(1, "FAIL no +vectors=DIR");
    end
    $readmemh({dir, "/stream.hex"}, stream_words);
    $readmemh({dir, "/window.hex"}, window_words);
    $readmemh({dir, "/banks.hex"}, bank_words);
    $readmemh({dir, "/summary.hex"}, summary);
    stream_count = int'(summary[0]);
    window_count = int'(summary[1]);
    frames = int'(summary[2]);

    rd_en = 8'h00;
    rd_addr = '0;
    check_release = 1'b0;
    repeat (4) @(posedge clk);
    #1;
    rst_n = 1'b1;

    for (int frame = 0; frame < frames; frame++) begin
      @(posedge clk iff frame_done);
      @(negedge clk iff !ingest_busy);
      check_banks(frame);
      check_release = 1'b1;
      @(posedge clk);
      #1;
      check_release = 1'b0;
    end

    repeat (200) @(posedge clk);
    errors += window_errors;

    if (stream_index != stream_count) begin
      $display("FAIL %0d of %0d beats taken", stream_index, stream_count);
      errors++;
    end
    if (window_index != window_count) begin
      $display("FAIL %0d of %0d window values", window_index, window_count);
      errors++;
    end
    if (starts != int'(summary[3]) || aborts != int'(summary[4]) || dones != frames) begin
      $display("FAIL pulses: start %0d abort %0d done %0d, expected %0d %0d %0d",
               starts, aborts, dones, summary[3], summary[4], frames);
      errors++;
    end
    if (frame_count != summary[5][15:0] || drop_count != summary[6][15:0]) begin
      $display("FAIL counters: completed %0d dropped %0d, expected %0d %0d",
               frame_count, drop_count, summary[5], summary[6]);
      errors++;
    end

    if (errors == 0) begin
      $display("PASS ingest: %0d beats, %0d window values, %0d frames checked in the banks, %0d dropped, clock off %0d of %0d cycles",
               stream_count, window_count, frames, drop_count, gated, cycles);
      $finish;
    end else begin
      $fatal(1, "FAIL ingest: %0d errors", errors);
    end
  end

  initial begin
    #2_000_000;
    $fatal(1, "FAIL ingest: timeout");
  end

endmodule
