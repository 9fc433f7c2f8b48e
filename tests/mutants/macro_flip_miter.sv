module macro_flip_miter #(
  parameter logic [8:0] FLIP = 9'd2,
  parameter bit         STUCK = 0
) (
  input  logic        clk,
  input  logic        en,
  input  logic        we,
  input  logic [8:0]  addr,
  input  logic [63:0] wdata,
  input  logic [63:0] wmask,
  output logic        mismatch
);

  logic [63:0] original_dout;
  logic [63:0] flipped_dout;
  logic [8:0]  flipped_addr;

  // a stuck bit in place of the inverted one is no bijection, which the negative run needs
  assign flipped_addr = STUCK ? (addr | FLIP) : (addr ^ FLIP);

  // pins as the memory wrapper drives them, with the test port off
  SRAM_1P_behavioral_bm_bist #(
    .P_DATA_WIDTH (64),
    .P_ADDR_WIDTH (9)
  ) u_original (
    .A_CLK       (clk),
    .A_MEN       (en),
    .A_WEN       (en & we),
    .A_REN       (en & ~we),
    .A_ADDR      (addr),
    .A_DIN       (wdata),
    .A_DLY       (1'b1),
    .A_DOUT      (original_dout),
    .A_BM        (wmask),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (9'd0),
    .A_BIST_DIN  (64'd0),
    .A_BIST_BM   (64'd0)
  );

  SRAM_1P_behavioral_bm_bist #(
    .P_DATA_WIDTH (64),
    .P_ADDR_WIDTH (9)
  ) u_flipped (
    .A_CLK       (clk),
    .A_MEN       (en),
    .A_WEN       (en & we),
    .A_REN       (en & ~we),
    .A_ADDR      (flipped_addr),
    .A_DIN       (wdata),
    .A_DLY       (1'b1),
    .A_DOUT      (flipped_dout),
    .A_BM        (wmask),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (9'd0),
    .A_BIST_DIN  (64'd0),
    .A_BIST_BM   (64'd0)
  );

  assign mismatch = original_dout != flipped_dout;

endmodule
