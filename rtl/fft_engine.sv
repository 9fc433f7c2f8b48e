module fft_engine (
  input  logic               clk,
  input  logic               rst_n,

  input  logic               frame_start,
  input  logic               frame_abort,
  input  logic               frame_done,
  input  logic               win_valid,
  input  logic [7:0]         win_data,
  input  logic [5:0]         win_col,
  input  logic [4:0]         win_row,

  output logic               fwd_valid,
  output logic signed [15:0] fwd_re,
  output logic signed [15:0] fwd_im,
  output logic [10:0]        fwd_index,
  input  logic               cph_valid,
  input  logic signed [15:0] cph_re,
  input  logic signed [15:0] cph_im,
  input  logic               has_reference,

  output logic               inv_valid,
  output logic signed [15:0] inv_re,
  output logic signed [15:0] inv_im,
  output logic [5:0]         inv_u,
  output logic [4:0]         inv_v,
  output logic               inv_neighbor,
  output logic               inv_pass_done,
  input  logic               nb_req,
  input  logic [4:0]         nb_row,
  output logic               nb_done,
  output logic               spectrum_busy,

  output logic               buf_rd_en,
  output logic               buf_rd_macro,
  output logic [8:0]         buf_rd_addr,
  input  logic [63:0]        buf_rd_data,
  output logic               buf_wr_en,
  output logic               buf_wr_macro,
  output logic [8:0]         buf_wr_addr,
  output logic [63:0]        buf_wr_data,
  output logic [63:0]        buf_wr_mask
);

  logic size64;
  logic inverse;
  logic feed_valid;
  logic [5:0] pipe_tag;
  logic window_valid;
  logic window_first;
  logic feed_window;
  logic feed_high;
  logic feed_held;
  logic pair_clear;
  logic pair_pop;
  logic out_valid;
  logic [10:0] out_index;
  logic [4:0] out_row;
  logic write_bearing;
  logic to_correlator;
  logic phasor_pairs;
  logic transform_pairs;
  logic to_peak;
  logic neighbor;
  logic turn;
  logic load_shift;
  logic bearing_done;
  logic neighbor_done;
  logic control_busy;
  logic pair_valid;
  logic pairs_done;
  logic pair_macro;
  logic [8:0] pair_addr;
  logic [63:0] pair_data;

  fft_pass_control u_control (
    .clk             (clk),
    .rst_n           (rst_n),
    .frame_start     (frame_start),
    .frame_abort     (frame_abort),
    .frame_done      (frame_done),
    .window_valid    (window_valid),
    .window_first    (window_first),
    .has_reference   (has_reference),
    .nb_req          (nb_req),
    .nb_row          (nb_row),
    .pair_valid      (pair_valid),
    .pairs_done      (pairs_done),
    .size64          (size64),
    .inverse         (inverse),
    .feed_valid      (feed_valid),
    .pipe_tag        (pipe_tag),
    .feed_window     (feed_window),
    .feed_high       (feed_high),
    .feed_held       (feed_held),
    .rd_en           (buf_rd_en),
    .rd_macro        (buf_rd_macro),
    .rd_addr         (buf_rd_addr),
    .pair_clear      (pair_clear),
    .pair_pop        (pair_pop),
    .out_valid       (out_valid),
    .out_index       (out_index),
    .out_row         (out_row),
    .write_bearing   (write_bearing),
    .to_correlator   (to_correlator),
    .phasor_pairs    (phasor_pairs),
    .transform_pairs (transform_pairs),
    .to_peak         (to_peak),
    .neighbor        (neighbor),
    .turn            (turn),
    .load_shift      (load_shift),
    .bearing_done    (bearing_done),
    .neighbor_done   (neighbor_done),
    .busy            (control_busy)
  );

  // rows feed the pipeline as they arrive, and the pass control restarts the tag at each row
  assign window_valid = win_valid;
  assign window_first = win_col == 6'd0;

  // input select and pass shift
  logic [31:0] held_high;
  logic [3:0] input_shift;
  logic [31:0] read_bin;
  logic signed [15:0] feed_re;
  logic signed [15:0] feed_im;

  always_ff @(posedge clk) begin
    held_high <= buf_rd_data[63:32];
  end

  assign read_bin = feed_held ? held_high : (feed_high ? buf_rd_data[63:32] : buf_rd_data[31:0]);

  always_comb begin
    if (!feed_valid) begin
      feed_re = '0;
      feed_im = '0;
    end else if (feed_window) begin
      feed_re = {2'b00, win_data, 6'd0};
      feed_im = '0;
    end else begin
      feed_re = read_bin[15:0] <<< input_shift;
      feed_im = read_bin[31:16] <<< input_shift;
    end
  end

  logic signed [15:0] out_re;
  logic signed [15:0] out_im;
  logic [5:0] out_tag;

  fft_pipeline u_pipeline (
    .clk     (clk),
    .size64  (size64),
    .inverse (inverse),
    .in_re   (feed_re),
    .in_im   (feed_im),
    .in_tag  (pipe_tag),
    .out_re  (out_re),
    .out_im  (out_im),
    .out_tag (out_tag)
  );

  // phasors and inverse range outputs leave as packed pairs
  logic pair_in_valid;
  logic [31:0] pair_in_bin;

  assign pair_in_valid = (phasor_pairs && cph_valid) || (transform_pairs && out_valid);
  assign pair_in_bin = phasor_pairs ? {cph_im, cph_re} : {out_im, out_re};

  fft_pair_writer u_pairs (
    .clk        (clk),
    .rst_n      (rst_n),
    .clear      (pair_clear),
    .in_valid   (pair_in_valid),
    .in_bin     (pair_in_bin),
    .pop        (pair_pop),
    .pair_valid (pair_valid),
    .pairs_done (pairs_done),
    .pair_macro (pair_macro),
    .pair_addr  (pair_addr),
    .pair_data  (pair_data)
  );

  // buffer writes
  logic [5:0] position;
  logic [4:0] row;
  logic [4:0] reversed_low;

  assign position = out_index[5:0];
  assign row = out_index[10:6];

  always_comb begin
    for (int i = 0; i < 5; i++) begin
      reversed_low[i] = position[4-i];
    end
  end

  // writes go straight to the macros, pairs on odd cycles between the reads
  // outside a pair write the high half carries the pipeline output through the pair writer
  assign buf_wr_en = (write_bearing && out_valid) || pair_pop;
  assign buf_wr_macro = pair_pop ? pair_macro : position[5];
  assign buf_wr_addr = pair_pop ? pair_addr : {reversed_low, row[4:1]};
  assign buf_wr_data = {pair_data[63:32], pair_pop ? pair_data[31:0] : {out_im, out_re}};
  assign buf_wr_mask = pair_pop ? '1 : (row[0] ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}});

  // pass maximum and the next pass shift
  function automatic logic [14:0] magnitude(input logic signed [15:0] value);
    if (value == -16'sd32768) begin
      return 15'd32767;
    end
    return value[15] ? 15'(-value) : value[14:0];
  endfunction

  function automatic logic [3:0] shift_for(input logic [14:0] largest);
    logic [3:0] shift;
    shift = 4'd0;
    for (int i = 0; i < 15; i++) begin
      if (largest[i]) begin
        shift = 4'(14 - i);
      end
    end
    return shift;
  endfunction

  logic [14:0] pass_maximum;
  logic measure;
  logic signed [15:0] measure_re;
  logic signed [15:0] measure_im;

  assign measure = ((write_bearing || transform_pairs) && out_valid) || (phasor_pairs && cph_valid);
  assign measure_re = phasor_pairs ? cph_re : out_re;
  assign measure_im = phasor_pairs ? cph_im : out_im;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_maximum <= '0;
      input_shift <= '0;
    end else if (frame_start) begin
      pass_maximum <= '0;
      input_shift <= '0;
    end else if (turn) begin
      pass_maximum <= '0;
      if (load_shift) begin
        input_shift <= shift_for(pass_maximum);
      end
    end else if (measure) begin
      pass_maximum <= pass_maximum | magnitude(measure_re) | magnitude(measure_im);
    end
  end

  // correlator and peak search streams
  logic [5:0] lag;

  always_comb begin
    for (int i = 0; i < 6; i++) begin
      lag[i] = position[5-i];
    end
  end

  assign fwd_valid = to_correlator && out_valid;
  assign fwd_re = out_re;
  assign fwd_im = out_im;
  assign fwd_index = out_index;

  assign inv_valid = to_peak && out_valid;
  assign inv_re = out_re;
  assign inv_im = out_im;
  assign inv_u = lag;
  assign inv_v = out_row;
  assign inv_neighbor = neighbor;
  assign inv_pass_done = bearing_done;
  assign nb_done = neighbor_done;

  // stay busy until the last pulse has left, because the clock may stop when busy falls
  assign spectrum_busy = control_busy || fwd_valid || inv_valid || buf_wr_en || inv_pass_done || nb_done;

  output_in_order : assert property (@(posedge clk) disable iff (!rst_n)
    out_valid |-> (out_tag[4:0] == out_index[4:0]) && (!size64 || out_tag[5] == out_index[5]));

  // rows come whole, in order, and so at least 64 cycles apart
  logic [4:0] next_row;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_row <= '0;
    end else if (frame_start || frame_abort) begin
      next_row <= '0;
    end else if (write_bearing && win_valid && window_first) begin
      next_row <= next_row + 5'd1;
    end
  end

  rows_in_order : assert property (@(posedge clk) disable iff (!rst_n)
    write_bearing && win_valid && window_first |-> win_row == next_row);

  rows_contiguous : assert property (@(posedge clk) disable iff (!rst_n)
    write_bearing && win_valid && (win_col != 6'd63) && !frame_start && !frame_abort
    |=> frame_start || frame_abort || (win_valid && (win_col == $past(win_col) + 6'd1)));

  reads_even_writes_odd : assert property (@(posedge clk) disable iff (!rst_n)
    (phasor_pairs || transform_pairs) && buf_rd_en |-> !(buf_wr_en));

endmodule
