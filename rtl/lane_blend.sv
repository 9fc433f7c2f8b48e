module lane_blend (
  input  logic       clk,
  input  logic [7:0] sample,
  input  logic [7:0] intensity,
  input  logic [7:0] count,
  output logic [7:0] new_intensity,
  output logic [7:0] new_count
);

  function automatic logic [256*16-1:0] reciprocal_table();
    logic [256*16-1:0] table_bits;
    table_bits = '0;
    for (int c = 1; c < 256; c++) begin
      table_bits[16*c +: 16] = 16'((131072 + c + 1) / (2 * c + 2));
    end
    return table_bits;
  endfunction

  localparam logic [256*16-1:0] RECIPROCAL = reciprocal_table();

  // difference and table lookup
  // An empty cell has a zero reciprocal, so its step is zero and the base
  // register alone carries the sample into the cell.
  logic signed [8:0] delta;
  logic [15:0] reciprocal;
  logic [7:0]  base;
  logic [7:0]  count_q;

  always_ff @(posedge clk) begin
    delta <= $signed({1'b0, sample}) - $signed({1'b0, intensity});
    reciprocal <= RECIPROCAL[16*count +: 16];
    base <= (count == 8'd0) ? sample : intensity;
    count_q <= (count == 8'd255) ? 8'd255 : count + 8'd1;
  end

  // weighted step
  logic signed [25:0] product;

  assign product = delta * $signed({1'b0, reciprocal}) + 26'sd32768;
  assign new_intensity = base + product[23:16];
  assign new_count = count_q;

endmodule
