// -----------------------------------------------------------------------------
// cell_clock_mux.sv    Functional or shift clock select
// -----------------------------------------------------------------------------

module cell_clock_mux (
  input  logic clk_func,
  input  logic clk_shift,
  input  logic select,
  output logic clk_out
);

  logic select_n;

  // The kit has no clock mux. An AND-OR (AO22x2) has equal rise and fall arcs
  // from both clock pins and glitches only if the select moves while a clock
  // is high, which the falling-edge select register rules out.
  INVx2_ASAP7_75t_R u_select_inv (
    .A (select),
    .Y (select_n)
  );

  AO22x2_ASAP7_75t_R u_mux (
    .A1 (clk_func),
    .A2 (select_n),
    .B1 (clk_shift),
    .B2 (select),
    .Y  (clk_out)
  );

endmodule
