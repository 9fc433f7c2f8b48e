module list_guarantees (
  input logic        clk,
  input logic        rst_n,
  input logic        start,
  input logic        warp_busy,
  input logic        slots_active,
  input logic [3:0]  state,
  input logic        list_end,
  input logic [15:0] heading,
  input logic [23:0] pos_x,
  input logic [23:0] pos_y,
  input logic [15:0] fan_half,
  input logic [7:0]  range_min,
  input logic [15:0] range_max
);

  localparam logic [3:0] BOX = 4'd1;
  localparam logic [3:0] SCAN = 4'd10;

  logic [63:0] pose;
  logic [39:0] settings;

  assign pose = {heading, pos_x, pos_y};
  assign settings = {fan_half, range_min, range_max};

  // previous sample
  bit          known = 1'b0;
  bit          reset_between = 1'b0;
  logic [63:0] pose_before;
  logic [39:0] settings_before;
  logic        start_before;
  logic        busy_before;
  logic        slots_before;
  logic        end_before;
  logic [3:0]  state_before;

  longint cycle = 0;
  longint starts = 0;
  longint lists = 0;
  longint list_cycles = 0;
  longint pose_loads = 0;
  longint settings_changes = 0;
  longint fired_pose = 0;
  longint fired_settings = 0;
  longint fired_start = 0;
  longint fired_busy = 0;

  always @(negedge rst_n)
    reset_between = 1'b1;

  // surroundings of the list builder as its proofs model them
  always @(posedge clk) begin
    bit settings_moved;
    cycle++;
    settings_moved = known && settings !== settings_before;

    if (rst_n === 1'b1) begin
      if (start === 1'b1)
        starts++;
      if (state === BOX && state_before !== BOX)
        lists++;
      if (state >= BOX && state <= SCAN)
        list_cycles++;
      if (settings_moved)
        settings_changes++;

      // a start is taken only with the settings of the cycle before
      settings_before_start: assert (!(start === 1'b1 && settings_moved)) else begin
        fired_start++;
        $error("guarantee settings_before_start: start with settings changed from %h to %h, builder state %0d",
               settings_before, settings, state);
      end

      // the rest compare two samples with no reset between them
      if (known && !reset_between) begin
        if (pose !== pose_before)
          pose_loads++;

        pose_at_start: assert (pose === pose_before || start_before === 1'b1) else begin
          fired_pose++;
          $error("guarantee pose_at_start: pose changed from %h to %h without a start, builder state %0d",
                 pose_before, pose, state);
        end

        settings_idle: assert (!settings_moved || (busy_before === 1'b0 && start_before === 1'b0)) else begin
          fired_settings++;
          $error("guarantee settings_idle: settings changed from %h to %h with busy %b and start %b before, builder state %0d",
                 settings_before, settings, busy_before, start_before, state);
        end

        busy_until_end: assert (warp_busy === busy_before
                                || (warp_busy === 1'b1 && start_before === 1'b1)
                                || (warp_busy === 1'b0 && end_before === 1'b1 && slots_before === 1'b0)) else begin
          fired_busy++;
          $error("guarantee busy_until_end: warp busy went from %b to %b with start %b, list end %b, active slots %b before",
                 busy_before, warp_busy, start_before, end_before, slots_before);
        end
      end
    end

    known = 1'b1;
    reset_between = rst_n !== 1'b1;
    pose_before = pose;
    settings_before = settings;
    start_before = start;
    busy_before = warp_busy;
    slots_before = slots_active;
    end_before = list_end;
    state_before = state;
  end

  // +guarantee_probe=NAME breaks one guarantee in the second list, or at the third start, and ends the run
  // 8 cycles later. The forced values are copied first, because a force from the checker's own inputs
  // would feed back.
  initial begin
    string       probe;
    logic [23:0] pos_x_flipped;
    logic [15:0] range_max_flipped;
    logic [15:0] fan_half_flipped;
    if ($value$plusargs("guarantee_probe=%s", probe)
        && probe inside {"pose_at_start", "settings_idle", "settings_before_start", "busy_until_end"}) begin
      wait (rst_n === 1'b1);
      while (lists < 2 || (probe == "settings_before_start" ? start !== 1'b1 : state !== SCAN))
        @(negedge clk);
      $display("GUARANTEE probe %s at cycle %0d", probe, cycle + 1);
      pos_x_flipped = pos_x ^ 24'h000100;
      range_max_flipped = range_max ^ 16'h0001;
      fan_half_flipped = fan_half ^ 16'h0001;
      case (probe)
        "pose_at_start":         force tile_sequencer.warp_pos_x = pos_x_flipped;
        "settings_idle":         force tile_sequencer.range_max = range_max_flipped;
        "settings_before_start": force tile_sequencer.fan_half = fan_half_flipped;
        "busy_until_end":        force tile_sequencer.warp_busy = 1'b0;
      endcase
      repeat (8)
        @(posedge clk);
      $finish;
    end
  end

  final
    $display("GUARANTEE list %m starts %0d lists %0d list_cycles %0d pose_loads %0d settings_changes %0d cycles %0d fired %0d %0d %0d %0d",
             starts, lists, list_cycles, pose_loads, settings_changes, cycle,
             fired_pose, fired_settings, fired_start, fired_busy);

endmodule

module range_pass_guarantees (
  input logic        clk,
  input logic        rst_n,
  input logic        fwd_valid,
  input logic [10:0] fwd_index
);

  // bin count of the write-address proof's model
  logic [10:0] bin_count = '0;
  longint cycle = 0;
  longint beats = 0;
  longint passes = 0;
  longint whole_passes = 0;
  longint group_restarts = 0;
  longint fired_bins = 0;

  always @(posedge clk or negedge rst_n) begin
    if (rst_n !== 1'b1) begin
      bin_count <= '0;
    end else begin
      cycle++;
      if (fwd_valid === 1'b1) begin
        beats++;
        if (fwd_index === 11'd0) begin
          passes++;
          if (bin_count != 11'd0)
            group_restarts++;
        end
        if (fwd_index === 11'd2047 && bin_count == 11'd2047)
          whole_passes++;

        bins_in_turn: assert (fwd_index === bin_count || (fwd_index === 11'd0 && bin_count[1:0] == 2'd0)) else begin
          fired_bins++;
          $error("guarantee bins_in_turn: bin %0d where %0d was due", fwd_index, bin_count);
        end

        bin_count <= fwd_index + 11'd1;
      end
    end
  end

  // +guarantee_probe=bins_in_turn restarts the second pass at its bin 6 and ends the run 8 cycles later
  initial begin
    string probe;
    if ($value$plusargs("guarantee_probe=%s", probe) && probe == "bins_in_turn") begin
      wait (rst_n === 1'b1);
      while (!(passes >= 2 && fwd_valid === 1'b1 && bin_count == 11'd6))
        @(negedge clk);
      $display("GUARANTEE probe %s at cycle %0d", probe, cycle + 1);
      force phase_correlator.fwd_index = 11'd0;
      @(negedge clk);
      release phase_correlator.fwd_index;
      repeat (8)
        @(posedge clk);
      $finish;
    end
  end

  final
    $display("GUARANTEE bins %m beats %0d passes %0d whole %0d group_restarts %0d cycles %0d fired %0d",
             beats, passes, whole_passes, group_restarts, cycle, fired_bins);

endmodule

bind tile_sequencer list_guarantees u_list_guarantees (
  .clk          (clk),
  .rst_n        (rst_n),
  .start        (start),
  .warp_busy    (warp_busy),
  .slots_active (warp_active_slots),
  .state        (list_builder.state),
  .list_end     (list_end),
  .heading      (warp_heading),
  .pos_x        (warp_pos_x),
  .pos_y        (warp_pos_y),
  .fan_half     (fan_half),
  .range_min    (range_min),
  .range_max    (range_max)
);

bind phase_correlator range_pass_guarantees u_range_pass_guarantees (
  .clk       (clk),
  .rst_n     (rst_n),
  .fwd_valid (fwd_valid),
  .fwd_index (fwd_index)
);
