// -----------------------------------------------------------------------------
// top_phase.sv    Shift phase generator and clock select
// -----------------------------------------------------------------------------

module top_phase (
  input  logic       clk,
  input  logic       test_mode,
  input  logic       scan_en,
  output logic [3:0] clk_shift,
  output logic       shift_select
);

  logic       scan_en_synced;
  logic       run;
  logic [2:0] count;
  logic [3:0] phase;
  logic       idle;
  logic       all_low;
  logic       select_q;

  // scan_en synchronizer
  cell_sync_flop u_sync (
    .clk (clk),
    .d   (scan_en),
    .q   (scan_en_synced)
  );

  assign run = scan_en_synced && test_mode;

  // Cleared by test_mode low rather than by a reset, because no reset register
  // runs on the raw clk.

  // Mod-5 counter, held at zero while stopped
  always_ff @(posedge clk) begin
    if (!test_mode) begin
      count <= 3'd0;
    end else if (count == 3'd4) begin
      count <= 3'd0;
    end else if (count != 3'd0 || run) begin
      count <= count + 3'd1;
    end
  end

  // Phase 0 is high for counts 1 to 3, the others follow 2 ns apart
  always_ff @(posedge clk) begin
    if (!test_mode) begin
      phase <= 4'd0;
    end else begin
      phase[0] <= (count == 3'd0 && run) || count == 3'd1 || count == 3'd2;
      phase[1] <= phase[0];
      phase[2] <= phase[1];
      phase[3] <= phase[2];
    end
  end

  assign all_low = (phase == 4'd0);
  assign idle    = all_low && count == 3'd0;

  // Generated clock points
  for (genvar q = 0; q < 4; q++) begin : g_phase
    cell_clock_buffer u_buffer (
      .clk_in  (phase[q]),
      .clk_out (clk_shift[q])
    );
  end

  // The select moves on the falling edge of clk, when clk and every phase are
  // low, so the clock muxes never cut a pulse.
  always_ff @(negedge clk) begin
    if (!test_mode) begin
      select_q <= 1'b0;
    end else if (!select_q && run && idle) begin
      select_q <= 1'b1;
    end else if (select_q && !run && all_low) begin
      select_q <= 1'b0;
    end
  end

  // test_mode is static, so the gate holds the muxes on the functional clocks
  // from power-up, before the first falling edge has cleared the register.
  assign shift_select = select_q && test_mode;

endmodule
