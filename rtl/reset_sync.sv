module reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  output logic rst_n_out,
  output logic rst_n_port
);

  logic stage1;
  logic stage2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // scan_mode passes rst_n straight through. stage2 is already low while rst_n is low, so an OR does
  // this without a multiplexer that could glitch when its select and an arm change together
  assign rst_n_out = stage2 | (scan_mode & rst_n);

  // the port's readiness takes the last stage without the scan bypass, so that no combinational path runs
  // from rst_n to a port in test mode
  assign rst_n_port = stage2;

endmodule
