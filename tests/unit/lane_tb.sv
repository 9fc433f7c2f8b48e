module lane_tb #(
  parameter int LANES = 1,
  parameter int DENY_PERCENT = 30
);

  localparam int MAX_WARPS = 16;
  localparam int MAX_TASKS = 4096;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #4 clk = !clk;

  // vectors
  logic [31:0] settings_words [MAX_WARPS*8];
  logic [31:0] task_words     [MAX_TASKS];
  logic [63:0] bank_words     [MAX_WARPS*4096];
  logic [63:0] cache_in       [MAX_WARPS*2048];
  logic [63:0] cache_out      [MAX_WARPS*2048];

  // lane inputs
  logic [15:0] heading;
  logic [23:0] pos_x;
  logic [23:0] pos_y;
  logic [15:0] fan_half;
  logic [15:0] beam_scale;
  logic [15:0] range_scale;
  logic [7:0]  range_min;

  logic [LANES-1:0]     task_valid;
  logic [LANES-1:0]     task_ready;
  logic [10:0]          task_tile_x;
  logic [10:0]          task_tile_y;
  logic [4:0]           task_row;
  logic [2:0]           task_slot;
  logic [4*LANES-1:0]   req_valid;
  logic [12*LANES-1:0]  req_bank;
  logic [36*LANES-1:0]  req_addr;
  logic [4*LANES-1:0]   req_grant;
  logic [4*LANES-1:0]   ret_valid;
  logic [256*LANES-1:0] ret_data;
  logic [LANES-1:0]     creq_valid;
  logic [LANES-1:0]     creq_we;
  logic [11*LANES-1:0]  creq_addr;
  logic [64*LANES-1:0]  creq_wdata;
  logic [LANES-1:0]     cgnt;
  logic [LANES-1:0]     crsp_valid;
  logic [64*LANES-1:0]  crsp_data;
  logic [LANES-1:0]     row_done;
  logic [3*LANES-1:0]   row_done_slot;
  logic [LANES-1:0]     lane_busy;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    warp_lane #(
      .LANE(l)
    ) u_lane (
      .clk           (clk),
      .rst_n         (rst_n),
      .scan_en       (1'b0),
      .heading       (heading),
      .pos_x         (pos_x),
      .pos_y         (pos_y),
      .fan_half      (fan_half),
      .beam_scale    (beam_scale),
      .range_scale   (range_scale),
      .range_min     (range_min),
      .task_valid    (task_valid[l]),
      .task_ready    (task_ready[l]),
      .task_tile_x   (task_tile_x),
      .task_tile_y   (task_tile_y),
      .task_row      (task_row),
      .task_slot     (task_slot),
      .lane_req_valid(req_valid[4*l +: 4]),
      .lane_req_bank (req_bank[12*l +: 12]),
      .lane_req_addr (req_addr[36*l +: 36]),
      .lane_req_grant(req_grant[4*l +: 4]),
      .lane_ret_valid(ret_valid[4*l +: 4]),
      .lane_ret_data (ret_data[256*l +: 256]),
      .creq_valid    (creq_valid[l]),
      .creq_we       (creq_we[l]),
      .creq_addr     (creq_addr[11*l +: 11]),
      .creq_wdata    (creq_wdata[64*l +: 64]),
      .cgnt          (cgnt[l]),
      .crsp_valid    (crsp_valid[l]),
      .crsp_data     (crsp_data[64*l +: 64]),
      .row_done      (row_done[l]),
      .row_done_slot (row_done_slot[3*l +: 3]),
      .lane_busy     (lane_busy[l])
    );
  end

  // frame banks with round-robin grants and random refusals
  logic [63:0] bank [8][512];
  int          bank_last [8];
  logic [7:0]  bank_refuse;

  always_comb begin
    req_grant = '0;
    for (int j = 0; j < 8; j++) begin
      for (int k = 1; k <= LANES; k++) begin
        automatic int l = (bank_last[j] + k) % LANES;
        for (int s = 0; s < 4; s++) begin
          if (req_valid[4*l + s] && req_bank[12*l + 3*s +: 3] == 3'(j) && !bank_refuse[j]
              && (req_grant & bank_owner_mask(j)) == '0) begin
            req_grant[4*l + s] = 1'b1;
          end
        end
      end
    end
  end

  function automatic logic [4*LANES-1:0] bank_owner_mask(input int j);
    logic [4*LANES-1:0] mask;
    mask = '0;
    for (int l = 0; l < LANES; l++) begin
      for (int s = 0; s < 4; s++) begin
        mask[4*l + s] = req_bank[12*l + 3*s +: 3] == 3'(j);
      end
    end
    return mask;
  endfunction

  logic [4*LANES-1:0]  ret_valid_pipe [3];
  logic [256*LANES-1:0] ret_data_pipe [3];

  always_ff @(posedge clk) begin
    for (int j = 0; j < 8; j++) begin
      bank_refuse[j] <= ($urandom % 100) < DENY_PERCENT;
      for (int l = 0; l < LANES; l++) begin
        for (int s = 0; s < 4; s++) begin
          if (req_grant[4*l + s] && req_bank[12*l + 3*s +: 3] == 3'(j)) begin
            bank_last[j] <= l;
          end
        end
      end
    end
    ret_valid_pipe[0] <= req_grant;
    for (int l = 0; l < LANES; l++) begin
      for (int s = 0; s < 4; s++) begin
        ret_data_pipe[0][256*l + 64*s +: 64] <= req_grant[4*l + s]
          ? bank[req_bank[12*l + 3*s +: 3]][req_addr[36*l + 9*s +: 9]] : 64'hx;
      end
    end
    ret_valid_pipe[1] <= ret_valid_pipe[0];
    ret_data_pipe[1] <= ret_data_pipe[0];
    ret_valid_pipe[2] <= ret_valid_pipe[1];
    ret_data_pipe[2] <= ret_data_pipe[1];
  end

  assign ret_valid = ret_valid_pipe[2];
  assign ret_data = ret_data_pipe[2];

  // tile cache, one port a macro
  logic [63:0] cache [2048];
  int          macro_last [4];
  logic [3:0]  macro_refuse;

  always_comb begin
    cgnt = '0;
    for (int m = 0; m < 4; m++) begin
      for (int k = 1; k <= LANES; k++) begin
        automatic int l = (macro_last[m] + k) % LANES;
        if (creq_valid[l] && creq_addr[11*l +: 2] == 2'(m) && !macro_refuse[m] && !macro_taken(m)) begin
          cgnt[l] = 1'b1;
        end
      end
    end
  end

  function automatic logic macro_taken(input int m);
    logic taken;
    taken = 1'b0;
    for (int l = 0; l < LANES; l++) begin
      taken |= cgnt[l] && creq_addr[11*l +: 2] == 2'(m);
    end
    return taken;
  endfunction

  logic [LANES-1:0]    crsp_valid_pipe [3];
  logic [64*LANES-1:0] crsp_data_pipe  [3];

  always_ff @(posedge clk) begin
    for (int m = 0; m < 4; m++) begin
      macro_refuse[m] <= ($urandom % 100) < DENY_PERCENT;
    end
    for (int l = 0; l < LANES; l++) begin
      if (cgnt[l]) begin
        macro_last[creq_addr[11*l +: 2]] <= l;
        if (creq_we[l]) begin
          cache[creq_addr[11*l +: 11]] <= creq_wdata[64*l +: 64];
        end
      end
      crsp_valid_pipe[0][l] <= cgnt[l] && !creq_we[l];
      crsp_data_pipe[0][64*l +: 64] <= (cgnt[l] && !creq_we[l]) ? cache[creq_addr[11*l +: 11]] : 64'hx;
    end
    crsp_valid_pipe[1] <= crsp_valid_pipe[0];
    crsp_data_pipe[1] <= crsp_data_pipe[0];
    crsp_valid_pipe[2] <= crsp_valid_pipe[1];
    crsp_data_pipe[2] <= crsp_data_pipe[1];
  end

  assign crsp_valid = crsp_valid_pipe[2];
  assign crsp_data = crsp_data_pipe[2];

  // task dispatch, one task a cycle to the next ready lane
  int task_next;
  int task_end;
  int dispatch_last;
  logic dispatching;

  always_comb begin
    task_valid = '0;
    if (dispatching && task_next < task_end) begin
      for (int k = 1; k <= LANES; k++) begin
        automatic int l = (dispatch_last + k) % LANES;
        if (task_ready[l] && task_valid == '0) begin
          task_valid[l] = 1'b1;
        end
      end
    end
    {task_slot, task_row, task_tile_y, task_tile_x} = task_words[task_next][29:0];
  end

  int row_done_count [8];

  always @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      if (task_valid[l]) begin
        dispatch_last <= l;
      end
      if (row_done[l]) begin
        row_done_count[row_done_slot[3*l +: 3]] = row_done_count[row_done_slot[3*l +: 3]] + 1;
      end
    end
    if (task_valid != '0) begin
      task_next <= task_next + 1;
    end
  end

  int cycle;

  always_ff @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // warps
  string vectors;
  int warps;
  int failures;
  int passes;
  int fd;

  initial begin
    if (!$value$plusargs("vectors=%s", vectors)) begin
      $fatal(1, "no +vectors=DIR");
    end
    fd = $fopen({vectors, "/warps.txt"}, "r");
    if (fd == 0 || $fscanf(fd, "%d", warps) != 1) begin
      $fatal(1, "cannot read %s/warps.txt", vectors);
    end
    $fclose(fd);
    $readmemh({vectors, "/settings.hex"}, settings_words);
    $readmemh({vectors, "/tasks.hex"}, task_words);
    $readmemh({vectors, "/banks.hex"}, bank_words);
    $readmemh({vectors, "/cache_in.hex"}, cache_in);
    $readmemh({vectors, "/cache_out.hex"}, cache_out);

    failures = 0;
    passes = 0;
    task_next = 0;
    task_end = 0;
    dispatch_last = LANES - 1;
    dispatching = 1'b0;
    cycle = 0;
    for (int j = 0; j < 8; j++) begin
      bank_last[j] = LANES - 1;
    end
    for (int m = 0; m < 4; m++) begin
      macro_last[m] = LANES - 1;
    end
    repeat (5) @(posedge clk);
    rst_n = 1'b1;

    for (int w = 0; w < warps; w++) begin
      automatic int tasks = int'(settings_words[8*w + 7]);
      automatic int start;
      automatic int finish;
      automatic int wrong = 0;
      automatic int slot_tasks [8];

      @(negedge clk);
      heading = settings_words[8*w][15:0];
      pos_x = settings_words[8*w + 1][23:0];
      pos_y = settings_words[8*w + 2][23:0];
      fan_half = settings_words[8*w + 3][15:0];
      beam_scale = settings_words[8*w + 4][15:0];
      range_scale = settings_words[8*w + 5][15:0];
      range_min = settings_words[8*w + 6][7:0];
      for (int j = 0; j < 8; j++) begin
        for (int a = 0; a < 512; a++) begin
          bank[j][a] = bank_words[4096*w + 512*j + a];
        end
      end
      for (int a = 0; a < 2048; a++) begin
        cache[a] = cache_in[2048*w + a];
      end
      for (int s = 0; s < 8; s++) begin
        row_done_count[s] = 0;
        slot_tasks[s] = 0;
      end
      for (int t = task_end; t < task_end + tasks; t++) begin
        slot_tasks[task_words[t][29:27]]++;
      end

      task_end = task_end + tasks;
      dispatching = 1'b1;
      start = cycle;
      wait (task_next == task_end);
      @(posedge clk);
      wait (lane_busy == '0);
      finish = cycle;
      dispatching = 1'b0;
      repeat (8) @(posedge clk);

      for (int a = 0; a < 2048; a++) begin
        if (cache[a] !== cache_out[2048*w + a]) begin
          if (wrong < 5) begin
            $display("warp %0d: slot %0d word %0d is %016h, model %016h", w, a / 256, a % 256, cache[a],
                     cache_out[2048*w + a]);
          end
          wrong++;
        end
      end
      for (int s = 0; s < 8; s++) begin
        if (row_done_count[s] != slot_tasks[s]) begin
          $display("warp %0d: slot %0d reported %0d rows, %0d given", w, s, row_done_count[s], slot_tasks[s]);
          wrong++;
        end
      end
      $display("warp %0d: %0d rows, %0d cycles, %0.3f cells a cycle a lane, %0d mismatches", w, tasks,
               finish - start, real'(32 * tasks) / real'(finish - start) / real'(LANES), wrong);
      if (wrong == 0) begin
        passes++;
      end else begin
        failures++;
      end
    end

    $display("%0d passed, %0d failed", passes, failures);
    if (failures != 0) begin
      $fatal(1, "lane bench failed");
    end
    $finish;
  end

  initial begin
    #50ms;
    $fatal(1, "timeout");
  end

endmodule
