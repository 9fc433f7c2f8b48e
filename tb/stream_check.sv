`timescale 1ns / 1ps

module stream_check (
  input logic         clk,
  input logic         rst_n,
  input logic         tvalid,
  input logic         tready,
  input logic [159:0] payload
);
  int errors = 0;
  int transfers = 0;
  bit waiting = 0;
  bit reset_seen = 0;
  logic [159:0] held;

  int reset_edges = 0;

  always @(negedge rst_n)
    reset_seen = 1;

  // outputs are 0 from the second edge after the reset pin falls
  always @(posedge clk) begin
    reset_edges = rst_n ? 0 : reset_edges + 1;
    if (reset_edges >= 2 && tvalid) begin
      $display("ERROR %m: tvalid high in reset");
      errors++;
    end
    if (waiting && !reset_seen && rst_n) begin
      if (!tvalid) begin
        $display("ERROR %m: tvalid dropped before the transfer");
        errors++;
      end else if (payload !== held) begin
        $display("ERROR %m: data changed while waiting for tready");
        errors++;
      end
    end
    if (tvalid && tready && rst_n)
      transfers++;
    waiting = tvalid && !tready && rst_n;
    held = payload;
    reset_seen = 0;
  end
endmodule
