module clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  input  logic reset_n,
  output logic gated_clk
);

  // the gate is also open while the reset is asserted. A reset that is already low at power-up has no falling
  // edge in simulation, so registers behind a closed gate would keep their power-up state there, where the
  // asynchronous reset clears them in silicon
  sg13g2_slgcp_1 u_cell (
    .CLK  (clk),
    .GATE (enable),
    .SCE  (test_enable | !reset_n),
    .GCLK (gated_clk)
  );

endmodule
