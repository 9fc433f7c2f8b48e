module fft_pair_writer #(
  parameter int DEPTH = 12
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic        in_valid,
  input  logic [31:0] in_bin,
  input  logic        pop,
  output logic        pair_valid,
  output logic        pair_macro,
  output logic [8:0]  pair_addr,
  output logic [63:0] pair_data
);

  localparam int POINTER_W = $clog2(DEPTH);

  logic [4:0] arrived;
  logic [31:0] line [16];
  logic [63:0] entry [DEPTH];
  logic [9:0] popped;
  logic [POINTER_W-1:0] write_pointer;
  logic [POINTER_W-1:0] read_pointer;
  logic [POINTER_W:0] count;
  logic push;
  logic [3:0] word;

  // positions p and p + 16 of a column are range bins 2i and 2i + 1 of one word
  assign push = in_valid && arrived[4];

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      word[i] = popped[3-i];
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      line[0] <= in_bin;
      for (int i = 1; i < 16; i++) begin
        line[i] <= line[i-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      entry[write_pointer] <= {in_bin, line[15]};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      arrived <= '0;
      popped <= '0;
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else if (clear) begin
      arrived <= '0;
      popped <= '0;
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (in_valid) begin
        arrived <= arrived + 5'd1;
      end

      if (push) begin
        write_pointer <= (write_pointer == POINTER_W'(DEPTH - 1)) ? '0 : write_pointer + 1'b1;
      end

      if (pop) begin
        popped <= popped + 10'd1;
        read_pointer <= (read_pointer == POINTER_W'(DEPTH - 1)) ? '0 : read_pointer + 1'b1;
      end

      count <= count + (POINTER_W+1)'(push) - (POINTER_W+1)'(pop);
    end
  end

  assign pair_valid = count != '0;
  assign pair_macro = popped[4];
  assign pair_addr = {popped[9:5], word};
  always_comb begin
    pair_data = '0;
    for (int i = 0; i < DEPTH; i++) begin
      if (read_pointer == POINTER_W'(i)) begin
        pair_data = entry[i];
      end
    end
  end

  no_overflow : assert property (@(posedge clk) disable iff (!rst_n) push && !pop |-> count < (POINTER_W+1)'(DEPTH));
  no_underflow : assert property (@(posedge clk) disable iff (!rst_n) pop |-> pair_valid);

endmodule
