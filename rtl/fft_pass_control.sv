module fft_pass_control (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        frame_start,
  input  logic        frame_abort,
  input  logic        frame_done,
  input  logic        window_valid,
  input  logic        window_first,
  input  logic        has_reference,
  input  logic        nb_req,
  input  logic [4:0]  nb_row,
  input  logic        pair_valid,
  input  logic        pairs_done,
  output logic        size64,
  output logic        inverse,
  output logic        feed_valid,
  output logic [5:0]  pipe_tag,
  output logic        feed_window,
  output logic        feed_high,
  output logic        feed_held,
  output logic        rd_en,
  output logic        rd_macro,
  output logic [8:0]  rd_addr,
  output logic        pair_clear,
  output logic        pair_pop,
  output logic        out_valid,
  output logic [10:0] out_index,
  output logic [4:0]  out_row,
  output logic        write_bearing,
  output logic        to_correlator,
  output logic        phasor_pairs,
  output logic        transform_pairs,
  output logic        to_peak,
  output logic        neighbor,
  output logic        turn,
  output logic        load_shift,
  output logic        bearing_done,
  output logic        neighbor_done,
  output logic        busy
);

  typedef enum logic [2:0] {
    IDLE,
    BEARING_FWD,
    RANGE_FWD,
    RANGE_INV,
    BEARING_INV,
    WAIT_NEIGHBOR,
    NEIGHBOR,
    TURN
  } state_t;

  // cycles from a feed to its output, 7 registers plus the feedback delays, for both sizes
  localparam int LATENCY = 7 + 63;
  localparam int SHORT = LATENCY - 64;

  state_t state;
  state_t next_pass;
  logic even;
  logic [5:0] tag;
  logic tag_running;
  logic [SHORT-1:0] valid_line;
  logic delayed;
  logic [6:0] run_length;
  logic [6:0] since_run;
  logic [6:0] since_run_next;
  logic [10:0] out_count;
  logic [11:0] total;
  logic [11:0] read_count;
  logic outputs_done;
  logic done_seen;
  logic has_reference_q;
  logic [4:0] peak_row;
  logic range_pass;
  logic buffer_pass;
  logic feeding;
  logic read_issue;
  logic [5:0] read_u;
  logic [4:0] read_v;
  logic last_output;
  logic pass_over;
  logic clear;
  logic row_start;

  // read flags by cycle after the request
  logic r1_valid;
  logic r1_half;
  logic r1_range;
  logic r2_valid;
  logic r2_half;
  logic r2_range;
  logic r3_high;

  assign range_pass = (state == RANGE_FWD) || (state == RANGE_INV);
  assign buffer_pass = range_pass || (state == BEARING_INV) || (state == NEIGHBOR);
  assign size64 = !range_pass;
  assign inverse = (state == RANGE_INV) || (state == BEARING_INV) || (state == NEIGHBOR);
  assign total = (state == NEIGHBOR) ? 12'd192 : 12'd2048;

  assign write_bearing = state == BEARING_FWD;
  assign to_correlator = state == RANGE_FWD;
  assign phasor_pairs = (state == RANGE_FWD) && has_reference_q;
  assign transform_pairs = state == RANGE_INV;
  assign to_peak = (state == BEARING_INV) || (state == NEIGHBOR);
  assign neighbor = state == NEIGHBOR;
  assign busy = (state != IDLE) || bearing_done || neighbor_done;

  // pipeline feed, a transform starts at tag 0
  assign feeding = ((state == BEARING_FWD) && window_valid) || (buffer_pass && (r2_valid || r3_high));
  assign feed_valid = feeding;
  assign feed_window = state == BEARING_FWD;

  // a window row may restart the tag anywhere, because every stage carries its own tag and the
  // previous row has fully entered the pipeline by then
  assign row_start = (state == BEARING_FWD) && window_valid && window_first;
  assign pipe_tag = row_start ? 6'd0 : tag;

  // a read word feeds its low or only half as it arrives, and a range pass its high half next
  assign feed_high = r2_valid && !r2_range && r2_half;
  assign feed_held = r3_high;

  // output valid, the feed flag delayed by the latency
  // feeds come in runs of at least 64 cycles, so the last 64 cycles of the delay are found from
  // the length of the current run and the time since the previous run ended
  assign delayed = valid_line[SHORT-1];
  assign since_run_next = (run_length != '0 && !delayed) ? 7'd1 : (since_run == 7'd65 ? 7'd65 : since_run + 7'd1);
  assign out_valid = (write_bearing || buffer_pass)
                     && ((delayed && run_length >= 7'd64) || since_run_next <= 7'd64);
  assign out_index = out_count;

  // buffer reads, range passes on even cycles only
  always_comb begin
    read_issue = 1'b0;
    read_u = read_count[5:0];
    read_v = read_count[10:6];
    if (range_pass) begin
      read_issue = even && (read_count < 12'd1024);
      read_u = read_count[9:4];
      read_v = {read_count[3:0], 1'b0};
    end else if (state == BEARING_INV) begin
      read_issue = read_count < 12'd2048;
    end else if (state == NEIGHBOR) begin
      read_issue = read_count < 12'd192;
      read_v = peak_row + 5'(read_count[7:6]) - 5'd1;
    end
  end

  // requests go straight to the macros, reads on even cycles and pair writes on odd ones
  assign rd_en = read_issue;
  assign rd_macro = read_u[0];
  assign rd_addr = {read_u[5:1], read_v[4:1]};

  assign pair_pop = !even && pair_valid && (phasor_pairs || transform_pairs);
  assign pair_clear = clear;

  assign last_output = out_valid && (out_index == 11'(total - 12'd1));
  assign out_row = (state == NEIGHBOR) ? peak_row + 5'(out_index[7:6]) - 5'd1 : out_index[10:6];

  always_comb begin
    pass_over = 1'b0;
    case (state)
      BEARING_FWD: pass_over = (outputs_done || last_output) && (done_seen || frame_done);
      RANGE_FWD: pass_over = has_reference_q ? pairs_done : last_output;
      RANGE_INV: pass_over = pairs_done;
      BEARING_INV: pass_over = last_output;
      NEIGHBOR: pass_over = last_output;
      default: pass_over = 1'b0;
    endcase
  end

  assign turn = state == TURN;
  assign load_shift = turn && (next_pass != NEIGHBOR);
  assign clear = turn || frame_start;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      even <= 1'b1;
    end else begin
      even <= !even;
    end
  end

  // pass sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      next_pass <= IDLE;
      done_seen <= 1'b0;
      has_reference_q <= 1'b0;
      peak_row <= '0;
      bearing_done <= 1'b0;
      neighbor_done <= 1'b0;
    end else begin
      bearing_done <= 1'b0;
      neighbor_done <= 1'b0;

      if (frame_start) begin
        state <= BEARING_FWD;
        done_seen <= 1'b0;
      end else if (frame_abort) begin
        state <= IDLE;
      end else begin
        if (frame_done) begin
          done_seen <= 1'b1;
        end

        case (state)
          BEARING_FWD: begin
            if (pass_over) begin
              state <= TURN;
              next_pass <= RANGE_FWD;
            end
          end

          RANGE_FWD: begin
            if (pass_over) begin
              state <= has_reference_q ? TURN : IDLE;
              next_pass <= RANGE_INV;
            end
          end

          RANGE_INV: begin
            if (pass_over) begin
              state <= TURN;
              next_pass <= BEARING_INV;
            end
          end

          BEARING_INV: begin
            if (pass_over) begin
              state <= WAIT_NEIGHBOR;
              bearing_done <= 1'b1;
            end
          end

          WAIT_NEIGHBOR: begin
            if (nb_req) begin
              state <= TURN;
              next_pass <= NEIGHBOR;
              peak_row <= nb_row;
            end
          end

          NEIGHBOR: begin
            if (pass_over) begin
              state <= IDLE;
              neighbor_done <= 1'b1;
            end
          end

          TURN: begin
            state <= next_pass;
            if (next_pass == RANGE_FWD) begin
              has_reference_q <= has_reference;
            end
          end

          default: state <= IDLE;
        endcase
      end
    end
  end

  // counters and read requests
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag <= '0;
      tag_running <= 1'b0;
      valid_line <= '0;
      run_length <= '0;
      since_run <= 7'd65;
      out_count <= '0;
      read_count <= '0;
      outputs_done <= 1'b0;
      r1_valid <= 1'b0;
      r1_half <= 1'b0;
      r1_range <= 1'b0;
      r2_valid <= 1'b0;
      r2_half <= 1'b0;
      r2_range <= 1'b0;
      r3_high <= 1'b0;
    end else if (clear || frame_abort) begin
      tag <= '0;
      tag_running <= frame_start;
      valid_line <= '0;
      run_length <= '0;
      since_run <= 7'd65;
      out_count <= '0;
      read_count <= '0;
      outputs_done <= 1'b0;
      r1_valid <= 1'b0;
      r2_valid <= 1'b0;
      r3_high <= 1'b0;
    end else begin
      // the forward bearing tag runs from frame start, the others from their first feed
      if (tag_running || feeding) begin
        tag <= pipe_tag + 6'd1;
        tag_running <= 1'b1;
      end

      valid_line <= {valid_line[SHORT-2:0], feeding};
      run_length <= !delayed ? '0 : (run_length == 7'd64 ? 7'd64 : run_length + 7'd1);
      since_run <= since_run_next;

      if (out_valid) begin
        out_count <= out_count + 11'd1;
      end

      if (last_output) begin
        outputs_done <= 1'b1;
      end

      if (read_issue) begin
        read_count <= read_count + 12'd1;
      end

      r1_valid <= read_issue;
      r1_half <= read_v[0];
      r1_range <= range_pass;
      r2_valid <= r1_valid;
      r2_half <= r1_half;
      r2_range <= r1_range;
      r3_high <= r2_valid && r2_range;
    end
  end

  feeds_in_long_runs : assert property (@(posedge clk) disable iff (!rst_n)
    (run_length != '0) && !delayed |-> run_length == 7'd64);

  // window rows are checked in the engine, because an abort can cut one short
  transform_contiguous : assert property (@(posedge clk) disable iff (!rst_n)
    buffer_pass && feeding && (tag != 6'd63) && !clear && !frame_abort |=> feeding);

endmodule
