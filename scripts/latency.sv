module latency_check #(
  parameter int SLOTS = 24
) (
  input logic             clk,
  input logic             rst_n,
  input logic [SLOTS-1:0] lane_req_valid,
  input logic [SLOTS-1:0] lane_req_grant,
  input logic [SLOTS-1:0] lane_ret_valid
);

  longint cycle = 0;
  longint waiting_since [SLOTS];
  bit     waiting [SLOTS];
  longint issued [SLOTS][$];
  bit     contended [SLOTS][$];

  longint checked = 0;
  longint checked_longest = 0;
  longint delayed = 0;
  longint delayed_longest = 0;
  longint too_late = 0;
  longint unmatched = 0;
  longint probe_cycle = -1;

  // a request counts from its first cycle to the cycle in which the lane registers the data, both included
  always @(posedge clk) begin
    cycle++;
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (rst_n !== 1'b1) begin
        waiting[slot] = 1'b0;
        issued[slot].delete();
        contended[slot].delete();
        continue;
      end

      if (lane_ret_valid[slot] === 1'b1) begin
        if (issued[slot].size() == 0) begin
          unmatched++;
        end else begin
          longint latency;
          latency = cycle - issued[slot].pop_front() + 1;
          if (contended[slot].pop_front()) begin
            delayed++;
            if (latency > delayed_longest)
              delayed_longest = latency;
          end else begin
            checked++;
            if (latency > checked_longest)
              checked_longest = latency;
            if (latency > 5) begin
              too_late++;
              $error("latency_check: slot %0d uncontended read took %0d cycles", slot, latency);
            end
          end
        end
      end

      if (lane_req_valid[slot] === 1'b1) begin
        if (!waiting[slot])
          waiting_since[slot] = cycle;
        if (lane_req_grant[slot] === 1'b1) begin
          issued[slot].push_back(waiting_since[slot]);
          contended[slot].push_back(waiting_since[slot] != cycle);
          waiting[slot] = 1'b0;
        end else begin
          waiting[slot] = 1'b1;
        end
      end else begin
        waiting[slot] = 1'b0;
      end
    end
  end

  // +latency_probe=N forces a return on slot 0 that was never granted, N cycles after reset, and ends the run,
  // so that the crossbar's assertion must fire. The whole vector is forced because a bit of a variable
  // cannot be, which needs N to fall while the lanes are idle.
  initial begin
    int probe_after;
    if ($value$plusargs("latency_probe=%d", probe_after)) begin
      wait (rst_n === 1'b1);
      repeat (probe_after)
        @(posedge clk);
      @(negedge clk);
      probe_cycle = cycle + 1;
      $display("LATENCY probe at cycle %0d", probe_cycle);
      force bank_crossbar.lane_ret_valid = SLOTS'(1);
      @(negedge clk);
      release bank_crossbar.lane_ret_valid;
      repeat (8)
        @(posedge clk);
      $finish;
    end
  end

  final
    $display("LATENCY %m uncontended %0d longest %0d contended %0d longest %0d late %0d unmatched %0d cycles %0d",
             checked, checked_longest, delayed, delayed_longest, too_late, unmatched, cycle);

endmodule

bind bank_crossbar latency_check #(.SLOTS(4 * LANES)) u_latency_check (
  .clk            (clk),
  .rst_n          (rst_n),
  .lane_req_valid (lane_req_valid),
  .lane_req_grant (lane_req_grant),
  .lane_ret_valid (lane_ret_valid)
);
