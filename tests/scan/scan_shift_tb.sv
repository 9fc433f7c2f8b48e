`timescale 1ns / 1ps

module scan_shift_tb;
  localparam int CHAINS = 17;
  localparam int EXTRA = 32;

  logic        clk = 1'b0;
  logic        ring_clk = 1'b0;
  logic [16:0] scan_in = '0;
  wire  [16:0] scan_out;

  pollino_mos dut (
    .clk             (clk),
    .rst_n           (1'b1),
    .ring_clk        (ring_clk),
    .ring_rst_n      (1'b1),
    .frame_tdata     (64'd0),
    .frame_tvalid    (1'b0),
    .frame_tlast     (1'b0),
    .frame_tuser     (1'b0),
    .frame_tready    (),
    .tile_in_tdata   (128'd0),
    .tile_in_tvalid  (1'b0),
    .tile_in_tlast   (1'b0),
    .tile_in_tuser   (23'd0),
    .tile_in_tready  (),
    .tile_out_tdata  (),
    .tile_out_tvalid (),
    .tile_out_tlast  (),
    .tile_out_tuser  (),
    .tile_out_tready (1'b0),
    .tile_req_tdata  (),
    .tile_req_tvalid (),
    .tile_req_tready (1'b0),
    .pose_tdata      (),
    .pose_tvalid     (),
    .pose_tready     (1'b0),
    .ring_din        (1'b0),
    .ring_dout       (),
    .ring_shift      (1'b0),
    .ring_update     (1'b0),
    .ring_capture    (1'b0),
    .scan_en         (1'b1),
    .scan_mode       (1'b1),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // shift clocks at 25 MHz, the ring clock offset so that the two never share an edge
  always #20 clk = ~clk;

  initial begin
    #7;
    forever #20 ring_clk = ~ring_clk;
  end

  int length   [CHAINS];
  int inverted [CHAINS];
  int finished = 0;

  task automatic shift_chain(input int chain);
    int     shifts;
    int     compared;
    int     mismatches;
    int     first;
    int     seed;
    logic   expected;
    logic   pattern [];

    shifts = 2 * length[chain] + EXTRA;
    pattern = new[shifts];
    compared = 0;
    mismatches = 0;
    first = -1;
    seed = 1 + chain;

    for (int n = 0; n < shifts; n++) begin
      pattern[n] = 1'($random(seed));
      scan_in[chain] = pattern[n];
      if (chain == CHAINS - 1)
        @(posedge ring_clk);
      else
        @(posedge clk);
      if (chain == CHAINS - 1)
        @(negedge ring_clk);
      else
        @(negedge clk);

      // after shift n the chain output holds the bit that entered length - 1 shifts earlier
      if (length[chain] > 0 && n + 1 >= length[chain]) begin
        expected = pattern[n + 1 - length[chain]] ^ 1'(inverted[chain]);
        compared++;
        if (scan_out[chain] !== expected) begin
          mismatches++;
          if (first < 0)
            first = n;
        end
      end
    end

    if (first < 0)
      $display("SCAN chain %0d length %0d shifted %0d compared %0d mismatches %0d",
               chain, length[chain], shifts, compared, mismatches);
    else
      $display("SCAN chain %0d length %0d shifted %0d compared %0d mismatches %0d first %0d",
               chain, length[chain], shifts, compared, mismatches, first);
    finished++;
  endtask

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]))
        $fatal(1, "no +length%0d", chain);
      if (!$value$plusargs($sformatf("inverted%0d=%%d", chain), inverted[chain]))
        inverted[chain] = 0;
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic int index = chain;
      fork
        shift_chain(index);
      join_none
    end

    wait (finished == CHAINS);
    $finish;
  end

endmodule
