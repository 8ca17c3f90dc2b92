// -----------------------------------------------------------------------------
// cell_sync_flop.sv    Two-flop reset synchronizer from kit cells
// -----------------------------------------------------------------------------

module cell_sync_flop (
  input  logic clk,
  input  logic d,
  output logic q
);

  logic stage_n;

  // Two inverting flops in a row give a true output, so no inverter is needed
  DFFHQNx1_ASAP7_75t_R u_first (
    .CLK (clk),
    .D   (d),
    .QN  (stage_n)
  );

  DFFHQNx1_ASAP7_75t_R u_second (
    .CLK (clk),
    .D   (stage_n),
    .QN  (q)
  );

endmodule
