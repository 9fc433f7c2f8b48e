module fft_pair_writer #(
  parameter int SECOND_DEPTH = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic        in_valid,
  input  logic [31:0] in_bin,
  input  logic        pop,
  output logic        pair_valid,
  output logic        pairs_done,
  output logic        pair_macro,
  output logic [8:0]  pair_addr,
  output logic [63:0] pair_data
);

  localparam int SECOND_W = $clog2(SECOND_DEPTH);

  logic [4:0] arrived;
  logic [31:0] first [16];
  logic [31:0] second [SECOND_DEPTH];
  logic [SECOND_W-1:0] second_write;
  logic [SECOND_W-1:0] second_read;
  logic [9:0] popped;
  logic [SECOND_W:0] count;
  logic push_first;
  logic push;
  logic bypass;
  logic store;
  logic take;
  logic [3:0] word;

  // positions p and p + 16 of a column are range bins 2i and 2i + 1 of one word
  assign push_first = in_valid && !arrived[4];
  assign push = in_valid && arrived[4];

  // a pair may leave in the cycle its second half arrives, which keeps a first half from
  // being overwritten by the next column before its pair has left
  assign bypass = pop && (count == '0);
  assign store = push && !bypass;
  assign take = pop && !bypass;

  always_ff @(posedge clk) begin
    for (int i = 0; i < 16; i++) begin
      if (push_first && arrived[3:0] == 4'(i)) begin
        first[i] <= in_bin;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < SECOND_DEPTH; i++) begin
      if (store && second_write == SECOND_W'(i)) begin
        second[i] <= in_bin;
      end
    end
  end

  // pointers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      arrived <= '0;
      popped <= '0;
      pairs_done <= 1'b0;
      second_write <= '0;
      second_read <= '0;
      count <= '0;
    end else if (clear) begin
      arrived <= '0;
      popped <= '0;
      pairs_done <= 1'b0;
      second_write <= '0;
      second_read <= '0;
      count <= '0;
    end else begin
      if (in_valid) begin
        arrived <= arrived + 5'd1;
      end

      if (store) begin
        second_write <= (second_write == SECOND_W'(SECOND_DEPTH - 1)) ? '0 : second_write + 1'b1;
      end

      if (pop) begin
        popped <= popped + 10'd1;
        if (popped == 10'd1023) begin
          pairs_done <= 1'b1;
        end
      end

      if (take) begin
        second_read <= (second_read == SECOND_W'(SECOND_DEPTH - 1)) ? '0 : second_read + 1'b1;
      end

      count <= count + (SECOND_W+1)'(store) - (SECOND_W+1)'(take);
    end
  end

  // write address
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      word[i] = popped[3-i];
    end
  end

  assign pair_valid = (count != '0) || push;
  assign pair_macro = popped[4];
  assign pair_addr = {popped[9:5], word};

  // the high half shows the arriving bin whenever no stored one is taken
  always_comb begin
    pair_data[31:0] = first[popped[3:0]];
    pair_data[63:32] = in_bin;
    for (int i = 0; i < SECOND_DEPTH; i++) begin
      if (take && second_read == SECOND_W'(i)) begin
        pair_data[63:32] = second[i];
      end
    end
  end

  no_overflow : assert property (@(posedge clk) disable iff (!rst_n)
    store && !take |-> count < (SECOND_W+1)'(SECOND_DEPTH));

  // the first half of a pair is still in place when the pair leaves
  first_kept : assert property (@(posedge clk) disable iff (!rst_n)
    push_first && (arrived[3:0] == popped[3:0]) |-> !pair_valid || pop);

  no_underflow : assert property (@(posedge clk) disable iff (!rst_n) pop |-> pair_valid);

endmodule
