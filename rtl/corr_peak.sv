module corr_peak (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               clear,
  input  logic               enable,
  input  logic               inv_valid,
  input  logic [15:0]        inv_re,
  input  logic [5:0]         inv_u,
  input  logic [4:0]         inv_v,
  input  logic               inv_neighbor,
  input  logic               inv_pass_done,
  output logic               nb_req,
  output logic [4:0]         nb_row,
  output logic [5:0]         peak_u,
  output logic [4:0]         peak_v,
  output logic signed [15:0] u_minus,
  output logic signed [15:0] u_plus,
  output logic signed [15:0] v_minus,
  output logic signed [15:0] v_plus,
  output logic signed [15:0] center,
  output logic               row_ready,
  output logic               column_ready,
  output logic               neighbors_complete
);

  logic               sample_valid_q;
  logic signed [15:0] sample_re_q;
  logic [5:0]         sample_u_q;
  logic [4:0]         sample_v_q;
  logic               sample_neighbor_q;
  logic               pass_done_q;
  logic               settle_q;
  logic               request_q;
  logic               found_q;
  logic signed [15:0] best_q;
  logic [5:0]         peak_u_q;
  logic [4:0]         peak_v_q;
  logic [5:0]         u_minus_index;
  logic [5:0]         u_plus_index;
  logic [4:0]         v_minus_index;
  logic [4:0]         v_plus_index;
  logic signed [15:0] value_q [5];
  logic [4:0]         captured_q;
  logic [4:0]         hit;
  logic [4:0]         captured_next;
  logic               row_ready_q;
  logic               column_ready_q;
  logic               search;
  logic               capture;

  // input registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_valid_q <= 1'b0;
      pass_done_q <= 1'b0;
    end else begin
      sample_valid_q <= inv_valid & enable;
      pass_done_q <= inv_pass_done & enable;
    end
  end

  always_ff @(posedge clk) begin
    sample_re_q <= inv_re;
    sample_u_q <= inv_u;
    sample_v_q <= inv_v;
    sample_neighbor_q <= inv_neighbor;
  end

  // peak search, the first of equal maxima is kept
  assign search = sample_valid_q & ~sample_neighbor_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      found_q <= 1'b0;
    end else if (clear) begin
      found_q <= 1'b0;
    end else if (search) begin
      found_q <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (search && (!found_q || sample_re_q > best_q)) begin
      best_q <= sample_re_q;
      peak_u_q <= sample_u_q;
      peak_v_q <= sample_v_q;
    end
  end

  // neighbor row request, one cycle after the pass so that the last sample has been compared
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settle_q <= 1'b0;
      request_q <= 1'b0;
    end else begin
      settle_q <= pass_done_q & ~clear;
      request_q <= settle_q & ~clear;
    end
  end

  // the peak holds still once the pass is over
  assign u_minus_index = peak_u_q - 1'b1;
  assign u_plus_index = peak_u_q + 1'b1;
  assign v_minus_index = peak_v_q - 1'b1;
  assign v_plus_index = peak_v_q + 1'b1;

  // neighbor capture
  assign capture = sample_valid_q & sample_neighbor_q;

  always_comb begin
    hit[0] = sample_u_q == peak_u_q && sample_v_q == peak_v_q;
    hit[1] = sample_u_q == u_minus_index && sample_v_q == peak_v_q;
    hit[2] = sample_u_q == u_plus_index && sample_v_q == peak_v_q;
    hit[3] = sample_u_q == peak_u_q && sample_v_q == v_minus_index;
    hit[4] = sample_u_q == peak_u_q && sample_v_q == v_plus_index;
    captured_next = captured_q | ({5{capture}} & hit);
  end

  for (genvar i = 0; i < 5; i++) begin : g_capture
    always_ff @(posedge clk) begin
      if (capture && hit[i]) begin
        value_q[i] <= sample_re_q;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      captured_q <= '0;
      row_ready_q <= 1'b0;
      column_ready_q <= 1'b0;
    end else if (clear || settle_q) begin
      captured_q <= '0;
      row_ready_q <= 1'b0;
      column_ready_q <= 1'b0;
    end else begin
      captured_q <= captured_next;
      row_ready_q <= (&captured_next[2:0]) & ~(&captured_q[2:0]);
      column_ready_q <= captured_next[0] & (&captured_next[4:3]) & ~(captured_q[0] & (&captured_q[4:3]));
    end
  end

  assign nb_req = request_q;
  assign nb_row = peak_v_q;
  assign peak_u = peak_u_q;
  assign peak_v = peak_v_q;
  assign center = value_q[0];
  assign u_minus = value_q[1];
  assign u_plus = value_q[2];
  assign v_minus = value_q[3];
  assign v_plus = value_q[4];
  assign row_ready = row_ready_q;
  assign column_ready = column_ready_q;
  assign neighbors_complete = &captured_q;

endmodule
