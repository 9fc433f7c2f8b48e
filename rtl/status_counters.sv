// status_counters: the counters and the settings bit of the status word, on the free-running clk.
// status_hold in the ring copies this word in every idle cycle of the status handshake and is not cleared
// by a core reset, so no bit of the word may change between clk edges. The core's reset is asserted
// asynchronously, so it reaches the counters only through a synchronizer (live_stages), which clears them at
// a clk edge, and each event and the settings bit pass a register of their own first, so that a reset that
// clears the logic behind an event near an edge changes that one register and not some bits of a count
module status_counters (
  input  logic        clk,
  input  logic        rst_n,          // the core's synchronized reset
  input  logic        frame_end,      // a good frame's last beat leaves the ingest buffer
  input  logic        frame_drop,     // a frame is aborted, dropped or of wrong length
  input  logic        writeback_end,  // the last beat of a tile writeback is accepted
  input  logic        settings_ready, // the core holds a pending set with the valid bit set
  output logic [63:0] status
);

  logic        live;
  logic        frame_end_q;
  logic        frame_drop_q;
  logic        writeback_end_q;
  logic        settings_ready_q;
  logic [15:0] frame_count;
  logic [15:0] drop_count;
  logic [15:0] writeback_count;

  // live is low from the second or third clk edge after the core's reset is asserted until the second edge
  // after it ends. Its stages have no reset of their own, so that they change only at clk edges
  sync_cell live_stages (
    .clk  (clk),
    .rst_n(1'b1),
    .d    (rst_n),
    .q    (live)
  );

  always_ff @(posedge clk) begin
    frame_end_q <= frame_end;
    frame_drop_q <= frame_drop;
    writeback_end_q <= writeback_end;
    settings_ready_q <= settings_ready;

    if (!live) begin
      frame_count <= 16'd0;
      drop_count <= 16'd0;
      writeback_count <= 16'd0;
    end else begin
      if (frame_end_q) begin
        frame_count <= frame_count + 16'd1;
      end
      if (frame_drop_q) begin
        drop_count <= drop_count + 16'd1;
      end
      if (writeback_end_q) begin
        writeback_count <= writeback_count + 16'd1;
      end
    end
  end

  assign status = {15'd0, settings_ready_q, writeback_count, drop_count, frame_count};

  // no event comes in the two cycles after the core's reset ends, while live is still low: frames wait for a
  // set from the ring and writebacks for a frame
  no_event_before_live: assert property (@(posedge clk) disable iff (!rst_n)
      !live |-> !(frame_end || frame_drop || writeback_end))
    else $error("status_counters: an event while the counters are held clear after a core reset");

endmodule
