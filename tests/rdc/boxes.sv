// Boxes for the reset-domain crossing check: the kit's clock gate and the SRAM macro keep their ports and
// lose their contents, so that the check sees which nets reach them and nothing passes through them
(* blackbox *)
module sg13g2_slgcp_1 (
  input  logic CLK,
  input  logic GATE,
  input  logic SCE,
  output logic GCLK
);
endmodule

(* blackbox *)
module RM_IHPSG13_1P_512x64_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [8:0]  A_ADDR,
  input  logic [63:0] A_DIN,
  input  logic        A_DLY,
  output logic [63:0] A_DOUT,
  input  logic [63:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [8:0]  A_BIST_ADDR,
  input  logic [63:0] A_BIST_DIN,
  input  logic [63:0] A_BIST_BM
);
endmodule
