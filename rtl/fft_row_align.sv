module fft_row_align (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       clear,
  input  logic       active,
  input  logic [5:0] tag,
  input  logic       win_valid,
  input  logic [5:0] win_col,
  input  logic [4:0] win_row,
  input  logic [7:0] win_data,
  output logic       feed_valid,
  output logic [7:0] feed_data
);

  logic [7:0] line [64];
  logic row_start;
  logic pending;
  logic [5:0] pending_tap;
  logic slot_active;
  logic [5:0] slot_tap;
  logic [4:0] next_row;

  // the pipeline runs freely, so a row is replayed from the first slot that starts after it
  assign row_start = active && win_valid && (win_col == 6'd0);

  always_ff @(posedge clk) begin
    line[0] <= win_data;
    for (int i = 1; i < 64; i++) begin
      line[i] <= line[i-1];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= 1'b0;
      pending_tap <= '0;
      slot_active <= 1'b0;
      slot_tap <= '0;
      next_row <= '0;
    end else if (clear) begin
      pending <= 1'b0;
      slot_active <= 1'b0;
      next_row <= '0;
    end else begin
      if (row_start) begin
        next_row <= next_row + 5'd1;
      end

      if (tag == 6'd63) begin
        slot_active <= pending || row_start;
        slot_tap <= row_start ? 6'd0 : pending_tap;
        pending <= 1'b0;
      end else if (row_start) begin
        pending <= 1'b1;
        pending_tap <= ~tag;
      end
    end
  end

  assign feed_valid = slot_active;
  assign feed_data = line[slot_tap];

  rows_in_order : assert property (@(posedge clk) disable iff (!rst_n) row_start |-> win_row == next_row);

  one_row_waiting : assert property (@(posedge clk) disable iff (!rst_n) row_start |-> !pending);

  rows_contiguous : assert property (@(posedge clk) disable iff (!rst_n)
    active && win_valid && (win_col != 6'd63) && !clear |=> clear || (win_valid && (win_col == $past(win_col) + 6'd1)));

endmodule
