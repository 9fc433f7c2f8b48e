// Counts, for every clock gate of the block, the edges of the clock at its input and how many of them find
// the enable high, during one testbench run. A gate's input clock is itself gated where the gate sits inside
// a gated unit, so its edges are the cycles in which the registers below would be clocked without the gate.
// The enable is sampled at the rising edge, as the gate's latch holds it through the high phase.
module gate_activity (
  input logic clk,
  input logic enable
);

  longint edges = 0;
  longint high_edges = 0;
  longint unknown_edges = 0;

  always @(posedge clk) begin
    edges++;
    if (enable === 1'b1)
      high_edges++;
    else if (enable !== 1'b0)
      unknown_edges++;
  end

  final
    $display("GATE %m edges %0d high %0d unknown %0d", edges, high_edges, unknown_edges);

endmodule

// the block's free clock, counted from time zero as the gates are, so that edges divide by it
module clock_activity (
  input logic clk
);

  longint edges = 0;

  always @(posedge clk)
    edges++;

  final
    $display("CLOCK %m edges %0d", edges);

endmodule

bind clock_gate gate_activity u_gate_activity (
  .clk    (clk),
  .enable (enable)
);

bind pollino_mos clock_activity u_clock_activity (
  .clk (clk)
);
