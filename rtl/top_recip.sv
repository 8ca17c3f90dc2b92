// -----------------------------------------------------------------------------
// top_recip.sv    Iterative FP64 reciprocal, radix-8 digit recurrence
// -----------------------------------------------------------------------------

module top_recip (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [63:0] divisor,
  output logic        busy,
  output logic        ready,
  output logic        finishing,
  output logic        done,
  output logic [63:0] result
);

  localparam int W     = 56;
  localparam int RADIX = 3;
  localparam int STEPS = 18;

  typedef enum logic [1:0] {
    IDLE,
    ITERATE,
    RESOLVE,
    ROUND
  } state_t;

  state_t       state;
  logic [4:0]   step;
  logic         sign;
  logic [W-1:0] divisor_fixed;
  logic [W-1:0] rem_sum;
  logic [W-1:0] rem_carry;
  logic [W:0]   quotient;
  logic [W:0]   quotient_minus;
  logic         rem_nonzero;

  // Input classes
  logic         in_sign;
  logic [10:0]  in_exponent;
  logic [51:0]  in_fraction;
  logic         in_zero;
  logic         in_infinite;
  logic         in_nan;
  logic         in_power_two;
  logic [11:0]  power_exponent;
  logic [63:0]  special_result;
  logic         special;

  assign in_sign     = divisor[63];
  assign in_exponent = divisor[62:52];
  assign in_fraction = divisor[51:0];
  assign in_zero     = (in_exponent == 11'd0);
  assign in_infinite = (in_exponent == 11'h7FF) && (in_fraction == 52'd0);
  assign in_nan      = (in_exponent == 11'h7FF) && (in_fraction != 52'd0);
  assign in_power_two = (in_fraction == 52'd0);
  assign power_exponent = 12'd2046 - {1'b0, in_exponent};

  // Zero and subnormal give infinity, infinity gives zero, and 1/2^e is exact
  always_comb begin
    special        = 1'b1;
    special_result = {in_sign, 63'd0};
    if (in_nan) begin
      special_result = 64'h7FF8_0000_0000_0000;
    end else if (in_zero) begin
      special_result = {in_sign, 11'h7FF, 52'd0};
    end else if (in_infinite) begin
      special_result = {in_sign, 63'd0};
    end else if (in_power_two) begin
      if (power_exponent[11] || power_exponent == 12'd0) begin
        special_result = {in_sign, 63'd0};
      end else begin
        special_result = {in_sign, power_exponent[10:0], 52'd0};
      end
    end else begin
      special = 1'b0;
    end
  end

  // Three radix-2 SRT steps per cycle on a carry-save residual give the 54
  // quotient digits (53 bits and the round bit) in 18 cycles.
  logic [W-1:0] sum_step   [RADIX+1];
  logic [W-1:0] carry_step [RADIX+1];
  logic [W:0]   q_step     [RADIX+1];
  logic [W:0]   qm_step    [RADIX+1];

  assign sum_step[0]   = rem_sum;
  assign carry_step[0] = rem_carry;
  assign q_step[0]     = quotient;
  assign qm_step[0]    = quotient_minus;

  for (genvar k = 0; k < RADIX; k++) begin : g_step
    logic [W-1:0] sum_twice;
    logic [W-1:0] carry_twice;
    logic [3:0]   estimate;
    logic         digit_plus;
    logic         digit_zero;
    logic [W-1:0] addend;

    assign sum_twice   = {sum_step[k][W-2:0], 1'b0};
    assign carry_twice = {carry_step[k][W-2:0], 1'b0};
    assign estimate    = sum_twice[W-1:W-4] + carry_twice[W-1:W-4];

    // Digit +1 for an estimate of at least 0, 0 for -1/2, -1 below
    assign digit_plus = !estimate[3];
    assign digit_zero = (estimate == 4'b1111);

    always_comb begin
      if (digit_plus) begin
        addend = ~divisor_fixed;
      end else if (digit_zero) begin
        addend = '0;
      end else begin
        addend = divisor_fixed;
      end
    end

    assign sum_step[k+1]   = sum_twice ^ carry_twice ^ addend;
    assign carry_step[k+1] = {((sum_twice[W-2:0] & carry_twice[W-2:0]) |
                               (sum_twice[W-2:0] & addend[W-2:0]) |
                               (carry_twice[W-2:0] & addend[W-2:0])), digit_plus};

    // On-the-fly conversion
    assign q_step[k+1]  = digit_plus ? {q_step[k][W-1:0], 1'b1} :
                          digit_zero ? {q_step[k][W-1:0], 1'b0} :
                                       {qm_step[k][W-1:0], 1'b1};
    assign qm_step[k+1] = digit_plus ? {q_step[k][W-1:0], 1'b0} :
                          digit_zero ? {qm_step[k][W-1:0], 1'b1} :
                                       {qm_step[k][W-1:0], 1'b0};
  end

  // Remainder sign, and whether it is zero before and after a floor correction
  logic rem_negative;
  logic rem_zero;
  logic rem_zero_corrected;

  top_residual #(.W(W)) u_residual (
    .sum            (rem_sum),
    .carry          (rem_carry),
    .divisor        (divisor_fixed),
    .negative       (rem_negative),
    .zero           (rem_zero),
    .zero_corrected (rem_zero_corrected)
  );

  // Both floor candidates are incremented here with prefix trees, so the
  // rounding cycle only selects.
  logic [52:0] plain_q;
  logic [52:0] plain_qm;
  logic [53:0] incremented_q;
  logic [53:0] incremented_qm;

  assign plain_q  = quotient[53:1];
  assign plain_qm = quotient_minus[53:1];

  top_increment u_increment_q (
    .value  (plain_q),
    .result (incremented_q)
  );

  top_increment u_increment_qm (
    .value  (plain_qm),
    .result (incremented_qm)
  );

  // Round to nearest even
  logic [52:0] mantissa;
  logic [53:0] mantissa_next;
  logic        round_bit;
  logic        round_up;
  logic [11:0] exponent_low;
  logic [11:0] exponent_high;

  assign round_up = round_bit && (rem_nonzero || mantissa[0]);

  // Sequencing. The next pivot is taken in the rounding cycle, so pivots start 20 cycles
  // apart. A special value still waits for IDLE, because its result would
  // meet the rounded one in the result register.
  assign busy      = (state != IDLE);
  assign finishing = (state == ROUND);
  assign ready     = (state == IDLE) || (finishing && !special);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      step  <= 5'd0;
      done  <= 1'b0;
    end else begin
      done <= 1'b0;
      case (state)
        IDLE: begin
          if (start) begin
            if (special) begin
              done <= 1'b1;
            end else begin
              state <= ITERATE;
            end
            step <= 5'd0;
          end
        end
        ITERATE: begin
          step <= step + 5'd1;
          if (step == 5'(STEPS - 1)) begin
            state <= RESOLVE;
          end
        end
        RESOLVE: begin
          state <= ROUND;
        end
        default: begin
          done <= 1'b1;
          step <= 5'd0;
          state <= start ? ITERATE : IDLE;
        end
      endcase
    end
  end

  // Datapath
  logic load;

  assign load = (state == IDLE) || (finishing && start);

  always_ff @(posedge clk) begin
    if (load) begin
      sign           <= in_sign;
      exponent_low   <= 12'd2045 - {1'b0, in_exponent};
      exponent_high  <= 12'd2046 - {1'b0, in_exponent};
      divisor_fixed  <= {3'b000, 1'b1, in_fraction};
      rem_sum        <= {4'b0001, 52'd0};
      rem_carry      <= '0;
      quotient       <= '0;
      quotient_minus <= '1;
    end else if (state == ITERATE) begin
      rem_sum        <= sum_step[RADIX];
      rem_carry      <= carry_step[RADIX];
      quotient       <= q_step[RADIX];
      quotient_minus <= qm_step[RADIX];
    end
  end

  always_ff @(posedge clk) begin
    if (state == RESOLVE) begin
      rem_nonzero    <= rem_negative ? !rem_zero_corrected : !rem_zero;
      mantissa       <= rem_negative ? plain_qm : plain_q;
      mantissa_next  <= rem_negative ? incremented_qm : incremented_q;
      round_bit      <= rem_negative ? quotient_minus[0] : quotient[0];
    end
  end

  always_ff @(posedge clk) begin
    if (state == IDLE) begin
      result <= special_result;
    end else if (finishing) begin
      if (!round_up) begin
        if (exponent_low[11] || exponent_low == 12'd0) begin
          result <= {sign, 63'd0};
        end else begin
          result <= {sign, exponent_low[10:0], mantissa[51:0]};
        end
      end else if (mantissa_next[53]) begin
        if (exponent_high[11] || exponent_high == 12'd0) begin
          result <= {sign, 63'd0};
        end else begin
          result <= {sign, exponent_high[10:0], 52'd0};
        end
      end else begin
        if (exponent_low[11] || exponent_low == 12'd0) begin
          result <= {sign, 63'd0};
        end else begin
          result <= {sign, exponent_low[10:0], mantissa_next[51:0]};
        end
      end
    end
  end

endmodule
