module corr_refine (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               start,
  input  logic signed [15:0] minus,
  input  logic signed [15:0] center,
  input  logic signed [15:0] plus,
  output logic               done,
  output logic signed [8:0]  offset
);

  typedef enum logic [2:0] {
    IDLE,
    SCALE,
    MAGNITUDE,
    DIVIDE,
    ROUND
  } state_t;

  state_t                  state_q;
  logic [2:0]              count_q;
  logic signed [16:0]      sum_q;
  logic signed [16:0]      difference_q;
  logic signed [15:0]      center_q;
  logic signed [18:0]      divisor_q;
  logic [16:0]             divisor_magnitude_q;
  logic [7:0]              quotient_q;
  logic [17:0]             remainder_q;
  logic                    negative_q;
  logic                    zero_q;
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [18:0]      trial;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [15:0]             difference_magnitude;
  logic [7:0]              magnitude;
  logic signed [8:0]       offset_q;
  logic                    done_q;

  // |cm - cp| is at most 65535 and the divisor magnitude at most 131070
  assign difference_magnitude = difference_q[16] ? 16'(-difference_q) : difference_q[15:0];

  // restoring step, the first one only tells whether the quotient reaches one bin
  assign trial = $signed({1'b0, remainder_q}) - $signed({2'b00, divisor_magnitude_q});

  // clamp to one bin
  assign magnitude = quotient_q[7] ? 8'd128 : {1'b0, quotient_q[6:0]};

  // operands
  always_ff @(posedge clk) begin
    case (state_q)
      IDLE: begin
        sum_q <= 17'(minus) + 17'(plus);
        difference_q <= 17'(minus) - 17'(plus);
        center_q <= center;
      end
      SCALE: begin
        divisor_q <= 19'(sum_q) - {center_q[15], center_q[15], center_q, 1'b0};
        remainder_q <= {2'b00, difference_magnitude};
        negative_q <= difference_q[16];
      end
      MAGNITUDE: begin
        divisor_magnitude_q <= divisor_q[18] ? 17'(-divisor_q) : divisor_q[16:0];
        negative_q <= negative_q ^ divisor_q[18];
        zero_q <= divisor_q == '0;
      end
      DIVIDE: begin
        if (!trial[18]) begin
          remainder_q <= {trial[16:0], 1'b0};
          quotient_q <= {quotient_q[6:0], 1'b1};
        end else begin
          remainder_q <= {remainder_q[16:0], 1'b0};
          quotient_q <= {quotient_q[6:0], 1'b0};
        end
      end
      default: begin
      end
    endcase
  end

  // sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q <= IDLE;
      count_q <= '0;
      done_q <= 1'b0;
      offset_q <= '0;
    end else begin
      done_q <= 1'b0;
      case (state_q)
        IDLE: begin
          if (start) begin
            state_q <= SCALE;
          end
        end
        SCALE: begin
          state_q <= MAGNITUDE;
        end
        MAGNITUDE: begin
          state_q <= DIVIDE;
          count_q <= 3'd7;
        end
        DIVIDE: begin
          count_q <= count_q - 1'b1;
          if (count_q == 0) begin
            state_q <= ROUND;
          end
        end
        default: begin
          state_q <= IDLE;
          done_q <= 1'b1;
          if (zero_q) begin
            offset_q <= '0;
          end else if (negative_q) begin
            offset_q <= -$signed({1'b0, magnitude});
          end else begin
            offset_q <= $signed({1'b0, magnitude});
          end
        end
      endcase
    end
  end

  assign done = done_q;
  assign offset = offset_q;

  // a second start while busy would be lost
  no_start_while_busy: assert property (@(posedge clk) disable iff (!rst_n)
    start |-> state_q == IDLE);

endmodule
