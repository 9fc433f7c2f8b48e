module bank_crossbar #(
  parameter int LANES = 6
) (
  input  logic                  clk,
  input  logic                  rst_n,

  // lane l, slot s at index 4l+s
  input  logic [4*LANES-1:0]    lane_req_valid,
  input  logic [12*LANES-1:0]   lane_req_bank,
  input  logic [36*LANES-1:0]   lane_req_addr,
  output logic [4*LANES-1:0]    lane_req_grant,
  output logic [4*LANES-1:0]    lane_ret_valid,
  output logic [256*LANES-1:0]  lane_ret_data,

  output logic [7:0]            rd_en,
  output logic [71:0]           rd_addr,
  input  logic [511:0]          rd_data
);

  localparam int SLOTS = 4 * LANES;

  logic [7:0]       slot_hit      [SLOTS];
  logic [7:0]       slot_select   [SLOTS];
  logic [SLOTS-1:0] granted_d1;
  logic [SLOTS-1:0] granted_d2;
  logic [2:0]       bank_d1       [SLOTS];
  logic [2:0]       bank_d2       [SLOTS];
  logic [LANES-1:0] bank_request  [8];
  logic [LANES-1:0] grant         [8];
  logic [7:0][LANES-1:0] priority_q;
  logic [LANES-1:0] priority_next [8];

  // bank decode
  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      slot_hit[slot] = lane_req_valid[slot] ? (8'd1 << lane_req_bank[3*slot +: 3]) : 8'd0;
    end

    for (int bank = 0; bank < 8; bank++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        bank_request[bank][lane] = slot_hit[4*lane][bank] | slot_hit[4*lane+1][bank]
                                 | slot_hit[4*lane+2][bank] | slot_hit[4*lane+3][bank];
      end
    end
  end

  // round-robin grant
  // the pointer is one-hot on the lane with the highest priority, and the first request at or above it wins
  always_comb begin
    for (int bank = 0; bank < 8; bank++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        grant[bank][lane] = 1'b0;
        for (int distance = 0; distance < LANES; distance++) begin
          logic passed_free;
          passed_free = 1'b1;
          for (int step = 1; step < LANES; step++) begin
            if (step <= distance) begin
              passed_free = passed_free & ~bank_request[bank][(lane - step + LANES) % LANES];
            end
          end
          grant[bank][lane] = grant[bank][lane]
                            | (bank_request[bank][lane]
                               & priority_q[bank][(lane - distance + LANES) % LANES]
                               & passed_free);
        end
      end
    end
  end

  // arbiter state
  // registered next-state equations as in "Practical VHDL Optimization for Timing-Critical FPGA
  // Applications", section 4, with the whole transition in one equation in front of the register
  always_comb begin
    for (int bank = 0; bank < 8; bank++) begin
      if (grant[bank] != '0) begin
        priority_next[bank] = {grant[bank][LANES-2:0], grant[bank][LANES-1]};
      end else begin
        priority_next[bank] = priority_q[bank];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int bank = 0; bank < 8; bank++) begin
        priority_q[bank] <= LANES'(1);
      end
    end else begin
      for (int bank = 0; bank < 8; bank++) begin
        priority_q[bank] <= priority_next[bank];
      end
    end
  end

  // grants and bank addresses
  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      for (int bank = 0; bank < 8; bank++) begin
        slot_select[slot][bank] = slot_hit[slot][bank] & grant[bank][slot / 4];
      end
      lane_req_grant[slot] = slot_select[slot] != 8'd0;
    end

    for (int bank = 0; bank < 8; bank++) begin
      rd_en[bank] = bank_request[bank] != '0;
      rd_addr[9*bank +: 9] = 9'd0;
      for (int slot = 0; slot < SLOTS; slot++) begin
        rd_addr[9*bank +: 9] = rd_addr[9*bank +: 9]
                             | (lane_req_addr[9*slot +: 9] & {9{slot_select[slot][bank]}});
      end
    end
  end

  // return tracking
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        granted_d1[slot] <= 1'b0;
        granted_d2[slot] <= 1'b0;
        lane_ret_valid[slot] <= 1'b0;
      end
    end else begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        granted_d1[slot] <= lane_req_grant[slot];
        granted_d2[slot] <= granted_d1[slot];
        lane_ret_valid[slot] <= granted_d2[slot];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      bank_d1[slot] <= lane_req_bank[3*slot +: 3];
      bank_d2[slot] <= bank_d1[slot];
    end
  end

  // return data
  always_ff @(posedge clk) begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      logic [63:0] word;
      word = 64'd0;
      for (int bank = 0; bank < 8; bank++) begin
        word = word | (rd_data[64*bank +: 64] & {64{granted_d2[slot] && bank_d2[slot] == 3'(bank)}});
      end
      lane_ret_data[64*slot +: 64] <= word;
    end
  end

  // the checks sample rst_n on the clock, which is harmless
  /* verilator lint_off SYNCASYNCNET */
  // a granted request is in the lane's return register exactly three cycles later, and nothing else is
  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_check_slot
    assert property (@(posedge clk) disable iff (!rst_n)
                     lane_ret_valid[slot] == $past(rst_n && lane_req_valid[slot] && lane_req_grant[slot], 3))
      else $error("bank_crossbar: slot %0d return is not exactly three cycles after its grant", slot);
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_check_lane
    assert property (@(posedge clk) disable iff (!rst_n)
                     (slot_hit[4*lane] & slot_hit[4*lane+1]) == 8'd0
                     && (slot_hit[4*lane] & slot_hit[4*lane+2]) == 8'd0
                     && (slot_hit[4*lane] & slot_hit[4*lane+3]) == 8'd0
                     && (slot_hit[4*lane+1] & slot_hit[4*lane+2]) == 8'd0
                     && (slot_hit[4*lane+1] & slot_hit[4*lane+3]) == 8'd0
                     && (slot_hit[4*lane+2] & slot_hit[4*lane+3]) == 8'd0)
      else $error("bank_crossbar: lane %0d asks one bank from two slots", lane);
  end

  for (genvar bank = 0; bank < 8; bank++) begin : g_check_bank
    assert property (@(posedge clk) disable iff (!rst_n) (grant[bank] & (grant[bank] - 1'b1)) == '0)
      else $error("bank_crossbar: bank %0d granted to two lanes", bank);
  end

  /* verilator lint_on SYNCASYNCNET */

endmodule
