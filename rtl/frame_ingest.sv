module frame_ingest (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [63:0] frame_tdata,
  input  logic        frame_tvalid,
  input  logic        frame_tlast,
  input  logic        frame_tuser,
  output logic        frame_tready,
  input  logic        frame_allow,

  output logic        frame_start,
  output logic        frame_abort,
  output logic        frame_done,

  output logic        bank_we,
  output logic [8:0]  bank_waddr,
  output logic [2:0]  bank_wbyte,
  output logic [63:0] bank_wdata,

  output logic        win_valid,
  output logic [7:0]  win_data,
  output logic [5:0]  win_col,
  output logic [4:0]  win_row,

  output logic        ingest_busy,
  output logic        clock_enable,
  output logic        frame_end,
  output logic        frame_drop
);

  logic        head_valid;
  logic [63:0] head_data;
  logic        head_user;
  logic        head_last;
  logic        skid_valid;
  logic [63:0] skid_data;
  logic        skid_user;
  logic        skid_last;
  logic        input_open;
  logic        closing;
  logic        last_left;

  logic        in_frame;
  logic [11:0] beat_index;

  logic        accept;
  logic        consume;
  logic        write_beat;
  logic        start_now;
  logic        abort_now;
  logic        done_now;
  logic        drop_now;
  logic        row_end_now;
  logic        length_error;
  logic        last_beat;
  logic [11:0] input_beat;

  logic [11:0] row_sum [16][4];
  logic [11:0] row_sum_new [4];
  logic        row_ready;
  logic [4:0]  row_ready_index;
  logic [7:0]  window_mean [64];
  logic        stream_active;
  logic [5:0]  stream_col;
  logic [4:0]  stream_row;

  // input buffer
  // frame_tready depends on state only, so one beat can arrive after the head stalls and waits in the skid
  assign frame_tready = !skid_valid && !closing && (input_open || frame_allow);
  assign accept = frame_tvalid && frame_tready;

  // input side of a frame
  // after a last beat nothing more is taken until a cycle after that beat has left the buffer, because
  // frame_allow is registered and falls one cycle after frame_done
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      input_open <= 1'b0;
      input_beat <= 12'd0;
      closing <= 1'b0;
      last_left <= 1'b0;
    end else begin
      last_left <= consume && head_last;

      // a frame also ends at beat 4095 without tlast, and is dropped there, so the input closes with it
      if (accept && frame_tlast) begin
        input_open <= 1'b0;
      end else if (accept && frame_tuser) begin
        input_open <= 1'b1;
      end else if (accept && input_beat == 12'd4095) begin
        input_open <= 1'b0;
      end

      if (accept) begin
        input_beat <= frame_tuser ? 12'd1 : input_beat + 12'd1;
      end

      if (accept && frame_tlast) begin
        closing <= 1'b1;
      end else if (last_left) begin
        closing <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (!head_valid || consume) begin
      head_valid <= skid_valid || accept;
      skid_valid <= 1'b0;
    end else if (accept) begin
      skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!head_valid || consume) begin
      if (skid_valid) begin
        head_data <= skid_data;
        head_user <= skid_user;
        head_last <= skid_last;
      end else begin
        head_data <= frame_tdata;
        head_user <= frame_tuser;
        head_last <= frame_tlast;
      end
    end else if (accept) begin
      skid_data <= frame_tdata;
      skid_user <= frame_tuser;
      skid_last <= frame_tlast;
    end
  end

  // frame acceptance
  // a first beat inside a frame is held for a cycle while the partial frame is aborted, and then starts
  // the next frame as soon as frame_allow is high
  assign last_beat = beat_index == 12'd4095;
  assign length_error = head_last != last_beat;

  always_comb begin
    consume = 1'b0;
    write_beat = 1'b0;
    start_now = 1'b0;
    abort_now = 1'b0;
    done_now = 1'b0;
    drop_now = 1'b0;

    if (head_valid) begin
      if (in_frame) begin
        if (head_user) begin
          abort_now = 1'b1;
        end else begin
          consume = 1'b1;
          write_beat = 1'b1;
          abort_now = length_error;
          done_now = !length_error && last_beat;
        end
      end else if (frame_allow) begin
        consume = 1'b1;
        if (head_user && head_last) begin
          drop_now = 1'b1;
        end else if (head_user) begin
          write_beat = 1'b1;
          start_now = 1'b1;
        end
      end
    end
  end

  assign row_end_now = write_beat && beat_index[6:0] == 7'h7F && !abort_now;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_frame <= 1'b0;
      beat_index <= 12'd0;
      frame_start <= 1'b0;
      frame_abort <= 1'b0;
      frame_done <= 1'b0;
    end else begin
      // the index rests at 0 between frames, so the write path never waits for frame_allow
      if (abort_now || done_now) begin
        in_frame <= 1'b0;
        beat_index <= 12'd0;
      end else if (write_beat) begin
        in_frame <= 1'b1;
        beat_index <= beat_index + 12'd1;
      end

      frame_start <= start_now;
      frame_abort <= abort_now;
      frame_done <= done_now;
    end
  end

  // the status word's events, counted on clk in status_counters
  assign frame_end = done_now;
  assign frame_drop = abort_now || drop_now;

  // bank write
  // beat k holds range bin k >> 4, beams 8 * (k & 15) + i, and bank j takes byte (j - 2 * (k >> 7)) & 7
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_we <= 1'b0;
    end else begin
      bank_we <= write_beat;
    end
  end

  always_ff @(posedge clk) begin
    logic [127:0] doubled;

    doubled = {head_data, head_data};

    bank_waddr <= {beat_index[3:0], beat_index[11:7]};
    bank_wbyte <= beat_index[6:4];
    bank_wdata <= doubled[128 - 16 * beat_index[8:7] - 1 -: 64];
  end

  // window row sums
  // the sums turn once per beat, so entry 0 always holds the column group of the current beat
  always_comb begin
    logic first_bin;

    first_bin = beat_index[6:4] == 3'd0;

    for (int pair = 0; pair < 4; pair++) begin
      row_sum_new[pair] = (first_bin ? 12'd0 : row_sum[0][pair])
                        + 12'(head_data[16*pair +: 8])
                        + 12'(head_data[16*pair+8 +: 8]);
    end
  end

  always_ff @(posedge clk) begin
    if (write_beat) begin
      for (int group = 0; group < 15; group++) begin
        row_sum[group] <= row_sum[group+1];
      end
      row_sum[15] <= row_sum_new;
    end
  end

  // window row output
  always_ff @(posedge clk) begin
    if (row_ready) begin
      for (int group = 0; group < 16; group++) begin
        for (int pair = 0; pair < 4; pair++) begin
          window_mean[4*group+pair] <= row_sum[group][pair][11:4];
        end
      end
    end else begin
      for (int column = 0; column < 63; column++) begin
        window_mean[column] <= window_mean[column+1];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_ready <= 1'b0;
      row_ready_index <= 5'd0;
      stream_active <= 1'b0;
      stream_col <= 6'd0;
      stream_row <= 5'd0;
    end else begin
      row_ready <= row_end_now;
      row_ready_index <= beat_index[11:7];

      if (abort_now) begin
        stream_active <= 1'b0;
      end else if (row_ready) begin
        stream_active <= 1'b1;
        stream_col <= 6'd0;
        stream_row <= row_ready_index;
      end else if (stream_active) begin
        stream_active <= stream_col != 6'd63;
        stream_col <= stream_col + 6'd1;
      end
    end
  end

  assign win_valid = stream_active;
  assign win_data = window_mean[0];
  assign win_col = stream_col;
  assign win_row = stream_row;

  assign ingest_busy = in_frame || row_ready || stream_active;

  // clock gate enable
  // a head beat that waits for frame_allow outside a frame changes nothing, and the clock may stop.
  // bank_we and the pulses must be back at 0 first because frame_store and the top run on clk
  assign clock_enable = accept
                      || last_left
                      || (head_valid && (in_frame || frame_allow))
                      || bank_we
                      || frame_start
                      || frame_abort
                      || frame_done
                      || row_ready
                      || stream_active;

endmodule
