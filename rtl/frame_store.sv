module frame_store (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         bank_we,
  input  logic [8:0]   bank_waddr,
  input  logic [2:0]   bank_wbyte,
  input  logic [63:0]  bank_wdata,
  input  logic [7:0]   rd_en,
  input  logic [71:0]  rd_addr,
  output logic [511:0] rd_data
);

  logic [63:0] write_mask;

  assign write_mask = 64'hFF << {bank_wbyte, 3'b000};

  for (genvar bank = 0; bank < 8; bank++) begin : g_bank
    logic [8:0] addr;

    // the write address is early, so it steers the select and the crossbar address goes through one gate
    assign addr = bank_we ? bank_waddr : rd_addr[9*bank +: 9];

    sram_512x64 u_sram (
      .clk   (clk),
      .en    (bank_we | rd_en[bank]),
      .we    (bank_we),
      .addr  (addr),
      .wdata ({8{bank_wdata[8*bank +: 8]}}),
      .wmask (write_mask),
      .rdata (rd_data[64*bank +: 64])
    );
  end

  // ingest and warp never overlap
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(bank_we && (rd_en != 8'd0)))
        else $error("frame_store: ingest write and bank read in the same cycle (rd_en %b)", rd_en);
    end
  end

endmodule
