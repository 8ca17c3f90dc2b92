// -----------------------------------------------------------------------------
// top_reset.sv    Reset synchronizer and reset register
// -----------------------------------------------------------------------------

module top_reset (
  input  logic clk,
  input  logic reset_port_n,
  input  logic test_mode,
  output logic early_n,
  output logic reset_n
);

  logic synced_n;

  // Synchronizer
  cell_sync_flop u_sync (
    .clk (clk),
    .d   (reset_port_n),
    .q   (synced_n)
  );

  // Test bypass
  assign early_n = test_mode ? reset_port_n : synced_n;

  // Reset register
  always_ff @(posedge clk) begin
    reset_n <= early_n;
  end

endmodule
