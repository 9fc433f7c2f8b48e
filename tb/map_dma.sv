`timescale 1ns / 1ps

module map_dma (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [23:0]  tile_req_tdata,
  input  logic         tile_req_tvalid,
  output logic         tile_req_tready,
  output logic [127:0] tile_in_tdata,
  output logic         tile_in_tvalid,
  output logic         tile_in_tlast,
  output logic [22:0]  tile_in_tuser,
  input  logic         tile_in_tready,
  input  logic [127:0] tile_out_tdata,
  input  logic         tile_out_tvalid,
  input  logic         tile_out_tlast,
  input  logic [22:0]  tile_out_tuser,
  output logic         tile_out_tready
);
  int latency = 32;
  int req_ready_percent = 100;
  int in_gap_percent = 0;
  int out_ready_percent = 100;
  bit out_hold = 0;
  int hold_at_beat = -1;

  int errors = 0;
  int requests = 0;
  int answers = 0;
  int writebacks = 0;
  int writebacks_since_reset = 0;
  int discarded = 0;
  int packets_started = 0;
  longint cycle = 0;

  // map contents, word w of tile t at {t, w}
  bit [63:0] words [bit [29:0]];
  bit        stored [bit [21:0]];

  // tiles requested whose write-back has not ended
  bit        fetched [bit [21:0]];

  // expected requests: kind 0 is a request, 1 starts the part after a core reset, f ends the list
  logic [27:0] expected [0:1023];
  int next = 0;

  bit [21:0] queue_tile [$];
  longint    queue_due [$];
  bit [21:0] stray [$];

  bit        in_busy = 0;
  bit        in_pending = 0;
  int        in_beat = 0;
  bit [21:0] in_tile = '0;

  bit        open = 0;
  bit        open_orphan = 0;
  bit [21:0] open_tile = '0;
  int        open_beat = 0;
  bit [63:0] open_words [0:255];

  logic [63:0] image [0:8999];
  logic [91:0] expected_tiles [0:1023];

  initial begin
    tile_req_tready = 1'b1;
    tile_in_tdata = '0;
    tile_in_tvalid = 1'b0;
    tile_in_tlast = 1'b0;
    tile_in_tuser = '0;
    tile_out_tready = 1'b1;
  end

  function automatic bit [63:0] word(input bit [21:0] tile, input int index);
    bit [29:0] key;
    key = {tile, 8'(index)};
    return words.exists(key) ? words[key] : 64'h0;
  endfunction

  function automatic bit [63:0] checksum(input bit [21:0] tile);
    bit [63:0] sum;
    sum = 64'hcbf29ce484222325;
    for (int i = 0; i < 256; i++) begin
      sum = sum ^ word(tile, i);
      sum = sum * 64'h100000001b3;
    end
    return sum;
  endfunction

  task automatic load_map(input string path);
    int count;
    int base;
    for (int i = 0; i < 9000; i++)
      image[i] = '0;
    $readmemh(path, image);
    count = int'(image[0]);
    for (int t = 0; t < count; t++) begin
      base = 1 + 257 * t;
      stored[image[base][21:0]] = 1;
      for (int i = 0; i < 256; i++)
        words[{image[base][21:0], 8'(i)}] = image[base + 1 + i];
    end
  endtask

  task automatic load_requests(input string path);
    for (int i = 0; i < 1024; i++)
      expected[i] = {4'hf, 24'h0};
    $readmemh(path, expected);
    next = expected[0][27:24] == 4'h1 ? 1 : 0;
  endtask

  task automatic next_segment();
    while (next < 1024 && expected[next][27:24] == 4'h0)
      next++;
    if (next < 1024 && expected[next][27:24] == 4'h1)
      next++;
  endtask

  function automatic bit requests_complete();
    return next >= 1024 || expected[next][27:24] != 4'h0;
  endfunction

  function automatic bit requests_finished();
    return next < 1024 && expected[next][27:24] == 4'hf;
  endfunction

  function automatic bit quiet();
    return queue_tile.size() == 0 && stray.size() == 0 && !in_busy && !open && fetched.size() == 0;
  endfunction

  task automatic inject(input bit [21:0] tile);
    stray.push_back(tile);
  endtask

  // a core reset loses every tile the core held and leaves its open packet to be
  // discarded. Transfers while the pin is low are not judged, as the core may or
  // may not take one at the first edge after the fall.
  int reset_edges = 0;

  always @(posedge clk) begin
    if (rst_n) begin
      reset_edges = 0;
    end else begin
      reset_edges++;
      if (reset_edges == 2) begin
        fetched.delete();
        if (open)
          open_orphan = 1;
        writebacks_since_reset = 0;
      end
    end
  end

  // requests
  always @(posedge clk) begin
    bit [21:0] tile;
    cycle++;
    if (tile_req_tvalid && tile_req_tready && rst_n) begin
      tile = tile_req_tdata[21:0];
      requests++;
      if (tile_req_tdata[23:22] != 2'b00) begin
        $display("ERROR dma: request %h has its top bits set", tile_req_tdata);
        errors++;
      end
      if (next >= 1024 || expected[next][27:24] != 4'h0) begin
        $display("ERROR dma: unexpected request for tile y %0d x %0d", tile[21:11], tile[10:0]);
        errors++;
      end else begin
        if (expected[next][21:0] != tile) begin
          $display("ERROR dma: request %0d for tile y %0d x %0d, expected y %0d x %0d",
                   requests, tile[21:11], tile[10:0], expected[next][21:11], expected[next][10:0]);
          errors++;
        end
        next++;
      end
      if (fetched.exists(tile)) begin
        $display("ERROR dma: tile y %0d x %0d requested before its write-back ended",
                 tile[21:11], tile[10:0]);
        errors++;
      end
      if (open && open_tile == tile) begin
        open = 0;
        discarded++;
      end
      fetched[tile] = 1;
      queue_tile.push_back(tile);
      queue_due.push_back(cycle + longint'(latency));
    end
    tile_req_tready <= #1 req_ready_percent >= 100 || $urandom_range(99) < req_ready_percent;
  end

  // answers, in request order
  always @(posedge clk) begin
    if (tile_in_tvalid && tile_in_tready) begin
      in_pending = 0;
      if (in_beat == 127) begin
        in_busy = 0;
        answers++;
      end
      in_beat++;
    end

    if (!in_busy) begin
      if (stray.size() > 0) begin
        in_tile = stray.pop_front();
        in_busy = 1;
        in_beat = 0;
      end else if (queue_tile.size() > 0 && queue_due[0] <= cycle && !(open && open_tile == queue_tile[0])) begin
        in_tile = queue_tile.pop_front();
        void'(queue_due.pop_front());
        in_busy = 1;
        in_beat = 0;
      end
    end

    if (in_busy && !in_pending) begin
      if (in_gap_percent > 0 && $urandom_range(99) < in_gap_percent) begin
        tile_in_tvalid <= #1 1'b0;
      end else begin
        tile_in_tdata <= #1 {word(in_tile, 2 * in_beat + 1), word(in_tile, 2 * in_beat)};
        tile_in_tuser <= #1 {in_beat == 0, in_tile};
        tile_in_tlast <= #1 in_beat == 127;
        tile_in_tvalid <= #1 1'b1;
        in_pending = 1;
      end
    end else if (!in_busy) begin
      tile_in_tvalid <= #1 1'b0;
      tile_in_tlast <= #1 1'b0;
    end
  end

  // write-backs
  always @(posedge clk) begin
    bit [21:0] tile;
    if (tile_out_tvalid && tile_out_tready && rst_n) begin
      tile = tile_out_tuser[21:0];
      if (tile_out_tuser[22]) begin
        if (open) begin
          discarded++;
          if (!open_orphan) begin
            $display("ERROR dma: write-back of tile %h cut off at beat %0d", open_tile, open_beat);
            errors++;
          end
        end
        if (!fetched.exists(tile)) begin
          $display("ERROR dma: write-back of tile y %0d x %0d, which was not fetched",
                   tile[21:11], tile[10:0]);
          errors++;
        end
        open = 1;
        open_orphan = 0;
        open_tile = tile;
        open_beat = 0;
        packets_started++;
      end else if (!open) begin
        $display("ERROR dma: write-back beat outside a packet");
        errors++;
      end else if (tile != open_tile) begin
        $display("ERROR dma: tile index changed within a write-back packet");
        errors++;
      end
      if (open) begin
        open_words[2 * open_beat] = tile_out_tdata[63:0];
        open_words[2 * open_beat + 1] = tile_out_tdata[127:64];
        if (tile_out_tlast != (open_beat == 127)) begin
          $display("ERROR dma: tlast %b on write-back beat %0d", tile_out_tlast, open_beat);
          errors++;
        end
        if (open_beat == 127) begin
          for (int i = 0; i < 256; i++)
            words[{open_tile, 8'(i)}] = open_words[i];
          stored[open_tile] = 1;
          fetched.delete(open_tile);
          open = 0;
          writebacks++;
          writebacks_since_reset++;
        end
        open_beat++;
        if (open && hold_at_beat >= 0 && open_beat == hold_at_beat) begin
          out_hold = 1;
          hold_at_beat = -1;
        end
      end
    end
    tile_out_tready <= #1 !out_hold && (out_ready_percent >= 100 || $urandom_range(99) < out_ready_percent);
  end

  task automatic check_tiles(input string path);
    bit listed [bit [21:0]];
    bit matched [bit [21:0]];
    bit [21:0] tile;
    for (int i = 0; i < 1024; i++)
      expected_tiles[i] = {4'hf, 88'h0};
    $readmemh(path, expected_tiles);
    for (int i = 0; i < 1024 && expected_tiles[i][91:88] == 4'h0; i++) begin
      tile = expected_tiles[i][85:64];
      if (!matched.exists(tile))
        matched[tile] = 0;
      listed[tile] = 1;
      if (checksum(tile) == expected_tiles[i][63:0])
        matched[tile] = 1;
    end
    foreach (matched[t])
      if (!matched[t]) begin
        $display("ERROR dma: tile y %0d x %0d has checksum %h, which the model does not give",
                 t[21:11], t[10:0], checksum(t));
        for (int i = 0; i < 4; i++)
          $display("  word %0d: %h", i, word(t, i));
        errors++;
      end
    foreach (stored[t])
      if (!listed.exists(t)) begin
        $display("ERROR dma: tile y %0d x %0d was written but not expected", t[21:11], t[10:0]);
        errors++;
      end
  endtask
endmodule
