module corr_multiply #(
  parameter int A_W = 22,
  parameter int B_W = 18
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     start,
  input  logic signed [A_W-1:0]    a,
  input  logic signed [B_W-1:0]    b,
  output logic                     done,
  output logic signed [A_W+B_W-1:0] product
);

  // two guard bits keep the radix-2 booth partial sum from overflowing at a = -2^(A_W-1)
  localparam int HIGH_W = A_W + 2;
  localparam int COUNT_W = $clog2(B_W + 1);

  logic signed [A_W-1:0]    a_q;
  logic signed [HIGH_W-1:0] high_q;
  logic [B_W-1:0]           low_q;
  logic                     previous_q;
  logic signed [HIGH_W-1:0] addend;
  logic signed [HIGH_W-1:0] sum;
  logic [COUNT_W-1:0]       count_q;
  logic                     busy_q;
  logic                     done_q;

  // booth step
  assign addend = {{2{a_q[A_W-1]}}, a_q};

  always_comb begin
    case ({low_q[0], previous_q})
      2'b01:   sum = high_q + addend;
      2'b10:   sum = high_q - addend;
      default: sum = high_q;
    endcase
  end

  always_ff @(posedge clk) begin
    if (start) begin
      a_q <= a;
      high_q <= '0;
      low_q <= b;
      previous_q <= 1'b0;
    end else if (busy_q) begin
      high_q <= {sum[HIGH_W-1], sum[HIGH_W-1:1]};
      low_q <= {sum[0], low_q[B_W-1:1]};
      previous_q <= low_q[0];
    end
  end

  // step count
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_q <= '0;
      busy_q <= 1'b0;
      done_q <= 1'b0;
    end else begin
      done_q <= 1'b0;
      if (start) begin
        count_q <= COUNT_W'(B_W);
        busy_q <= 1'b1;
      end else if (busy_q) begin
        count_q <= count_q - 1'b1;
        if (count_q == 1) begin
          busy_q <= 1'b0;
          done_q <= 1'b1;
        end
      end
    end
  end

  assign done = done_q;
  assign product = {high_q[A_W-1:0], low_q};

endmodule
