// -----------------------------------------------------------------------------
// lane_adder.sv    Parallel-prefix adder with carry in
// -----------------------------------------------------------------------------
module lane_adder #(
  parameter int WIDTH = 64
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  input  logic             carry_in,
  output logic [WIDTH-1:0] sum
);

  localparam int LEVELS = $clog2(WIDTH);

  logic [WIDTH-1:0] generate_bit [LEVELS+1];
  logic [WIDTH-1:0] propagate    [LEVELS+1];
  logic [WIDTH-1:0] half_sum;

  assign half_sum = a ^ b;

  // carry in folded into bit 0
  assign generate_bit[0] = (a & b) | {{(WIDTH-1){1'b0}}, half_sum[0] & carry_in};
  assign propagate[0]    = half_sum;

  // Sklansky prefix tree
  for (genvar l = 0; l < LEVELS; l++) begin : g_level
    for (genvar i = 0; i < WIDTH; i++) begin : g_bit
      if (((i >> l) & 1) == 1) begin : g_combine
        localparam int J = ((i >> l) << l) - 1;
        assign generate_bit[l+1][i] = generate_bit[l][i] | (propagate[l][i] & generate_bit[l][J]);
        assign propagate[l+1][i]    = propagate[l][i] & propagate[l][J];
      end else begin : g_pass
        assign generate_bit[l+1][i] = generate_bit[l][i];
        assign propagate[l+1][i]    = propagate[l][i];
      end
    end
  end

  assign sum = half_sum ^ {generate_bit[LEVELS][WIDTH-2:0], carry_in};

endmodule
