module warp_lane #(
  parameter int LANE = 0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [15:0]  heading,
  input  logic [23:0]  pos_x,
  input  logic [23:0]  pos_y,
  input  logic [15:0]  fan_half,
  input  logic [15:0]  beam_scale,
  input  logic [15:0]  range_scale,
  input  logic [7:0]   range_min,
  input  logic         task_valid,
  output logic         task_ready,
  input  logic [10:0]  task_tile_x,
  input  logic [10:0]  task_tile_y,
  input  logic [4:0]   task_row,
  input  logic [2:0]   task_slot,
  output logic [3:0]   lane_req_valid,
  output logic [11:0]  lane_req_bank,
  output logic [35:0]  lane_req_addr,
  input  logic [3:0]   lane_req_grant,
  input  logic [3:0]   lane_ret_valid,
  input  logic [255:0] lane_ret_data,
  output logic         creq_valid,
  output logic         creq_we,
  output logic [10:0]  creq_addr,
  output logic [63:0]  creq_wdata,
  input  logic         cgnt,
  input  logic         crsp_valid,
  input  logic [63:0]  crsp_data,
  output logic         row_done,
  output logic [2:0]   row_done_slot,
  output logic         lane_busy
);

  localparam int BUFFERS = 4;
  localparam int INDEX = $clog2(BUFFERS);
  localparam int RETURN_DELAY = 3;
  localparam int TRAIL = 4;
  localparam int SAMPLE = 3;
  localparam int TAIL = 4;

  typedef struct packed {
    logic       in_frame;
    logic [6:0] beam;
    logic [7:0] range;
    logic [2:0] bank;
    logic [7:0] beam_fraction;
    logic [7:0] range_fraction;
  } cell_entry_t;

  typedef struct packed {
    logic       in_frame;
    logic [1:0] entry;
    logic       word_cross;
    logic [2:0] lane_byte;
    logic [7:0] beam_fraction;
    logic [7:0] range_fraction;
  } cell_trail_t;

  // ring pointers carry a lap bit above the index
  function automatic logic [INDEX:0] step(input logic [INDEX:0] pointer);
    if (pointer[INDEX-1:0] == INDEX'(BUFFERS - 1)) begin
      return {!pointer[INDEX], {INDEX{1'b0}}};
    end
    return pointer + 1'b1;
  endfunction

  // task queue
  logic [10:0] queue_tile_x [2];
  logic [10:0] queue_tile_y [2];
  logic [4:0]  queue_row    [2];
  logic [2:0]  queue_slot   [2];
  logic [1:0]  task_head;
  logic [1:0]  task_tail;
  logic [1:0]  cell_task;
  logic [1:0]  read_task;
  logic [1:0]  free_task;
  logic        task_accept;
  logic        task_release;

  assign task_ready = (task_tail - task_head) != 2'd2;
  assign task_accept = task_valid && task_ready;
  assign task_release = (task_head != task_tail) && (task_head != cell_task) && (task_head != read_task)
                        && (task_head != free_task);

  always_ff @(posedge clk) begin
    if (task_accept) begin
      queue_tile_x[task_tail[0]] <= task_tile_x;
      queue_tile_y[task_tail[0]] <= task_tile_y;
      queue_row[task_tail[0]] <= task_row;
      queue_slot[task_tail[0]] <= task_slot;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      task_head <= 2'd0;
      task_tail <= 2'd0;
    end else begin
      if (task_accept) begin
        task_tail <= task_tail + 2'd1;
      end
      if (task_release) begin
        task_head <= task_head + 2'd1;
      end
    end
  end

  // cell generator
  // Cells carry no column or buffer index. Every cell of a task passes every
  // stage in order, so the stages that need them keep their own counters.
  logic        advance;
  logic        cell_active;
  logic [4:0]  cell_x;
  logic [23:0] cell_dx;
  logic [23:0] cell_dy;

  assign cell_active = cell_task != task_tail;
  assign cell_dx = {queue_tile_x[cell_task[0]], cell_x, 8'h80} - pos_x;
  assign cell_dy = {queue_tile_y[cell_task[0]], queue_row[cell_task[0]], 8'h80} - pos_y;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cell_task <= 2'd0;
      cell_x <= 5'd0;
    end else if (advance && cell_active) begin
      cell_x <= cell_x + 5'd1;
      if (cell_x == 5'd31) begin
        cell_task <= cell_task + 2'd1;
      end
    end
  end

  // the coordinate pipeline moves only on advance
  logic        pipeline_clk;

  clock_gate u_pipeline_gate (
    .clk         (clk),
    .enable      (advance),
    .test_enable (scan_en),
    .reset_n     (rst_n),
    .gated_clk   (pipeline_clk)
  );

  // polar coordinates
  logic        polar_valid;
  logic        polar_outside;
  logic [21:0] polar_rho;
  logic [15:0] polar_phi;

  lane_cordic u_cordic (
    .clk        (pipeline_clk),
    .rst_n      (rst_n),
    .in_valid   (cell_active),
    .in_x       (cell_dx),
    .in_y       (cell_dy),
    .out_valid  (polar_valid),
    .out_outside(polar_outside),
    .out_rho    (polar_rho),
    .out_phi    (polar_phi)
  );

  // frame coordinates
  logic        scaled_valid;
  logic        scaled_inside;
  logic [6:0]  scaled_beam;
  logic [7:0]  scaled_beam_fraction;
  logic [7:0]  scaled_range;
  logic [7:0]  scaled_range_fraction;

  lane_scale u_scale (
    .clk               (pipeline_clk),
    .rst_n             (rst_n),
    .heading           (heading),
    .fan_half          (fan_half),
    .beam_scale        (beam_scale),
    .range_scale       (range_scale),
    .range_min         (range_min),
    .in_valid          (polar_valid),
    .in_outside        (polar_outside),
    .in_rho            (polar_rho),
    .in_phi            (polar_phi),
    .out_valid         (scaled_valid),
    .out_inside        (scaled_inside),
    .out_beam          (scaled_beam),
    .out_beam_fraction (scaled_beam_fraction),
    .out_range         (scaled_range),
    .out_range_fraction(scaled_range_fraction)
  );

  // bank word fields
  cell_entry_t scaled_entry;

  always_comb begin
    scaled_entry.in_frame = scaled_inside;
    scaled_entry.beam = scaled_beam;
    scaled_entry.range = scaled_range;
    scaled_entry.bank = scaled_beam[2:0] + {scaled_range[4:3], 1'b0};
    scaled_entry.beam_fraction = scaled_beam_fraction;
    scaled_entry.range_fraction = scaled_range_fraction;
  end

  // fetch queue
  // the head entry is the fetch stage, and the second entry lets the upstream
  // enable come from a register instead of the bank grants.
  // Arrays whose entries load on clocks of their own are packed, so that they
  // read as registers and not as a memory with write ports on several clocks.
  // Their ranges ascend, so that their bits lie as those of an unpacked array.
  cell_entry_t [0:1] waiting;
  logic [1:0]  waiting_count;
  logic        waiting_write;
  logic        waiting_read;
  logic        waiting_push;
  logic        leave;
  cell_entry_t head;
  logic        head_valid;
  logic [6:0]  head_beam_next;
  logic [4:0]  head_word;
  logic [4:0]  head_word_next;
  logic        head_word_cross;

  assign advance = waiting_count != 2'd2;
  assign waiting_push = advance && scaled_valid;
  assign head = waiting[waiting_read];
  assign head_valid = waiting_count != 2'd0;
  assign head_beam_next = head.beam + 7'd1;
  assign head_word = head.range[7:3];
  assign head_word_next = head.range[7:3] + 5'd1;
  assign head_word_cross = &head.range[2:0];

  for (genvar e = 0; e < 2; e++) begin : g_waiting
    logic entry_clk;

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (waiting_push && waiting_write == 1'(e)),
      .test_enable (scan_en),
      .reset_n     (rst_n),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      waiting[e] <= scaled_entry;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      waiting_count <= 2'd0;
      waiting_write <= 1'b0;
      waiting_read <= 1'b0;
    end else begin
      waiting_count <= waiting_count + {1'b0, waiting_push} - {1'b0, leave};
      if (waiting_push) begin
        waiting_write <= !waiting_write;
      end
      if (leave) begin
        waiting_read <= !waiting_read;
      end
    end
  end

  // held bank words
  // The four words of a neighborhood lie in four consecutive banks, so the word
  // of bank j is requested on slot j & 3 and kept in held entry j & 3. The bank
  // returns then need no steering into the entries.
  logic [3:0]  held_valid;
  logic [6:0]  held_beam  [4];
  logic [4:0]  held_word  [4];
  logic [0:3][63:0] held_data;
  logic [1:0]  corner     [4];
  logic [6:0]  want_beam  [4];
  logic [4:0]  want_word  [4];
  logic [3:0]  slot_used;
  logic [3:0]  beam_match;
  logic [3:0]  word_match;
  logic [3:0]  slot_hit;
  logic [3:0]  slot_granted;

  // corner 0 is (b, r), 1 is (b+1, r), 2 is (b, r+1) and 3 is (b+1, r+1)
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      corner[s] = 2'(s) - head.bank[1:0];
      want_beam[s] = corner[s][0] ? head_beam_next : head.beam;
      want_word[s] = corner[s][1] ? head_word_next : head_word;
      slot_used[s] = head_valid && head.in_frame && (!corner[s][1] || head_word_cross);
      // both compares are made ahead of the corner select to keep the grant path short
      beam_match[s] = corner[s][0] ? held_beam[s] == head_beam_next : held_beam[s] == head.beam;
      word_match[s] = corner[s][1] ? held_word[s] == head_word_next : held_word[s] == head_word;
      slot_hit[s] = held_valid[s] && beam_match[s] && word_match[s];
      lane_req_valid[s] = slot_used[s] && !slot_hit[s];
      lane_req_bank[3*s +: 3] = head.bank + {1'b0, corner[s]};
      lane_req_addr[9*s +: 9] = {want_beam[s][6:3], want_word[s]};
    end
  end

  assign slot_granted = lane_req_valid & lane_req_grant;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int e = 0; e < 4; e++) begin
        held_valid[e] <= 1'b0;
      end
    end else begin
      for (int s = 0; s < 4; s++) begin
        if (slot_granted[s]) begin
          held_valid[s] <= 1'b1;
        end
      end
      // the banks are rewritten by the next frame while every lane is idle
      if (!lane_busy) begin
        for (int e = 0; e < 4; e++) begin
          held_valid[e] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 4; s++) begin
      if (slot_granted[s]) begin
        held_beam[s] <= want_beam[s];
        held_word[s] <= want_word[s];
      end
    end
  end

  // bank returns
  logic [RETURN_DELAY:1][3:0] return_pending;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 1; k <= RETURN_DELAY; k++) begin
        return_pending[k] <= 4'd0;
      end
    end else begin
      return_pending[1] <= slot_granted;
      for (int k = 2; k <= RETURN_DELAY; k++) begin
        return_pending[k] <= return_pending[k-1];
      end
    end
  end

  for (genvar s = 0; s < 4; s++) begin : g_held
    logic held_clk;

    clock_gate u_held_gate (
      .clk         (clk),
      .enable      (return_pending[RETURN_DELAY][s]),
      .test_enable (scan_en),
      .reset_n     (rst_n),
      .gated_clk   (held_clk)
    );

    always_ff @(posedge held_clk) begin
      held_data[s] <= lane_ret_data[64*s +: 64];
    end
  end

  // fetch stage
  logic [INDEX:0] fetch_buffer;
  logic [1:0]     fetch_column;
  logic [INDEX:0] load_buffer;
  logic           buffer_ready;

  assign buffer_ready = fetch_buffer != load_buffer;
  assign leave = head_valid && buffer_ready && ((lane_req_valid & ~lane_req_grant) == 4'd0);

  // trail to the held words
  // a cell reads the held words four cycles after it leaves, when the data of
  // its last granted request has just been registered.
  logic [TRAIL:1] trail_valid;
  cell_trail_t trail       [1:TRAIL];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_buffer <= '0;
      fetch_column <= 2'd0;
      for (int k = 1; k <= TRAIL; k++) begin
        trail_valid[k] <= 1'b0;
      end
    end else begin
      if (leave) begin
        fetch_column <= fetch_column + 2'd1;
        if (fetch_column == 2'd3) begin
          fetch_buffer <= step(fetch_buffer);
        end
      end
      trail_valid[1] <= leave;
      for (int k = 2; k <= TRAIL; k++) begin
        trail_valid[k] <= trail_valid[k-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    trail[1].in_frame <= head.in_frame;
    trail[1].entry <= head.bank[1:0];
    trail[1].word_cross <= head_word_cross;
    trail[1].lane_byte <= head.range[2:0];
    trail[1].beam_fraction <= head.beam_fraction;
    trail[1].range_fraction <= head.range_fraction;
    for (int k = 2; k <= TRAIL; k++) begin
      trail[k] <= trail[k-1];
    end
  end

  // neighborhood samples
  // bytes are picked in every held word before the words are put in corner
  // order, and when the neighborhood crosses a word, the next byte wraps to byte 0
  // of the words two entries on.
  logic [2:0]  next_byte;
  logic [1:0]  next_entry;
  logic [7:0]  this_bin [4];
  logic [7:0]  next_bin [4];

  assign next_byte = trail[TRAIL].lane_byte + 3'd1;
  assign next_entry = trail[TRAIL].entry + {trail[TRAIL].word_cross, 1'b0};

  always_comb begin
    for (int e = 0; e < 4; e++) begin
      this_bin[e] = held_data[e][8*trail[TRAIL].lane_byte +: 8];
      next_bin[e] = held_data[e][8*next_byte +: 8];
    end
  end

  // interpolation and blend
  logic [TAIL:0] tail_valid;
  logic [TAIL:0] tail_inside;
  logic [7:0] sample;
  logic [7:0] new_intensity;
  logic [7:0] new_count;
  logic [15:0] old_cell;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k <= TAIL; k++) begin
        tail_valid[k] <= 1'b0;
      end
    end else begin
      tail_valid[0] <= trail_valid[TRAIL];
      for (int k = 1; k <= TAIL; k++) begin
        tail_valid[k] <= tail_valid[k-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    tail_inside[0] <= trail[TRAIL].in_frame;
    for (int k = 1; k <= TAIL; k++) begin
      tail_inside[k] <= tail_inside[k-1];
    end
  end

  lane_interp u_interp (
    .clk           (clk),
    .s00           (this_bin[trail[TRAIL].entry]),
    .s10           (this_bin[trail[TRAIL].entry + 2'd1]),
    .s01           (next_bin[next_entry]),
    .s11           (next_bin[next_entry + 2'd1]),
    .beam_fraction (trail[TRAIL].beam_fraction),
    .range_fraction(trail[TRAIL].range_fraction),
    .sample        (sample)
  );

  logic [0:BUFFERS-1][63:0] word_buffer;
  logic [63:0]      sample_word;
  logic [INDEX:0]   sample_buffer;
  logic [1:0]       sample_column;

  assign old_cell = sample_word[16*sample_column +: 16];

  lane_blend u_blend (
    .clk          (clk),
    .sample       (sample),
    .intensity    (old_cell[7:0]),
    .count        (old_cell[15:8]),
    .new_intensity(new_intensity),
    .new_count    (new_count)
  );

  // tile word buffers
  logic [INDEX:0]  alloc_buffer;
  logic [INDEX:0]  blend_buffer;
  logic [1:0]      blend_column;
  logic [INDEX:0]  free_buffer;
  logic [INDEX-1:0] free_index;
  logic [BUFFERS-1:0] buffer_modified;
  logic [63:0] free_word;
  logic        free_modified;
  logic [2:0]  free_group;
  logic [2:0]  read_group;
  logic        read_active;
  logic        buffers_full;
  logic        free_pending;
  logic        write_request;
  logic        read_request;
  logic        skip;
  logic        release_buffer;
  logic        read_granted;
  logic [RETURN_DELAY:1] read_pending;
  logic        blend_write;

  assign free_index = free_buffer[INDEX-1:0];

  // reads decoded by hand because BUFFERS need not be a power of two
  always_comb begin
    free_word = '0;
    free_modified = 1'b0;
    sample_word = '0;
    for (int e = 0; e < BUFFERS; e++) begin
      if (free_index == INDEX'(e)) begin
        free_word = word_buffer[e];
        free_modified = buffer_modified[e];
      end
      if (sample_buffer[INDEX-1:0] == INDEX'(e)) begin
        sample_word = word_buffer[e];
      end
    end
  end

  assign read_active = read_task != task_tail;
  assign buffers_full = alloc_buffer == {!free_buffer[INDEX], free_buffer[INDEX-1:0]};
  assign free_pending = free_buffer != blend_buffer;
  assign write_request = free_pending && free_modified;
  assign skip = free_pending && !free_modified;
  assign read_request = read_active && !buffers_full && !write_request;
  assign read_granted = read_request && cgnt;
  assign release_buffer = skip || (write_request && cgnt);
  assign blend_write = tail_valid[TAIL] && tail_inside[TAIL];

  // cache port, writes first
  assign creq_valid = write_request || read_request;
  assign creq_we = write_request;
  assign creq_addr = write_request ? {queue_slot[free_task[0]], queue_row[free_task[0]], free_group}
                                   : {queue_slot[read_task[0]], queue_row[read_task[0]], read_group};
  assign creq_wdata = free_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_task <= 2'd0;
      read_group <= 3'd0;
      free_task <= 2'd0;
      free_group <= 3'd0;
      alloc_buffer <= '0;
      load_buffer <= '0;
      sample_buffer <= '0;
      sample_column <= 2'd0;
      blend_buffer <= '0;
      blend_column <= 2'd0;
      free_buffer <= '0;
      read_pending <= '0;
      buffer_modified <= '0;
    end else begin
      read_pending <= {read_pending[RETURN_DELAY-1:1], read_granted};
      if (read_granted) begin
        alloc_buffer <= step(alloc_buffer);
        read_group <= read_group + 3'd1;
        buffer_modified[alloc_buffer[INDEX-1:0]] <= 1'b0;
        if (read_group == 3'd7) begin
          read_task <= read_task + 2'd1;
        end
      end
      if (read_pending[RETURN_DELAY]) begin
        load_buffer <= step(load_buffer);
      end
      if (tail_valid[SAMPLE]) begin
        sample_column <= sample_column + 2'd1;
        if (sample_column == 2'd3) begin
          sample_buffer <= step(sample_buffer);
        end
      end
      if (blend_write) begin
        buffer_modified[blend_buffer[INDEX-1:0]] <= 1'b1;
      end
      if (tail_valid[TAIL]) begin
        blend_column <= blend_column + 2'd1;
        if (blend_column == 2'd3) begin
          blend_buffer <= step(blend_buffer);
        end
      end
      if (release_buffer) begin
        free_buffer <= step(free_buffer);
        free_group <= free_group + 3'd1;
        if (free_group == 3'd7) begin
          free_task <= free_task + 2'd1;
        end
      end
    end
  end

  // one gate for each column of each buffer, which loads a returned word or a blended cell
  // a blended cell wins over a word returned in the same cycle
  for (genvar e = 0; e < BUFFERS; e++) begin : g_word
    for (genvar c = 0; c < 4; c++) begin : g_column
      logic load_column;
      logic blend_column_write;
      logic column_clk;

      assign load_column = read_pending[RETURN_DELAY] && load_buffer[INDEX-1:0] == INDEX'(e);
      assign blend_column_write = blend_write && blend_buffer[INDEX-1:0] == INDEX'(e) && blend_column == 2'(c);

      clock_gate u_column_gate (
        .clk         (clk),
        .enable      (load_column || blend_column_write),
        .test_enable (scan_en),
        .reset_n     (rst_n),
        .gated_clk   (column_clk)
      );

      always_ff @(posedge column_clk) begin
        if (blend_column_write) begin
          word_buffer[e][16*c +: 16] <= {new_count, new_intensity};
        end else begin
          word_buffer[e][16*c +: 16] <= crsp_data[16*c +: 16];
        end
      end
    end
  end

  // row completion
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_done <= 1'b0;
      row_done_slot <= 3'd0;
    end else begin
      row_done <= release_buffer && free_group == 3'd7;
      row_done_slot <= queue_slot[free_task[0]];
    end
  end

  // occupancy
  logic [5:0] in_flight;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_flight <= 6'd0;
    end else begin
      in_flight <= in_flight + {5'd0, advance && cell_active} - {5'd0, tail_valid[TAIL]};
    end
  end

  assign lane_busy = (task_head != task_tail) || (in_flight != 6'd0) || (alloc_buffer != free_buffer);

  // fixed return latency
  assert property (@(posedge clk) disable iff (!rst_n) (return_pending[RETURN_DELAY] & ~lane_ret_valid) == 4'd0)
    else $error("lane %0d: bank word missing in its return cycle", LANE);
  assert property (@(posedge clk) disable iff (!rst_n) read_pending[RETURN_DELAY] |-> crsp_valid)
    else $error("lane %0d: tile word missing in its return cycle", LANE);

endmodule
