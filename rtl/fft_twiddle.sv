module fft_twiddle #(
  parameter bit FIRST = 1'b1
) (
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

  // w64^e in q1.14 as {cos, sin}, exponents above 45 are never used
  function automatic logic [31:0] twiddle_table(input logic [5:0] e);
    case (e)
      6'd0: twiddle_table = {16'sd16384, 16'sd0};
      6'd1: twiddle_table = {16'sd16305, 16'sd1606};
      6'd2: twiddle_table = {16'sd16069, 16'sd3196};
      6'd3: twiddle_table = {16'sd15679, 16'sd4756};
      6'd4: twiddle_table = {16'sd15137, 16'sd6270};
      6'd5: twiddle_table = {16'sd14449, 16'sd7723};
      6'd6: twiddle_table = {16'sd13623, 16'sd9102};
      6'd7: twiddle_table = {16'sd12665, 16'sd10394};
      6'd8: twiddle_table = {16'sd11585, 16'sd11585};
      6'd9: twiddle_table = {16'sd10394, 16'sd12665};
      6'd10: twiddle_table = {16'sd9102, 16'sd13623};
      6'd11: twiddle_table = {16'sd7723, 16'sd14449};
      6'd12: twiddle_table = {16'sd6270, 16'sd15137};
      6'd13: twiddle_table = {16'sd4756, 16'sd15679};
      6'd14: twiddle_table = {16'sd3196, 16'sd16069};
      6'd15: twiddle_table = {16'sd1606, 16'sd16305};
      6'd16: twiddle_table = {16'sd0, 16'sd16384};
      6'd17: twiddle_table = {-16'sd1606, 16'sd16305};
      6'd18: twiddle_table = {-16'sd3196, 16'sd16069};
      6'd19: twiddle_table = {-16'sd4756, 16'sd15679};
      6'd20: twiddle_table = {-16'sd6270, 16'sd15137};
      6'd21: twiddle_table = {-16'sd7723, 16'sd14449};
      6'd22: twiddle_table = {-16'sd9102, 16'sd13623};
      6'd23: twiddle_table = {-16'sd10394, 16'sd12665};
      6'd24: twiddle_table = {-16'sd11585, 16'sd11585};
      6'd25: twiddle_table = {-16'sd12665, 16'sd10394};
      6'd26: twiddle_table = {-16'sd13623, 16'sd9102};
      6'd27: twiddle_table = {-16'sd14449, 16'sd7723};
      6'd28: twiddle_table = {-16'sd15137, 16'sd6270};
      6'd29: twiddle_table = {-16'sd15679, 16'sd4756};
      6'd30: twiddle_table = {-16'sd16069, 16'sd3196};
      6'd31: twiddle_table = {-16'sd16305, 16'sd1606};
      6'd32: twiddle_table = {-16'sd16384, 16'sd0};
      6'd33: twiddle_table = {-16'sd16305, -16'sd1606};
      6'd34: twiddle_table = {-16'sd16069, -16'sd3196};
      6'd35: twiddle_table = {-16'sd15679, -16'sd4756};
      6'd36: twiddle_table = {-16'sd15137, -16'sd6270};
      6'd37: twiddle_table = {-16'sd14449, -16'sd7723};
      6'd38: twiddle_table = {-16'sd13623, -16'sd9102};
      6'd39: twiddle_table = {-16'sd12665, -16'sd10394};
      6'd40: twiddle_table = {-16'sd11585, -16'sd11585};
      6'd41: twiddle_table = {-16'sd10394, -16'sd12665};
      6'd42: twiddle_table = {-16'sd9102, -16'sd13623};
      6'd43: twiddle_table = {-16'sd7723, -16'sd14449};
      6'd44: twiddle_table = {-16'sd6270, -16'sd15137};
      6'd45: twiddle_table = {-16'sd4756, -16'sd15679};
      default: twiddle_table = '0;
    endcase
  endfunction

  // cos, sin - cos and cos + sin by direction and exponent
  function automatic logic [49:0] factors(input logic [6:0] key);
    logic [31:0] entry;
    logic signed [15:0] cosine;
    logic signed [15:0] sine;
    entry = twiddle_table(key[5:0]);
    cosine = entry[31:16];
    sine = key[6] ? entry[15:0] : -entry[15:0];
    return {cosine, 17'(sine) - 17'(cosine), 17'(cosine) + 17'(sine)};
  endfunction

  logic [5:0] exponent;
  logic [1:0] digit;
  logic [49:0] factor_table [128];
  logic [49:0] weight;

  for (genvar k = 0; k < 128; k++) begin : g_table
    assign factor_table[k] = factors(7'(k));
  end

  // exponent in units of w64
  always_comb begin
    if (FIRST) begin
      digit = {in_tag[4], in_tag[5]};
      if (size64) begin
        exponent = 6'(in_tag[3:0] * digit);
      end else begin
        exponent = in_tag[4] ? {1'b0, in_tag[3:0], 1'b0} : 6'd0;
      end
    end else begin
      digit = {in_tag[2], in_tag[3]};
      exponent = {4'(in_tag[1:0] * digit), 2'b00};
    end
  end

  assign weight = factor_table[{inverse, exponent}];

  logic signed [15:0] data_re;
  logic signed [15:0] data_im;
  logic signed [16:0] data_sum;
  logic signed [15:0] cos_1;
  logic signed [16:0] difference_1;
  logic signed [16:0] sum_1;
  logic [5:0] tag_1;
  logic signed [30:0] common;
  logic signed [30:0] re_part;
  logic signed [30:0] im_part;
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [16:0] low_re;
  logic signed [16:0] low_im;
  /* verilator lint_on UNUSEDSIGNAL */
  logic signed [16:0] common_high;
  logic signed [16:0] re_high;
  logic signed [16:0] im_high;
  logic signed [2:0] carry_re;
  logic signed [2:0] carry_im;
  logic [5:0] tag_2;
  logic signed [19:0] round_re;
  logic signed [19:0] round_im;


  // three products: c (re + im), re (s - c) and im (c + s)
  always_ff @(posedge clk) begin
    data_re <= in_re;
    data_im <= in_im;
    data_sum <= 17'(in_re) + 17'(in_im);
    cos_1 <= weight[49:34];
    difference_1 <= weight[33:17];
    sum_1 <= weight[16:0];
    tag_1 <= in_tag;
  end

  // every product stays below 2^30 in magnitude, since the table never gives -16384 and
  // |sin - cos| and |cos + sin| stay below 23171, so 31 bits hold it
  assign common = data_sum * cos_1;
  assign re_part = data_re * difference_1;
  assign im_part = data_im * sum_1;

  // the low 14 bits of each product settle early, so only their carries into the rounded
  // result are registered with the high parts
  assign low_re = 17'({1'b0, common[13:0]}) - 17'({1'b0, im_part[13:0]}) + 17'sd8192;
  assign low_im = 17'({1'b0, common[13:0]}) + 17'({1'b0, re_part[13:0]}) + 17'sd8192;

  always_ff @(posedge clk) begin
    common_high <= common[30:14];
    re_high <= re_part[30:14];
    im_high <= im_part[30:14];
    carry_re <= low_re[16:14];
    carry_im <= low_im[16:14];
    tag_2 <= tag_1;
  end

  // round and saturate
  assign round_re = 20'(common_high) - 20'(im_high) + 20'(carry_re);
  assign round_im = 20'(common_high) + 20'(re_high) + 20'(carry_im);

  function automatic logic signed [15:0] saturate(input logic signed [19:0] value);
    if (value > 20'sd32767) begin
      return 16'sh7fff;
    end
    if (value < -20'sd32768) begin
      return -16'sh8000;
    end
    return value[15:0];
  endfunction

  always_ff @(posedge clk) begin
    out_re <= saturate(round_re);
    out_im <= saturate(round_im);
    out_tag <= tag_2;
  end

endmodule
