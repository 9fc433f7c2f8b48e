module crossbar_tb;

  localparam int LANES = 6;
  localparam int SLOTS = 4 * LANES;
  localparam int SPARSE_CYCLES = 4000;
  localparam int BUSY_CYCLES = 20000;
  localparam int HOT_CYCLES = 4000;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #4 clk = !clk;

  logic [SLOTS-1:0]    lane_req_valid;
  logic [3*SLOTS-1:0]  lane_req_bank;
  logic [9*SLOTS-1:0]  lane_req_addr;
  logic [SLOTS-1:0]    lane_req_grant;
  logic [SLOTS-1:0]    lane_ret_valid;
  logic [64*SLOTS-1:0] lane_ret_data;

  logic         bank_we;
  logic [8:0]   bank_waddr;
  logic [2:0]   bank_wbyte;
  logic [63:0]  bank_wdata;
  logic [7:0]   rd_en;
  logic [71:0]  rd_addr;
  logic [511:0] rd_data;

  bank_crossbar #(.LANES(LANES)) u_crossbar (
    .clk            (clk),
    .rst_n          (rst_n),
    .lane_req_valid (lane_req_valid),
    .lane_req_bank  (lane_req_bank),
    .lane_req_addr  (lane_req_addr),
    .lane_req_grant (lane_req_grant),
    .lane_ret_valid (lane_ret_valid),
    .lane_ret_data  (lane_ret_data),
    .rd_en          (rd_en),
    .rd_addr        (rd_addr),
    .rd_data        (rd_data)
  );

  frame_store u_store (
    .clk        (clk),
    .rst_n      (rst_n),
    .bank_we    (bank_we),
    .bank_waddr (bank_waddr),
    .bank_wbyte (bank_wbyte),
    .bank_wdata (bank_wdata),
    .rd_en      (rd_en),
    .rd_addr    (rd_addr),
    .rd_data    (rd_data)
  );

  function automatic logic [7:0] pattern(int bank, int address, int lane);
    logic [31:0] mixed;
    mixed = 32'(bank * 40503 + address * 9973 + lane * 257 + 17);
    mixed = mixed ^ (mixed >> 7) ^ (mixed << 3);
    return mixed[7:0] ^ mixed[15:8];
  endfunction

  function automatic logic [63:0] bank_word(int bank, int address);
    logic [63:0] word;
    for (int lane = 0; lane < 8; lane++) begin
      word[8*lane +: 8] = pattern(bank, address, lane);
    end
    return word;
  endfunction

  // traffic modes: 0 idle, 1 one request at a time, 2 random load, 3 all lanes on one bank
  int mode = 0;
  int cycle = 0;
  int errors = 0;
  int granted = 0;
  int returned = 0;
  int uncontended = 0;
  int longest_wait = 0;

  logic        pending      [SLOTS];
  int          waited       [SLOTS];
  logic [2:0]  request_bank [SLOTS];
  logic [8:0]  request_addr [SLOTS];
  logic [63:0] due_data     [SLOTS][4];
  logic        due_valid    [SLOTS][4];

  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      lane_req_valid[slot] = pending[slot];
      lane_req_bank[3*slot +: 3] = request_bank[slot];
      lane_req_addr[9*slot +: 9] = request_addr[slot];
    end
  end

  // lanes and scoreboard
  always @(posedge clk) begin
    logic [7:0] asked [LANES];
    int requesters [8];
    logic [7:0] bank_granted;

    if (rst_n) begin
      cycle <= cycle + 1;

      for (int bank = 0; bank < 8; bank++) begin
        requesters[bank] = 0;
      end
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (lane_req_valid[slot]) begin
          requesters[request_bank[slot]]++;
        end
      end

      // grants
      bank_granted = 8'd0;
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (lane_req_grant[slot] && !lane_req_valid[slot]) begin
          $display("FAIL cycle %0d: grant to idle slot %0d", cycle, slot);
          errors++;
        end
        if (lane_req_valid[slot] && lane_req_grant[slot]) begin
          if (bank_granted[request_bank[slot]]) begin
            $display("FAIL cycle %0d: bank %0d granted twice", cycle, request_bank[slot]);
            errors++;
          end
          bank_granted[request_bank[slot]] = 1'b1;
        end
        if (lane_req_valid[slot] && requesters[request_bank[slot]] == 1) begin
          uncontended++;
          if (!lane_req_grant[slot]) begin
            $display("FAIL cycle %0d: slot %0d alone on bank %0d and not granted", cycle, slot,
                     request_bank[slot]);
            errors++;
          end
        end
      end
      for (int bank = 0; bank < 8; bank++) begin
        if (requesters[bank] != 0 && !bank_granted[bank]) begin
          $display("FAIL cycle %0d: bank %0d requested and idle", cycle, bank);
          errors++;
        end
      end

      // returns, three edges after the grant
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (lane_ret_valid[slot] !== due_valid[slot][2]) begin
          $display("FAIL cycle %0d: slot %0d return valid %0b, expected %0b", cycle, slot,
                   lane_ret_valid[slot], due_valid[slot][2]);
          errors++;
        end else if (lane_ret_valid[slot]) begin
          returned++;
          if (lane_ret_data[64*slot +: 64] !== due_data[slot][2]) begin
            $display("FAIL cycle %0d: slot %0d data %016x, expected %016x", cycle, slot,
                     lane_ret_data[64*slot +: 64], due_data[slot][2]);
            errors++;
          end
        end
        due_valid[slot][2] <= due_valid[slot][1];
        due_data[slot][2] <= due_data[slot][1];
        due_valid[slot][1] <= due_valid[slot][0];
        due_data[slot][1] <= due_data[slot][0];
        due_valid[slot][0] <= lane_req_valid[slot] && lane_req_grant[slot];
        due_data[slot][0] <= bank_word(int'(request_bank[slot]), int'(request_addr[slot]));
      end

      // next requests; a lane keeps a refused request and never asks one bank from two slots
      for (int lane = 0; lane < LANES; lane++) begin
        asked[lane] = 8'd0;
        for (int slot = 4*lane; slot < 4*lane + 4; slot++) begin
          if (pending[slot] && !lane_req_grant[slot]) begin
            asked[lane][request_bank[slot]] = 1'b1;
          end
        end
      end

      for (int slot = 0; slot < SLOTS; slot++) begin
        int lane;
        logic [2:0] bank;
        logic ask;

        lane = slot / 4;
        if (pending[slot] && !lane_req_grant[slot]) begin
          waited[slot] <= waited[slot] + 1;
          if (waited[slot] + 1 > longest_wait) begin
            longest_wait <= waited[slot] + 1;
          end
          if (waited[slot] + 1 >= LANES) begin
            $display("FAIL cycle %0d: slot %0d waited %0d cycles", cycle, slot, waited[slot] + 1);
            errors++;
          end
        end else begin
          if (pending[slot]) begin
            granted++;
          end
          bank = 3'($urandom_range(7));
          case (mode)
            1: ask = $urandom_range(SLOTS * 3 - 1) == 0;
            2: ask = $urandom_range(99) < 60;
            3: begin
              ask = slot % 4 == 0;
              bank = 3'd5;
            end
            default: ask = 1'b0;
          endcase
          if (ask && asked[lane][bank]) begin
            ask = 1'b0;
          end
          if (ask) begin
            asked[lane][bank] = 1'b1;
          end
          pending[slot] <= ask;
          waited[slot] <= 0;
          request_bank[slot] <= bank;
          request_addr[slot] <= 9'($urandom_range(511));
        end
      end
    end
  end

  // preload: eight bytes a word, one byte into every bank a cycle
  initial begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      pending[slot] = 1'b0;
      waited[slot] = 0;
      request_bank[slot] = 3'd0;
      request_addr[slot] = 9'd0;
      for (int stage = 0; stage < 4; stage++) begin
        due_valid[slot][stage] = 1'b0;
        due_data[slot][stage] = 64'd0;
      end
    end
    bank_we = 1'b0;
    bank_waddr = 9'd0;
    bank_wbyte = 3'd0;
    bank_wdata = 64'd0;
    repeat (4) @(posedge clk);
    #1;
    rst_n = 1'b1;

    for (int address = 0; address < 512; address++) begin
      for (int lane = 0; lane < 8; lane++) begin
        bank_we = 1'b1;
        bank_waddr = 9'(address);
        bank_wbyte = 3'(lane);
        for (int bank = 0; bank < 8; bank++) begin
          bank_wdata[8*bank +: 8] = pattern(bank, address, lane);
        end
        @(posedge clk);
        #1;
      end
    end
    bank_we = 1'b0;

    mode = 1;
    repeat (SPARSE_CYCLES) @(posedge clk);
    mode = 2;
    repeat (BUSY_CYCLES) @(posedge clk);
    mode = 3;
    repeat (HOT_CYCLES) @(posedge clk);
    mode = 0;
    repeat (20) @(posedge clk);

    if (granted == 0 || returned != granted) begin
      $display("FAIL %0d grants, %0d returns", granted, returned);
      errors++;
    end

    if (errors == 0) begin
      $display("PASS crossbar: %0d requests returned in four cycles, %0d uncontended, longest wait %0d cycles",
               returned, uncontended, longest_wait);
      $finish;
    end else begin
      $fatal(1, "FAIL crossbar: %0d errors", errors);
    end
  end

endmodule
