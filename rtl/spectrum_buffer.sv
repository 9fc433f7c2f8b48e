module spectrum_buffer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rd_en,
  input  logic        rd_macro,
  input  logic [8:0]  rd_addr,
  output logic [63:0] rd_data,
  input  logic        wr_en,
  input  logic        wr_macro,
  input  logic [8:0]  wr_addr,
  input  logic [63:0] wr_data,
  input  logic [63:0] wr_mask
);

  logic [1:0] read_request;
  logic [1:0] write_request;
  logic [63:0] macro_rdata [2];
  logic select_1;
  logic select_2;

  for (genvar m = 0; m < 2; m++) begin : g_macro
    assign read_request[m] = rd_en && (rd_macro == 1'(m));
    assign write_request[m] = wr_en && (wr_macro == 1'(m));

    sram_512x64 u_sram (
      .clk   (clk),
      .en    (read_request[m] || write_request[m]),
      .we    (write_request[m]),
      .addr  (write_request[m] ? wr_addr : rd_addr),
      .wdata (wr_data),
      .wmask (wr_mask),
      .rdata (macro_rdata[m])
    );
  end

  // data returns two cycles after the request
  always_ff @(posedge clk) begin
    select_1 <= rd_macro;
    select_2 <= select_1;
  end

  assign rd_data = select_2 ? macro_rdata[1] : macro_rdata[0];

  one_request_per_macro : assert property (@(posedge clk) disable iff (!rst_n)
    (read_request & write_request) == 2'b00);

endmodule
