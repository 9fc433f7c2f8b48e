module reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  output logic rst_n_out,
  output logic rst_n_port
);

  logic stage1;
  logic stage2;
  logic stage2_port;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
      stage2_port <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
      stage2_port <= stage1;
    end
  end

  // scan_mode passes rst_n straight through. stage2 is already low while rst_n is low, so an OR does
  // this without a multiplexer that could glitch when its select and an arm change together
  assign rst_n_out = stage2 | (scan_mode & rst_n);

  // a second copy of the last stage, released on the same edge, drives the readiness of a port far from
  // the reset tree's root
  assign rst_n_port = stage2_port | (scan_mode & rst_n);

endmodule
