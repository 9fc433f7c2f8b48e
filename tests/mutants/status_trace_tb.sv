`timescale 1ns / 1ps

module status_trace_tb;

  localparam int LONGEST_DELAY = 320;

  logic        clk = 1'b0;
  logic        ring_clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        ring_rst_n = 1'b0;
  logic        ring_shift = 1'b0;
  logic        ring_capture = 1'b0;
  logic [63:0] status = '0;
  logic        original_dout;
  logic        mutant_dout;
  int          seed = 1;
  int          still_cycles = 264;
  int          differ = 0;
  int          late = 0;
  int          youngest = -1;
  int          oldest = -1;

  // both copies see the same pins
  config_ring u_original (
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_n),
    .ring_din        (1'b0),
    .ring_dout       (original_dout),
    .ring_shift      (ring_shift),
    .ring_update     (1'b0),
    .ring_capture    (ring_capture),
    .scan_mode       (1'b0),
    .scan_en         (1'b0),
    .clk             (clk),
    .rst_n           (rst_n),
    .frame_start     (1'b0),
    .settings_active (),
    .settings_ready  (),
    .status          (status)
  );

  config_ring_mutant u_mutant (
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_n),
    .ring_din        (1'b0),
    .ring_dout       (mutant_dout),
    .ring_shift      (ring_shift),
    .ring_update     (1'b0),
    .ring_capture    (ring_capture),
    .scan_mode       (1'b0),
    .scan_en         (1'b0),
    .clk             (clk),
    .rst_n           (rst_n),
    .frame_start     (1'b0),
    .settings_active (),
    .settings_ready  (),
    .status          (status)
  );

  // 8 ns and 50 ns clocks, the ring clock's phase taken from the seed as in the testbench
  always #4.0 clk = ~clk;

  initial begin
    void'($value$plusargs("seed=%d", seed));
    #(0.3 + (seed % 17) * 1.1);
    forever #25.0 ring_clk = ~ring_clk;
  end

  // capture and shift out, as the testbench reads the status
  task automatic read_status(output logic [63:0] original_word, output logic [63:0] mutant_word,
                             output realtime capture_time);
    @(posedge ring_clk);
    ring_capture <= #1 1'b1;
    @(posedge ring_clk);
    capture_time = $realtime;
    ring_capture <= #1 1'b0;
    for (int i = 0; i < 64; i++) begin
      ring_shift <= #1 1'b1;
      @(negedge ring_clk);
      original_word[i] = original_dout;
      mutant_word[i] = mutant_dout;
      @(posedge ring_clk);
    end
    ring_shift <= #1 1'b0;
    @(posedge ring_clk);
  endtask

  initial begin
    logic [63:0] original_word;
    logic [63:0] mutant_word;
    realtime     change_time;
    realtime     capture_time;
    int          age;

    void'($value$plusargs("still_cycles=%d", still_cycles));
    #100;
    @(negedge clk);
    rst_n = 1'b1;
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    repeat (400) @(posedge clk);

    // one count per capture, the capture a growing number of cycles after it
    for (int delay = 0; delay <= LONGEST_DELAY; delay++) begin
      @(posedge clk);
      status[15:0] <= status[15:0] + 16'd1;
      change_time = $realtime;
      repeat (delay) @(posedge clk);
      read_status(original_word, mutant_word, capture_time);
      age = int'((capture_time - change_time) / 8.0);
      if (original_word != mutant_word) begin
        differ++;
        if (youngest < 0 || age < youngest)
          youngest = age;
        if (age > oldest)
          oldest = age;
        if (differ <= 4)
          $display("capture %0d cycles after the change: original %0d, mutant %0d, status %0d",
                   age, original_word[15:0], mutant_word[15:0], status[15:0]);
        if (age >= still_cycles) begin
          late++;
          $display("ERROR late difference: capture %0d cycles after the change", age);
        end
      end
      repeat (400) @(posedge clk);
    end

    $display("status trace, seed %0d: %0d of %0d captures differ, %0d to %0d cycles after the change, %0d at %0d or more",
             seed, differ, LONGEST_DELAY + 1, youngest, oldest, late, still_cycles);
    $finish;
  end

endmodule
