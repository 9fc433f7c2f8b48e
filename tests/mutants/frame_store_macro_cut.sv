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

  // every input pin but the address, for the miter
  logic [274:0] other_pins;

  assign other_pins = {A_CLK, A_MEN, A_WEN, A_REN, A_DIN, A_DLY, A_BM, A_BIST_CLK, A_BIST_EN, A_BIST_MEN,
                       A_BIST_WEN, A_BIST_REN, A_BIST_ADDR, A_BIST_DIN, A_BIST_BM};

  // a box for the read word, deleted after elaboration so that the word becomes a free input
  read_word_box u_read_word (
    .word (A_DOUT)
  );

endmodule

(* blackbox *)
module read_word_box (
  output logic [63:0] word
);
endmodule
