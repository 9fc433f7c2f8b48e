module fft_pipeline (
  input  logic               clk,
  input  logic               size64,
  input  logic               inverse,
  input  logic signed [15:0] in_re,
  input  logic signed [15:0] in_im,
  input  logic [5:0]         in_tag,
  output logic signed [15:0] out_re,
  output logic signed [15:0] out_im,
  output logic [5:0]         out_tag
);

  logic signed [15:0] x_re;
  logic signed [15:0] x_im;
  logic [5:0] x_tag;
  logic signed [15:0] pair1_re;
  logic signed [15:0] pair1_im;
  logic [5:0] pair1_tag;
  logic signed [15:0] twiddle1_re;
  logic signed [15:0] twiddle1_im;
  logic [5:0] twiddle1_tag;
  logic signed [15:0] pair2_re;
  logic signed [15:0] pair2_im;
  logic [5:0] pair2_tag;
  logic signed [15:0] twiddle2_re;
  logic signed [15:0] twiddle2_im;
  logic [5:0] twiddle2_tag;

  always_ff @(posedge clk) begin
    x_re <= in_re;
    x_im <= in_im;
    x_tag <= in_tag;
  end

  // 32 points pass the span-32 butterfly as a plain delay and run span 16 as a plain radix-2
  // stage, which costs 32 cycles of latency instead of a bypass multiplexer
  // the stage pairs are closed by the next twiddle input registers, and the last one by the
  // registers of its consumers
  fft_r22_stage #(.SPAN(16)) u_pair1 (
    .clk            (clk),
    .delay_first    (!size64),
    .quarter_enable (size64),
    .inverse        (inverse),
    .in_re          (x_re),
    .in_im          (x_im),
    .in_tag         (x_tag),
    .out_re         (pair1_re),
    .out_im         (pair1_im),
    .out_tag        (pair1_tag)
  );

  fft_twiddle #(.FIRST(1'b1)) u_twiddle1 (
    .clk     (clk),
    .size64  (size64),
    .inverse (inverse),
    .in_re   (pair1_re),
    .in_im   (pair1_im),
    .in_tag  (pair1_tag),
    .out_re  (twiddle1_re),
    .out_im  (twiddle1_im),
    .out_tag (twiddle1_tag)
  );

  fft_r22_stage #(.SPAN(4)) u_pair2 (
    .clk            (clk),
    .delay_first    (1'b0),
    .quarter_enable (1'b1),
    .inverse        (inverse),
    .in_re          (twiddle1_re),
    .in_im          (twiddle1_im),
    .in_tag         (twiddle1_tag),
    .out_re         (pair2_re),
    .out_im         (pair2_im),
    .out_tag        (pair2_tag)
  );

  fft_twiddle #(.FIRST(1'b0)) u_twiddle2 (
    .clk     (clk),
    .size64  (size64),
    .inverse (inverse),
    .in_re   (pair2_re),
    .in_im   (pair2_im),
    .in_tag  (pair2_tag),
    .out_re  (twiddle2_re),
    .out_im  (twiddle2_im),
    .out_tag (twiddle2_tag)
  );

  fft_r22_stage #(.SPAN(1)) u_pair3 (
    .clk            (clk),
    .delay_first    (1'b0),
    .quarter_enable (1'b1),
    .inverse        (inverse),
    .in_re          (twiddle2_re),
    .in_im          (twiddle2_im),
    .in_tag         (twiddle2_tag),
    .out_re         (out_re),
    .out_im         (out_im),
    .out_tag        (out_tag)
  );

endmodule
