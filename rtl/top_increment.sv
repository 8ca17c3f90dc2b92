// -----------------------------------------------------------------------------
// top_increment.sv    53-bit incrementer with a prefix carry tree
// -----------------------------------------------------------------------------

module top_increment (
  input  logic [52:0] value,
  output logic [53:0] result
);

  localparam int N      = 53;
  localparam int LEVELS = 6;

  // Prefix AND of the bits at and below each position
  logic [N-1:0] prefix [LEVELS+1];

  assign prefix[0] = value;

  for (genvar l = 0; l < LEVELS; l++) begin : g_level
    for (genvar i = 0; i < N; i++) begin : g_bit
      if (i >= (1 << l)) begin : g_join
        assign prefix[l+1][i] = prefix[l][i] && prefix[l][i - (1 << l)];
      end else begin : g_pass
        assign prefix[l+1][i] = prefix[l][i];
      end
    end
  end

  assign result[0] = !value[0];

  for (genvar i = 1; i < N; i++) begin : g_sum
    assign result[i] = value[i] ^ prefix[LEVELS][i-1];
  end

  assign result[N] = prefix[LEVELS][N-1];

endmodule
