module holds_broken(clk, rst_n, load, d, e, count);
  input clk;
  input rst_n;
  input load;
  input d;
  input e;
  output [1:0] count;
  wire enable;
  wire enable_n;
  wire held_a;
  wire held_b;
  wire next_a;
  wire mux_a;
  wire next_b;
  wire keep_b;
  wire take_b;
  wire count_next0;
  wire count_next1;
  wire held_b_n;
  sg13g2_dfrbpq_1 \u_unit.enable_q$_DFF_PP0_  (
    .Q(enable),
    .CLK(clk),
    .D(load),
    .RESET_B(rst_n)
  );
  sg13g2_inv_1 _1_ (
    .Y(enable_n),
    .A(enable)
  );
  sg13g2_a22oi_1 _2_ (
    .Y(mux_a),
    .A1(held_a),
    .A2(enable_n),
    .B1(d),
    .B2(enable)
  );
  sg13g2_inv_1 _3_ (
    .Y(next_a),
    .A(mux_a)
  );
  sg13g2_dfrbpq_1 \u_unit.held_a$_DFFE_PP_  (
    .Q(held_a),
    .CLK(clk),
    .D(next_a),
    .RESET_B(rst_n)
  );
  sg13g2_inv_1 _9_ (
    .Y(held_b_n),
    .A(held_b)
  );
  sg13g2_nand2_1 _4_ (
    .Y(keep_b),
    .A(held_b_n),
    .B(enable_n)
  );
  sg13g2_nand2_1 _5_ (
    .Y(take_b),
    .A(e),
    .B(enable)
  );
  sg13g2_nand2_1 _6_ (
    .Y(next_b),
    .A(keep_b),
    .B(take_b)
  );
  sg13g2_dfrbpq_1 \u_unit.held_b$_DFFE_PP_  (
    .Q(held_b),
    .CLK(clk),
    .D(next_b),
    .RESET_B(rst_n)
  );
  sg13g2_inv_1 _7_ (
    .Y(count_next0),
    .A(count[0])
  );
  sg13g2_xor2_1 _8_ (
    .X(count_next1),
    .A(count[1]),
    .B(count[0])
  );
  sg13g2_dfrbpq_1 \u_counter.count[0]$_DFF_PP0_  (
    .Q(count[0]),
    .CLK(clk),
    .D(count_next0),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_counter.count[1]$_DFF_PP0_  (
    .Q(count[1]),
    .CLK(clk),
    .D(count_next1),
    .RESET_B(rst_n)
  );
endmodule
