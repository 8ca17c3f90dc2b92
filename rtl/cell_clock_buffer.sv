// -----------------------------------------------------------------------------
// cell_clock_buffer.sv    Buffer that carries a generated clock
// -----------------------------------------------------------------------------

module cell_clock_buffer (
  input  logic clk_in,
  output logic clk_out
);

  BUFx4_ASAP7_75t_R u_buffer (
    .A (clk_in),
    .Y (clk_out)
  );

endmodule
