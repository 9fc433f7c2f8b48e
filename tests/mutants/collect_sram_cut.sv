(* blackbox *)
module sram_512x64 (
  input  logic        clk,
  input  logic        en,
  input  logic        we,
  input  logic [8:0]  addr,
  input  logic [63:0] wdata,
  input  logic [63:0] wmask,
  output logic [63:0] rdata
);
endmodule
