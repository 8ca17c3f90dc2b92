// -----------------------------------------------------------------------------
// cell_scan_enable.sv    Scan enable for every scan flop
// -----------------------------------------------------------------------------

module cell_scan_enable (
  input  logic test_mode,
  input  logic scan_en,
  input  logic shift_select,
  output logic scan_enable
);

  // One named cell drives the scan enable tree, so the stitch script finds it
  OA21x2_ASAP7_75t_R u_gate (
    .A1 (scan_en),
    .A2 (shift_select),
    .B  (test_mode),
    .Y  (scan_enable)
  );

endmodule
