// -----------------------------------------------------------------------------
// scan_shift_tb.sv    Scan shift and mode switch bench on netlists
// -----------------------------------------------------------------------------
`timescale 1ns / 10ps

module scan_shift_tb;

  logic       clk        = 1'b0;
  logic       s_axi_aclk = 1'b0;
  logic       test_mode  = 1'b0;
  logic       scan_en    = 1'b0;
  logic [7:0] scan_in    = 8'd0;
  wire  [7:0] scan_out;

  // Chain lengths, inversions and capture probes of the traced netlist
  `include "scan_chains.svh"

  logic [MAX_LENGTH-1:0] capture_bits [CHAINS];
  logic [MAX_LENGTH-1:0] capture_snapshot [CHAINS];

  `include "scan_capture.svh"

`ifdef LEVEL_TOP

  // ---------------------------------------------------------------------------
  // Top level
  // ---------------------------------------------------------------------------

  wire         val_ready;
  wire         fac_valid;
  wire         fac_last;
  wire [127:0] fac_data;
  wire         s_axi_awready;
  wire         s_axi_wready;
  wire         s_axi_bvalid;
  wire [1:0]   s_axi_bresp;
  wire         s_axi_arready;
  wire         s_axi_rvalid;
  wire [31:0]  s_axi_rdata;
  wire [1:0]   s_axi_rresp;
  wire         irq_repivot;

  taupe_lu dut (
    .clk           (clk),
    .rst_n         (1'b1),
    .val_valid     (1'b0),
    .val_last      (1'b0),
    .val_data      (128'd0),
    .val_ready     (val_ready),
    .fac_valid     (fac_valid),
    .fac_last      (fac_last),
    .fac_data      (fac_data),
    .fac_ready     (1'b0),
    .s_axi_aclk    (s_axi_aclk),
    .s_axi_aresetn (1'b1),
    .s_axi_awvalid (1'b0),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (16'd0),
    .s_axi_awprot  (3'd0),
    .s_axi_wvalid  (1'b0),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (32'd0),
    .s_axi_wstrb   (4'd0),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (1'b0),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (1'b0),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (16'd0),
    .s_axi_arprot  (3'd0),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (1'b0),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .irq_repivot   (irq_repivot),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Clock points of the top, by the instance names of the RTL cells
  wire       head_clock = dut.\u_clock_core.u_mux .Y;
  wire       axi_clock  = dut.\u_clock_axi.u_mux .Y;
  wire [3:0] part_clock = {dut.u_part3.clk, dut.u_part2.clk, dut.u_part1.clk, dut.u_part0.clk};
  wire       select     = dut.\u_clock_core.u_mux .B2;
  wire [3:0] phases     = {dut.\u_phase.g_phase[3].u_buffer.u_buffer .Y,
                           dut.\u_phase.g_phase[2].u_buffer.u_buffer .Y,
                           dut.\u_phase.g_phase[1].u_buffer.u_buffer .Y,
                           dut.\u_phase.g_phase[0].u_buffer.u_buffer .Y};

`else

  // ---------------------------------------------------------------------------
  // Partition
  // ---------------------------------------------------------------------------

  wire         op_credit;
  wire         xb_tx_valid;
  wire [63:0]  xb_tx_data;
  wire [3:0]   xb_rx_take;
  wire         pv_tx_valid;
  wire [63:0]  pv_tx_data;
  wire         pv_max_valid;
  wire [62:0]  pv_max_data;
  wire         pv_rx_take;
  wire         fo_valid;
  wire         fo_end;
  wire         fo_kind;
  wire [8:0]   fo_column;
  wire [10:0]  fo_entry;
  wire [63:0]  fo_data;
  wire         st_idle;

  lu_part dut (
    .clk           (clk),
    .rst_n         (1'b1),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .op_valid      (1'b0),
    .op_data       (30'd0),
    .op_credit     (op_credit),
    .ld_valid      (1'b0),
    .ld_kind       (2'd0),
    .ld_addr       (11'd0),
    .ld_data       (64'd0),
    .xb_tx_valid   (xb_tx_valid),
    .xb_tx_data    (xb_tx_data),
    .xb_tx_credit  (1'b0),
    .xb_rx_valid   (4'd0),
    .xb_rx_seq     (4'd0),
    .xb_rx_data    (256'd0),
    .xb_rx_take    (xb_rx_take),
    .pv_tx_valid   (pv_tx_valid),
    .pv_tx_data    (pv_tx_data),
    .pv_tx_credit  (1'b0),
    .pv_max_valid  (pv_max_valid),
    .pv_max_data   (pv_max_data),
    .pv_max_credit (1'b0),
    .pv_rx_valid   (1'b0),
    .pv_rx_seq     (1'b0),
    .pv_rx_data    (64'd0),
    .pv_rx_take    (pv_rx_take),
    .fo_valid      (fo_valid),
    .fo_end        (fo_end),
    .fo_kind       (fo_kind),
    .fo_column     (fo_column),
    .fo_entry      (fo_entry),
    .fo_data       (fo_data),
    .fo_credit     (1'b0),
    .st_idle       (st_idle)
  );

  wire head_clock = clk;

`endif

  // ---------------------------------------------------------------------------
  // Chain model
  // ---------------------------------------------------------------------------

  // entered[c][k] is the bit taken by head edge k, so that after K edges
  // flop p of chain c holds entered[c][K-p] and scan_out shows
  // entered[c][K-L] with the chain's inversion.
  bit         entered [CHAINS][$];
  bit         known   [CHAINS][$];
  logic [7:0] sampled;
  bit         advance;
  bit         model_on;
  bit         capture_window;
  int         head_edges;
  int         checked;
  int         mismatches;
  int         unknown_seen;
  int         chain_mismatches [CHAINS];
  int         segment_mismatches [SEGMENTS];
  int         protocol_errors;
  int         mark;
  int         capture_changed;

  // Segment of the flop that held a stream bit at the last switch or
  // capture, so that a miss points at the segment that lost the edge
  function automatic int segment_of(int chain, int index);
    int position;
    position = mark - index;
    if (position < 1 || position > CHAIN_LENGTH[chain]) begin
      return -1;
    end
    for (int s = 0; s < SEGMENTS; s++) begin
      if (position <= SEGMENT_END[chain][s]) begin
        return s;
      end
    end
    return -1;
  endfunction

  function automatic bit pattern_bit(int chain, int index);
    int width;
    width = MAX_LENGTH + 32;
    if (index < width) begin
      return (index % (53 + 2 * chain)) == 7 + chain;
    end
    if (index < 2 * width) begin
      return (index % (59 + 2 * chain)) != 11 + chain;
    end
    return 1'($urandom);
  endfunction

  // Sample scan_out and move scan_in on the falling edge of clk, between
  // the shift edges, which all fall on rising edges of clk.
  always @(negedge clk) begin
    sampled = scan_out;
    if (advance) begin
      for (int c = 0; c < CHAINS; c++) begin
        scan_in[c] = pattern_bit(c, entered[c].size());
      end
      advance = 1'b0;
    end
  end

  always @(posedge head_clock) begin
    if (model_on) begin
      for (int c = 0; c < CHAINS; c++) begin
        int length;
        int index;
        length = CHAIN_LENGTH[c];
        index  = head_edges - length;
        if (index >= 0) begin
          if (known[c][index]) begin
            checked++;
            if (sampled[c] != (entered[c][index] ^ CHAIN_INVERSION[c])) begin
              int segment;
              segment = segment_of(c, index);
              mismatches++;
              chain_mismatches[c]++;
              if (segment >= 0) begin
                segment_mismatches[segment]++;
              end
              if (chain_mismatches[c] <= 5) begin
                $display("MISMATCH chain %0d head edge %0d: scan_out %0b, expected %0b (stream bit %0d, %s)",
                         c, head_edges, sampled[c], entered[c][index] ^ CHAIN_INVERSION[c], index,
                         segment < 0 ? "loaded since the last switch"
                                     : $sformatf("in flop %0d of %s at the last switch", mark - index,
                                                 SEGMENT_NAME[c][segment]));
              end
            end
          end else begin
            unknown_seen++;
          end
        end
        if (capture_window) begin
          // After a capture flop p holds its own D, filed under the stream
          // index that a shift would have left in it.
          entered[c].push_back(1'b0);
          known[c].push_back(1'b0);
          for (int p = 1; p <= length; p++) begin
            if (head_edges + 1 - p >= 0) begin
              if (capture_snapshot[c][p-1] != (p == 1 ? scan_in[c] : entered[c][head_edges + 1 - p])) begin
                capture_changed++;
              end
              entered[c][head_edges + 1 - p] = capture_snapshot[c][p-1];
              known[c][head_edges + 1 - p]   = 1'b1;
            end
          end
        end else begin
          entered[c].push_back(scan_in[c]);
          known[c].push_back(1'b1);
        end
      end
      head_edges++;
      advance = 1'b1;
      if (capture_window) begin
        mark = head_edges;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Sequences
  // ---------------------------------------------------------------------------

  task automatic capture_begin();
    for (int c = 0; c < CHAINS; c++) begin
      capture_snapshot[c] = capture_bits[c];
    end
    capture_changed = 0;
    capture_window  = 1'b1;
  endtask

  task automatic capture_end();
    int flops;
    capture_window = 1'b0;
    flops = 0;
    for (int c = 0; c < CHAINS; c++) begin
      flops += CHAIN_LENGTH[c];
    end
    $display("CAPTURE %0d of %0d flops took a D that differs from their shift value", capture_changed, flops);
  endtask

  task automatic report_segments(string title);
    string text;
    text = "";
    for (int s = 0; s < SEGMENTS; s++) begin
      text = {text, $sformatf(" %s %0d", SEGMENT_NAME[0][s], segment_mismatches[s])};
      segment_mismatches[s] = 0;
    end
    $display("%s mismatches by segment at the last switch:%s", title, text);
  endtask

  task automatic report_chains();
    for (int c = 0; c < CHAINS; c++) begin
      $display("CHAIN %0d length %0d inversion %0d mismatches %0d", c, CHAIN_LENGTH[c], CHAIN_INVERSION[c],
               chain_mismatches[c]);
    end
  endtask

  task automatic finish_bench(int expected_checks);
    report_chains();
    $display("CHECKED %0d bits at scan_out, %0d mismatches, %0d captured bits without a probe, %0d protocol errors",
             checked, mismatches, unknown_seen, protocol_errors);
    if (mismatches == 0 && protocol_errors == 0 && checked == expected_checks && unknown_seen == 0) begin
      $display("SCAN_SHIFT_BENCH PASS");
    end else begin
      if (checked != expected_checks) begin
        $display("ERROR %0d bits checked, %0d expected", checked, expected_checks);
      end
      $display("SCAN_SHIFT_BENCH FAIL");
    end
    $finish;
  endtask

`ifdef LEVEL_TOP

  // ---------------------------------------------------------------------------
  // Top sequence
  // ---------------------------------------------------------------------------

  int  edges_core;
  int  edges_axi;
  int  edges_part [4];
  int  pre_edges;
  bit  axi_divided;
  bit  axi_phase;
  int  session_number;

  always @(posedge head_clock) begin
    if (!select) begin
      pre_edges++;
    end
    edges_core++;
  end

  always @(posedge axi_clock) edges_axi++;
  always @(posedge part_clock[0]) edges_part[0]++;
  always @(posedge part_clock[1]) edges_part[1]++;
  always @(posedge part_clock[2]) edges_part[2]++;
  always @(posedge part_clock[3]) edges_part[3]++;

  // One 2 ns clk cycle. In test mode s_axi_aclk pulses with clk, unless
  // +axi_divided runs it at half rate as in functional mode.
  task automatic cycle();
    clk = 1'b1;
    if (!axi_divided || !axi_phase) begin
      s_axi_aclk = 1'b1;
    end
    axi_phase = !axi_phase;
    #1;
    clk        = 1'b0;
    s_axi_aclk = 1'b0;
    #1;
  endtask

  task automatic protocol_error(string text);
    protocol_errors++;
    $display("ERROR session %0d: %s", session_number, text);
  endtask

  // Tester waits at the mode switches, which the capture constraints take
  // as their budgets: clk low for 2 ns after the select falls, and 3 ns from
  // the rise of scan_en to the first clk edge
  realtime select_fall   = -1.0e6;
  realtime scan_en_rise  = -1.0e6;
  bit      no_waits;

  always @(negedge select) select_fall = $realtime;
  always @(posedge scan_en) scan_en_rise = $realtime;

  always @(posedge clk) begin
    if ($realtime - select_fall < 2.0) begin
      protocol_error($sformatf("clk rose %0.2f ns after the select fell, 2 ns at least expected",
                               $realtime - select_fall));
    end
    if ($realtime - scan_en_rise < 3.0) begin
      protocol_error($sformatf("clk rose %0.2f ns after scan_en rose, 3 ns at least expected",
                               $realtime - scan_en_rise));
    end
  end

  // Capture to shift with clk stopped low and every phase low, a shift of
  // the given head edges, clk stopped low stop_offset cycles after the last
  // head edge, shift to capture, and clk run until the select has switched.
  task automatic session(int cycles, int stop_offset, bit capture_pulse);
    int start_edges;
    int start_core;
    int start_axi;
    int start_part [4];
    int start_mismatches;
    int pulses;
    int drain;
    session_number++;
    start_edges      = head_edges;
    start_core       = edges_core;
    start_axi        = edges_axi;
    start_part       = edges_part;
    start_mismatches = mismatches;
    pre_edges        = 0;
    mark             = head_edges;
    if (clk !== 1'b0 || phases !== 4'd0 || select !== 1'b0) begin
      protocol_error($sformatf("capture to shift with clk %b, phases %b, select %b", clk, phases, select));
    end

    // The top gates scan_out with the scan enable, so the tail bit is
    // strobed again once scan_en is high and before the first edge.
    scan_en = 1'b1;
    #0.5;
    sampled = scan_out;
    if (!no_waits) begin
      #2.5;
    end
    pulses  = 0;
    while (head_edges - start_edges < cycles) begin
      cycle();
      pulses++;
      if (pulses > 6 * cycles + 100) begin
        protocol_error("no shift edges");
        break;
      end
    end
    repeat (stop_offset) cycle();

    scan_en = 1'b0;
    drain   = 0;
    while (select === 1'b1) begin
      cycle();
      drain++;
      if (drain > 40) begin
        protocol_error("select still on 40 cycles after scan_en fell");
        break;
      end
    end
    if (phases !== 4'd0) begin
      protocol_error($sformatf("phases %b after the select switched back", phases));
    end
    if (!no_waits) begin
      #1;
    end

    $display("SESSION %0d stop offset %0d: %0d head edges (%0d on clk before the select), %0d clk cycles until the select switched back",
             session_number, stop_offset, head_edges - start_edges, pre_edges, drain);
    $display("SESSION %0d edges core %0d axi %0d part0 %0d part1 %0d part2 %0d part3 %0d, %0d new mismatches",
             session_number, edges_core - start_core, edges_axi - start_axi, edges_part[0] - start_part[0],
             edges_part[1] - start_part[1], edges_part[2] - start_part[2], edges_part[3] - start_part[3],
             mismatches - start_mismatches);
    report_segments($sformatf("SESSION %0d", session_number));
    for (int q = 0; q < 4; q++) begin
      if (edges_part[q] - start_part[q] != edges_core - start_core) begin
        protocol_error($sformatf("u_part%0d had %0d edges, the top %0d", q, edges_part[q] - start_part[q],
                                 edges_core - start_core));
      end
    end
    if (edges_axi - start_axi != edges_core - start_core) begin
      protocol_error($sformatf("clk_axi had %0d edges, clk_core %0d", edges_axi - start_axi, edges_core - start_core));
    end

    if (capture_pulse) begin
      capture_begin();
      cycle();
      capture_end();
      $display("SESSION %0d ends with one capture pulse", session_number);
    end
  endtask

  int expected_checks;

  initial begin
    axi_divided = $test$plusargs("axi_divided");
    // +no_waits drops the switch waits, so that their check is seen to fail
    no_waits    = $test$plusargs("no_waits");
    for (int c = 0; c < CHAINS; c++) begin
      scan_in[c] = pattern_bit(c, 0);
    end

    // Functional mode clears the phase generator and the select
    repeat (4) cycle();
    test_mode = 1'b1;
    repeat (3) cycle();
    model_on = 1'b1;

    session(MAX_LENGTH + 40, 0, 1'b0);
    session(MAX_LENGTH, 4, 1'b0);
    session(MAX_LENGTH, 3, 1'b0);
    session(MAX_LENGTH, 1, 1'b1);
    session(MAX_LENGTH + 40, 2, 1'b0);
    session(MAX_LENGTH + 8, 0, 1'b0);

    expected_checks = 0;
    for (int c = 0; c < CHAINS; c++) begin
      expected_checks += head_edges - CHAIN_LENGTH[c];
    end
    finish_bench(expected_checks);
  end

`else

  // ---------------------------------------------------------------------------
  // Partition sequence
  // ---------------------------------------------------------------------------

  // The partition's clk carries its shift phase, 10 ns and 60% high.
  task automatic cycle();
    clk = 1'b1;
    #6;
    clk = 1'b0;
    #4;
  endtask

  int expected_checks;

  initial begin
    for (int c = 0; c < CHAINS; c++) begin
      scan_in[c] = pattern_bit(c, 0);
    end
    test_mode = 1'b1;
    repeat (2) cycle();
    model_on = 1'b1;

    scan_en = 1'b1;
    repeat (2 * (MAX_LENGTH + 32) + 16) cycle();

    scan_en = 1'b0;
    capture_begin();
    cycle();
    capture_end();

    scan_en = 1'b1;
    repeat (MAX_LENGTH + 64) cycle();
    report_segments("UNLOAD");

    expected_checks = 0;
    for (int c = 0; c < CHAINS; c++) begin
      expected_checks += head_edges - CHAIN_LENGTH[c];
    end
    finish_bench(expected_checks);
  end

`endif

  // Time limit
  initial begin
    #(200.0 * MAX_LENGTH * 40);
    $display("ERROR time limit reached");
    $display("SCAN_SHIFT_BENCH FAIL");
    $finish;
  end

endmodule
