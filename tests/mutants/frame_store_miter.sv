module frame_store_miter #(
  parameter int FLIPPED_BANK = 7
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        bank_we,
  input  logic [8:0]  bank_waddr,
  input  logic [2:0]  bank_wbyte,
  input  logic [63:0] bank_wdata,
  input  logic [7:0]  rd_en,
  input  logic [71:0] rd_addr,
  output logic        mismatch,
  output logic        pin_mismatch
);

  logic [511:0] original_data;
  logic [511:0] mutant_data;
  logic [7:0]   bank_mismatch;

  frame_store u_original (
    .clk        (clk),
    .rst_n      (rst_n),
    .bank_we    (bank_we),
    .bank_waddr (bank_waddr),
    .bank_wbyte (bank_wbyte),
    .bank_wdata (bank_wdata),
    .rd_en      (rd_en),
    .rd_addr    (rd_addr),
    .rd_data    (original_data)
  );

  frame_store_mutant u_mutant (
    .clk        (clk),
    .rst_n      (rst_n),
    .bank_we    (bank_we),
    .bank_waddr (bank_waddr),
    .bank_wbyte (bank_wbyte),
    .bank_wdata (bank_wdata),
    .rd_en      (rd_en),
    .rd_addr    (rd_addr),
    .rd_data    (mutant_data)
  );

  assign mismatch = original_data != mutant_data;

  // macro pins, with bit 1 of one bank's address expected inverted
  for (genvar bank = 0; bank < 8; bank++) begin : g_pins
    localparam logic [8:0] FLIP = (bank == FLIPPED_BANK) ? 9'd2 : 9'd0;

    assign bank_mismatch[bank] =
        (u_original.g_bank[bank].u_sram.u_macro.A_ADDR ^ FLIP) != u_mutant.g_bank[bank].u_sram.u_macro.A_ADDR
        || u_original.g_bank[bank].u_sram.u_macro.other_pins != u_mutant.g_bank[bank].u_sram.u_macro.other_pins;
  end

  assign pin_mismatch = bank_mismatch != 8'd0;

endmodule
