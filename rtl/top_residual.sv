// -----------------------------------------------------------------------------
// top_residual.sv    Sign and zero tests of a carry-save remainder
// -----------------------------------------------------------------------------

module top_residual #(
  parameter int W = 56
) (
  input  logic [W-1:0] sum,
  input  logic [W-1:0] carry,
  input  logic [W-1:0] divisor,
  output logic         negative,
  output logic         zero,
  output logic         zero_corrected
);

  localparam int LEVELS = $clog2(W);

  // Carry into the sign bit from a prefix tree of generate and propagate
  logic [W-2:0] generate_bits [LEVELS+1];
  logic [W-2:0] propagate_bits [LEVELS+1];

  assign generate_bits[0]  = sum[W-2:0] & carry[W-2:0];
  assign propagate_bits[0] = sum[W-2:0] ^ carry[W-2:0];

  for (genvar l = 0; l < LEVELS; l++) begin : g_level
    for (genvar i = 0; i < W - 1; i++) begin : g_bit
      if (i >= (1 << l)) begin : g_join
        assign generate_bits[l+1][i]  = generate_bits[l][i] ||
                                        (propagate_bits[l][i] && generate_bits[l][i - (1 << l)]);
        assign propagate_bits[l+1][i] = propagate_bits[l][i] && propagate_bits[l][i - (1 << l)];
      end else begin : g_pass
        assign generate_bits[l+1][i]  = generate_bits[l][i];
        assign propagate_bits[l+1][i] = propagate_bits[l][i];
      end
    end
  end

  assign negative = sum[W-1] ^ carry[W-1] ^ generate_bits[LEVELS][W-2];

  // A sum a + b is zero modulo 2^W exactly when a ^ b equals (a | b) << 1,
  // which needs no carry chain.
  logic [W-1:0] sum_corrected;
  logic [W-1:0] carry_corrected;

  assign zero = ((sum ^ carry) == {(sum[W-2:0] | carry[W-2:0]), 1'b0});

  assign sum_corrected   = sum ^ carry ^ divisor;
  assign carry_corrected = {((sum[W-2:0] & carry[W-2:0]) | (sum[W-2:0] & divisor[W-2:0]) |
                             (carry[W-2:0] & divisor[W-2:0])), 1'b0};

  assign zero_corrected = ((sum_corrected ^ carry_corrected) ==
                           {(sum_corrected[W-2:0] | carry_corrected[W-2:0]), 1'b0});

endmodule
