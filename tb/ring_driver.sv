`timescale 1ns / 1ps

module ring_driver (
  input  logic ring_clk,
  input  logic ring_rst_n,
  input  logic ring_dout,
  output logic ring_din,
  output logic ring_shift,
  output logic ring_update,
  output logic ring_capture
);
  // image of the shift register, with a flag for every bit that is known
  logic [175:0] image = '0;
  logic [175:0] known = '0;
  int errors = 0;
  int updates = 0;
  bit host_valid = 0;
  bit busy = 0;

  initial begin
    ring_din = 1'b0;
    ring_shift = 1'b0;
    ring_update = 1'b0;
    ring_capture = 1'b0;
  end

  // the ring leaves reset at the second rising edge after the pin rises, so
  // shifts at those two edges are ignored, and at the third when the pin rose
  // close to an edge
  realtime last_edge = 0;
  realtime release_time = 0;
  realtime fall_time = 0;
  bit      release_clean = 1;

  always @(posedge ring_clk)
    last_edge = $realtime;

  always @(negedge ring_rst_n) begin
    host_valid = 0;
    image = '0;
    known = '1;
    fall_time = $realtime;
  end

  always @(posedge ring_rst_n) begin
    release_time = $realtime;
    release_clean = $realtime - last_edge > 2.0 && last_edge + 50.0 - $realtime > 2.0;
  end

  function automatic int edges_since(input realtime start);
    return int'(($realtime - start) / 50.0 - 0.5) + 1;
  endfunction

  always @(posedge ring_clk)
    if (!ring_rst_n && edges_since(fall_time) >= 3 && ring_dout !== 1'b0) begin
      $display("ERROR ring: ring_dout is %b in reset", ring_dout);
      errors++;
    end

  // every task starts at a rising edge, so each control is seen at exactly one
  // edge. ring_dout is sampled at the falling edge, because a task resumed at
  // the rising edge may already see the shifted register.
  task automatic shift_bits(input logic [175:0] value, input int count);
    busy = 1;
    @(posedge ring_clk);
    for (int i = 0; i < count; i++) begin
      ring_din <= #1 value[i];
      ring_shift <= #1 1'b1;
      @(negedge ring_clk);
      if (ring_rst_n && known[0] && ring_dout !== image[0]) begin
        $display("ERROR ring: shifted out %b, expected %b", ring_dout, image[0]);
        errors++;
      end
      @(posedge ring_clk);
      if (ring_rst_n && edges_since(release_time) > 2) begin
        if (edges_since(release_time) == 3 && !release_clean) begin
          image = '0;
          known = '0;
        end else begin
          image = {value[i], image[175:1]};
          known = {1'b1, known[175:1]};
        end
      end
    end
    ring_shift <= #1 1'b0;
    ring_din <= #1 1'b0;
    @(posedge ring_clk);
    busy = 0;
  endtask

  // the host stays off the ring for ten cycles after an update
  task automatic update();
    busy = 1;
    @(posedge ring_clk);
    ring_update <= #1 1'b1;
    @(posedge ring_clk);
    ring_update <= #1 1'b0;
    updates++;
    host_valid = image[175] && known[175];
    repeat (11)
      @(posedge ring_clk);
    busy = 0;
  endtask

  task automatic send(input logic [175:0] value);
    shift_bits(value, 176);
    update();
  endtask

  task automatic read_status(output logic [63:0] status);
    busy = 1;
    @(posedge ring_clk);
    ring_capture <= #1 1'b1;
    @(posedge ring_clk);
    ring_capture <= #1 1'b0;
    for (int i = 0; i < 64; i++) begin
      ring_din <= #1 1'b0;
      ring_shift <= #1 1'b1;
      @(negedge ring_clk);
      status[i] = ring_dout;
      @(posedge ring_clk);
    end
    ring_shift <= #1 1'b0;
    image = '0;
    known = '1;
    @(posedge ring_clk);
    busy = 0;
  endtask
endmodule
