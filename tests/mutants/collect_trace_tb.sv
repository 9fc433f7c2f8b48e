module collect_trace_tb;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        frame_start = 1'b0;
  logic        fwd_valid = 1'b0;
  logic [10:0] fwd_index = '0;
  logic        mismatch;
  logic        count_mismatch;
  logic        macro_mismatch;
  int          cycle = 0;

  collect_miter #(
    .WHOLE_GROUPS (0)
  ) u_miter (
    .clk            (clk),
    .rst_n          (rst_n),
    .frame_start    (frame_start),
    .frame_abort    (1'b0),
    .init_x         ('0),
    .init_y         ('0),
    .init_heading   ('0),
    .window_angle   ('0),
    .window_range   ('0),
    .fwd_valid      (fwd_valid),
    .fwd_re         (16'sd1000),
    .fwd_im         (16'(cycle)),
    .fwd_restart    (1'b0),
    .fwd_free_index (fwd_index),
    .inv_valid      (1'b0),
    .inv_re         ('0),
    .inv_im         ('0),
    .inv_u          ('0),
    .inv_v          ('0),
    .inv_neighbor   (1'b0),
    .inv_pass_done  (1'b0),
    .nb_done        (1'b0),
    .mismatch       (mismatch),
    .count_mismatch (count_mismatch),
    .macro_mismatch (macro_mismatch)
  );

  always #5 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (macro_mismatch) begin
      $display("cycle %0d: macro pins differ, write address %0d in the original and %0d in the mutant",
               cycle, u_miter.u_original.ram_addr, u_miter.u_mutant.ram_addr);
      $finish;
    end
  end

  task automatic send(input logic [10:0] index);
    fwd_valid <= 1'b1;
    fwd_index <= index;
    @(posedge clk);
    fwd_valid <= 1'b0;
  endtask

  initial begin
    repeat (2) @(posedge clk);
    rst_n <= 1'b1;

    // first pass, which sets has_reference
    for (int bin = 0; bin < 2048; bin++) begin
      send(11'(bin));
    end
    repeat (20) @(posedge clk);
    frame_start <= 1'b1;
    @(posedge clk);
    frame_start <= 1'b0;

    // second pass, restarted three cycles after the first bin of group 1
    for (int bin = 0; bin < 5; bin++) begin
      send(11'(bin));
    end
    repeat (2) @(posedge clk);
    for (int bin = 0; bin < 8; bin++) begin
      send(11'(bin));
    end
    repeat (40) @(posedge clk);
    $display("no difference at the macro pins");
    $finish;
  end

endmodule
