// -----------------------------------------------------------------------------
// taupe_lu_tb.sv    Self-checking top-level testbench
// -----------------------------------------------------------------------------

module taupe_lu_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // ---------------------------------------------------------------------------
  // Register map and codes
  // ---------------------------------------------------------------------------

  localparam logic [15:0] PATTERN_BASE  = 16'h8000;
  localparam logic [15:0] CTRL          = 16'hC000;
  localparam logic [15:0] STATUS        = 16'hC004;
  localparam logic [15:0] ERR_ADDR      = 16'hC008;
  localparam logic [15:0] REPIVOT_COL   = 16'hC00C;
  localparam logic [15:0] GROWTH_SHIFT  = 16'hC010;
  localparam logic [15:0] CYCLES        = 16'hC014;
  localparam logic [15:0] ID            = 16'hC018;
  localparam logic [15:0] CORE_TOP      = 16'hC020;

  localparam logic [31:0] ID_VALUE      = 32'h54A0_0001;
  localparam logic [31:0] GROWTH_RESET  = 32'd4;

  localparam logic [31:0] ENABLE        = 32'h01;
  localparam logic [31:0] START         = 32'h02;
  localparam logic [31:0] IRQ_EN        = 32'h04;
  localparam logic [31:0] PARITY_BYPASS = 32'h08;

  localparam logic [31:0] BUSY          = 32'h01;
  localparam logic [31:0] DONE          = 32'h02;
  localparam logic [31:0] PERR          = 32'h04;
  localparam logic [31:0] REPIVOT       = 32'h08;
  localparam logic [31:0] PROG_ERR      = 32'h10;
  localparam logic [31:0] STATUS_FLAGS  = 32'h1E;

  // Refused accesses are answered by the AXI front end alone
  localparam int FRONT_END_EDGES = 1;

  // With the synchronizers bypassed, val_ready returns within the reset
  // register, the partition's own reset register and the ready flop
  localparam int TEST_READY_EDGES = 3;

  // Shift periods of the test-mode excursion
  localparam int SHIFT_PERIODS = 3;

  // A shift period is five clk cycles at 2 ns, and the first one starts at
  // the third edge after clk restarts with scan_en high. The last phase falls
  // at the sixth edge of the last period.
  localparam int  SHIFT_CYCLES    = 5;
  localparam int  FIRST_SHIFT     = 3;
  localparam int  SELECT_OFF_EDGE = 6;
  localparam real SHIFT_PERIOD_NS = 2.0;

  localparam int  STATUS_POLLS    = 32;

  // Phase-0 edges with shift traffic, around one reset pulse of each domain
  localparam int  TRAFFIC_SHIFTS  = 3;
  localparam int  RESET_SHIFTS    = 2;
  localparam int  SETTLE_SHIFTS   = 4;

  // clk_shift3 rises three clk edges after clk_shift0
  localparam int  LAST_PHASE_EDGE = 3;

  // Phase-0 edges for the end program started in the shift window
  localparam int  PROGRAM_SHIFTS  = 80;

  // BUSY ends within 8 cycles of the last factor, or 100 after a halt
  localparam int HALT_IDLE_EDGES = 100;

  // fac_ready is held low this long over the empty closing beat
  localparam int CLOSE_HOLD_EDGES = 200;

  // Diagonal matrices for the pivot throughput
  localparam int DIAGONAL_SHORT  = 40;
  localparam int DIAGONAL_LONG   = 120;
  localparam int PIVOT_LAG       = 3;
  localparam int RECIP_CYCLES    = 20;

  localparam int OKAY        = 0;
  localparam int SLVERR      = 2;
  localparam int NO_RESPONSE = -1;

  localparam int OP_END      = 0;
  localparam int OP_GATHER   = 1;
  localparam int OP_UPDATE   = 2;
  localparam int OP_PIVOT    = 3;
  localparam int OP_DRAIN    = 4;
  localparam int OP_SCALE    = 5;

  localparam int OPS          = 8192;
  localparam int ENTRIES_LANE = 2048;
  localparam int SCRATCH_OP   = 8100;

  localparam int SB_IDLE      = 0;
  localparam int SB_CHECK     = 1;
  localparam int SB_IGNORE    = 2;

  // ---------------------------------------------------------------------------
  // Ports
  // ---------------------------------------------------------------------------

  logic         clk;
  logic         rst_n;
  logic         s_axi_aclk;
  logic         s_axi_aresetn;

  logic         val_valid;
  logic         val_last;
  logic [127:0] val_data;
  wire          val_ready;

  wire          fac_valid;
  wire          fac_last;
  wire  [127:0] fac_data;
  logic         fac_ready;

  logic         s_axi_awvalid;
  wire          s_axi_awready;
  logic [15:0]  s_axi_awaddr;
  logic [2:0]   s_axi_awprot;
  logic         s_axi_wvalid;
  wire          s_axi_wready;
  logic [31:0]  s_axi_wdata;
  logic [3:0]   s_axi_wstrb;
  wire          s_axi_bvalid;
  logic         s_axi_bready;
  wire  [1:0]   s_axi_bresp;
  logic         s_axi_arvalid;
  wire          s_axi_arready;
  logic [15:0]  s_axi_araddr;
  logic [2:0]   s_axi_arprot;
  wire          s_axi_rvalid;
  logic         s_axi_rready;
  wire  [31:0]  s_axi_rdata;
  wire  [1:0]   s_axi_rresp;

  wire          irq_repivot;
  logic         test_mode;
  logic         scan_en;
  logic [7:0]   scan_in;
  wire  [7:0]   scan_out;

  taupe_lu dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .val_valid     (val_valid),
    .val_last      (val_last),
    .val_data      (val_data),
    .val_ready     (val_ready),
    .fac_valid     (fac_valid),
    .fac_last      (fac_last),
    .fac_data      (fac_data),
    .fac_ready     (fac_ready),
    .s_axi_aclk    (s_axi_aclk),
    .s_axi_aresetn (s_axi_aresetn),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awprot  (s_axi_awprot),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arprot  (s_axi_arprot),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .irq_repivot   (irq_repivot),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ---------------------------------------------------------------------------
  // Run settings
  // ---------------------------------------------------------------------------

  string test_name    = "workload";
  string step         = "setup";
  string case_name    = "";
  int    seed         = 1;
  real   period_ns    = 1.25;
  real   clk_period_ns = 1.25;
  bit    clk_run      = 1;
  bit    failed       = 0;
  int    fac_ready_pct = 100;
  int    val_gap_pct   = 0;
  int    axi_ready_pct = 100;

  // ---------------------------------------------------------------------------
  // Case data
  // ---------------------------------------------------------------------------

  logic [31:0]  meta          [0:15];
  logic [31:0]  ops           [0:OPS-1];
  logic [63:0]  pattern       [0:3][0:1][0:255];
  logic [127:0] beats         [0:OPS-1];
  logic [63:0]  expect_value  [0:3][0:ENTRIES_LANE-1];
  logic [31:0]  expect_meta   [0:3][0:ENTRIES_LANE-1];
  int           rank          [0:3][0:ENTRIES_LANE-1];
  int           source_op     [0:3][0:ENTRIES_LANE-1];
  int           pattern_words [0:3][0:1];
  int           op_count;
  int           beat_count;
  int           case_halt;
  int           handover_gap;
  string        loaded_case;

  logic [31:0]  file32        [0:OPS-1];
  logic [63:0]  file_pattern  [0:255];
  logic [127:0] file128       [0:OPS-1];
  logic [63:0]  file_value    [0:ENTRIES_LANE-1];
  logic [31:0]  file_meta     [0:ENTRIES_LANE-1];

  // ---------------------------------------------------------------------------
  // Sampled outputs and per-edge transfers
  // ---------------------------------------------------------------------------

  // DUT outputs are captured at the falling clk edge, where they are stable,
  // and judged at the next rising edge, so no check races the design.
  logic         val_ready_s     = 0;
  logic         fac_valid_s     = 0;
  logic         fac_last_s      = 0;
  logic [127:0] fac_data_s      = '0;
  logic         awready_s       = 0;
  logic         wready_s        = 0;
  logic         bvalid_s        = 0;
  logic [1:0]   bresp_s         = '0;
  logic         arready_s       = 0;
  logic         rvalid_s        = 0;
  logic [31:0]  rdata_s         = '0;
  logic [1:0]   rresp_s         = '0;
  logic         irq_s           = 0;
  logic [7:0]   scan_out_s      = '0;

  event         clk_tick;
  event         axi_tick;
  realtime      last_clk_tick   = -1.0;
  realtime      last_axi_tick   = -1.0;

  longint       edge_count      = 0;
  longint       axi_edge_count  = 0;
  bit           core_clocked    = 1;
  bit           axi_clocked     = 0;
  bit           val_fire        = 0;
  bit           fac_fire        = 0;
  bit           aw_fire         = 0;
  bit           w_fire          = 0;
  bit           b_fire          = 0;
  bit           ar_fire         = 0;
  bit           r_fire          = 0;
  int           b_resp_fire     = 0;
  int           r_resp_fire     = 0;
  logic [31:0]  r_data_fire     = '0;
  bit           axi_core_strict = 0;
  int           axi_core_low    = 0;
  int           write_latency   = 0;
  int           read_latency    = 0;

  // ---------------------------------------------------------------------------
  // Reset windows
  // ---------------------------------------------------------------------------

  int           core_low        = 0;
  int           core_high       = 0;
  int           axi_low         = 0;
  int           axi_high        = 0;
  bit           core_block      = 0;
  bit           core_strict     = 0;
  bit           core_excuse     = 1;
  bit           axi_block       = 0;
  bit           axi_excuse      = 1;
  bit           powered         = 0;
  int           core_resets     = 0;
  longint       core_rise_edge  = 0;
  longint       ready_back_edge = 0;
  bit           ready_awaited   = 0;
  bit           scan_hold       = 0;

  // ---------------------------------------------------------------------------
  // Shift window
  // ---------------------------------------------------------------------------

  // From the restart with scan_en high to the stop after the select has
  // turned off. Only the phase-0 edges clock the core and the AXI front end,
  // and both monitors rest, because a stitched netlist shifts their state.
  bit           shift_clocking  = 0;
  longint       shift_origin    = 0;
  longint       last_shift      = 0;
  bit           last_period     = 0;
  bit           no_factors      = 0;

  // Random scan data through the shift window
  always @(clk_tick)
    if (shift_clocking)
      scan_in = 8'($urandom);

  // Without chains the top and every partition keep working on their
  // phases, so the window's reads are answered and its end program ends.
  // A stitched netlist instead shifts the output registers. The factor port
  // holds the last factor while no factorization runs (an RTL fact), and
  // the window reads only ID and STATUS, so a move of the factor port or
  // other read data marks chains, and the window's results are not judged.
  logic [86:0]  window_factor   = '0;
  bit           chains_seen     = 0;
  bit           id_answered     = 0;
  bit           done_answered   = 0;

  always @(clk_tick)
    if (shift_clocking) begin
      if (fac_data_s[86:0] != window_factor || (rdata_s[31:5] != 0 && rdata_s != ID_VALUE))
        chains_seen = 1;
      if (rvalid_s && rresp_s == 2'(OKAY) && rdata_s == ID_VALUE)
        id_answered = 1;
      if (rvalid_s && rresp_s == 2'(OKAY) && rdata_s[31:5] == 0 && (rdata_s & DONE) != 0)
        done_answered = 1;
    end

  // ---------------------------------------------------------------------------
  // Stream and scoreboard state
  // ---------------------------------------------------------------------------

  bit           seen          [0:3][0:ENTRIES_LANE-1];
  bit           expected      [0:3][0:ENTRIES_LANE-1];
  int           last_rank     [0:3];
  int           previous_lane   = -1;
  longint       previous_edge   = 0;
  int           sb_mode         = SB_IDLE;
  int           sb_count        = 0;
  int           sb_expected     = 0;
  bit           sb_done         = 0;
  longint       sb_last_edge    = 0;
  longint       val_beats       = 0;
  longint       val_last_edge   = 0;
  longint       fac_last_edge   = 0;
  longint       busy_from       = 0;
  bit           busy_known      = 0;
  bit           idle_known      = 0;
  bit           sb_halted       = 0;
  longint       idle_from       = 0;
  int           ready_low_run   = 0;
  bit           write_active    = 0;
  bit           read_active     = 0;
  bit           irq_low_known   = 0;
  bit           irq_enabled     = 0;
  bit           auto_start      = 0;

  // ---------------------------------------------------------------------------
  // Failure report
  // ---------------------------------------------------------------------------

  function automatic void fail(input string message);
    if (!failed)
      $display("BENCH FAIL %s, %s: %s (at %0.3f ns, clk edge %0d)", test_name, step, message, $realtime, edge_count);
    failed = 1;
    $finish;
  endfunction

  // ---------------------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------------------

  // Both clocks change in one process so that their common rising edges land
  // in the same time step, as the two trees are balanced at the pins. clk
  // stops low whenever clk_run is cleared at a tick.
  //
  // In the shift window s_axi_aclk pulses with clk. The two functional shift
  // edges need it, and a divided clock that is high when the select turns
  // off adds an edge at the output of the AXI clock mux.
  initial begin : clocks
    logic [130:0] core_before;
    logic [42:0]  axi_before;
    logic [7:0]   scan_before;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.25;
    clk_period_ns = period_ns;
    clk           = 0;
    s_axi_aclk    = 0;
    forever begin
      wait (clk_run);
      #(clk_period_ns / 2.0);
      if (!clk_run)
        continue;
      clk        = 1;
      s_axi_aclk = shift_clocking || !s_axi_aclk;
      #(clk_period_ns / 2.0);
      clk = 0;
      if (shift_clocking)
        s_axi_aclk = 0;

      core_before = {val_ready_s, fac_valid_s, fac_last_s, fac_data_s};
      axi_before  = {awready_s, wready_s, bvalid_s, bresp_s, arready_s, rvalid_s, rdata_s, rresp_s, irq_s};
      scan_before = scan_out_s;
      val_ready_s = val_ready;
      fac_valid_s = fac_valid;
      fac_last_s  = fac_last;
      fac_data_s  = fac_data;
      awready_s   = s_axi_awready;
      wready_s    = s_axi_wready;
      bvalid_s    = s_axi_bvalid;
      bresp_s     = s_axi_bresp;
      arready_s   = s_axi_arready;
      rvalid_s    = s_axi_rvalid;
      rdata_s     = s_axi_rdata;
      rresp_s     = s_axi_rresp;
      irq_s       = irq_repivot;
      scan_out_s  = scan_out;
      last_clk_tick = $realtime;
      if (axi_clocked)
        last_axi_tick = $realtime;

      // Every output is a register of its domain. The stitched netlist shifts
      // them on the phases during the excursion, so scan_hold exempts it.
      if (!scan_hold && !core_clocked && core_before != {val_ready_s, fac_valid_s, fac_last_s, fac_data_s})
        fail($sformatf("core output moved at clk edge %0d, which is no edge of the core clock", edge_count));
      if (!scan_hold && !axi_clocked && axi_before != {awready_s, wready_s, bvalid_s, bresp_s, arready_s, rvalid_s, rdata_s, rresp_s, irq_s})
        fail($sformatf("AXI output moved at clk edge %0d, which is no edge of the AXI clock", edge_count));
      if (shift_clocking && !functional_edge(edge_count) && !shift_start(edge_count - LAST_PHASE_EDGE) && scan_before != scan_out_s)
        fail($sformatf("scan_out moved at clk edge %0d, which is no rising edge of clk_shift3", edge_count));
      if (no_factors && !shift_clocking && fac_valid_s && (!fac_last_s || fac_data_s != 0))
        fail($sformatf("factor beat from a program without factors (fac_last %0d data %h)", fac_last_s, fac_data_s));

      -> clk_tick;
      if (axi_clocked)
        -> axi_tick;
    end
  end

  // ---------------------------------------------------------------------------
  // Per-edge monitor
  // ---------------------------------------------------------------------------

  logic [127:0] fac_hold_data  = '0;
  logic         fac_hold_last  = 0;
  bit           fac_hold       = 0;
  logic [1:0]   b_hold_resp    = '0;
  bit           b_hold         = 0;
  logic [33:0]  r_hold_payload = '0;
  bit           r_hold         = 0;

  always @(posedge clk) begin
    edge_count++;
    if (functional_edge(edge_count)) begin
      core_clocked = 1;
      axi_clocked  = s_axi_aclk;
    end else begin
      core_clocked = shift_start(edge_count);
      axi_clocked  = core_clocked;
    end
    if (shift_clocking && !last_period && !functional_edge(edge_count) && shift_start(edge_count))
      last_shift = edge_count;

    if (!shift_clocking)
      core_edge();
    if (axi_clocked && !shift_clocking)
      axi_edge();
  end

  // The first two edges after the restart still reach the registers on the
  // functional clocks, before the select turns on.
  function automatic bit functional_edge(input longint index);
    return !shift_clocking || index - shift_origin < FIRST_SHIFT;
  endfunction

  function automatic bit shift_start(input longint index);
    longint offset;
    offset = index - shift_origin - FIRST_SHIFT;
    if (offset < 0 || offset % SHIFT_CYCLES != 0)
      return 0;
    return !last_period || index <= last_shift;
  endfunction

  task automatic core_edge();
    // core reset window
    if (!rst_n) begin
      core_low++;
      core_high = 0;
    end else begin
      if (core_low > 0) begin
        core_resets++;
        core_rise_edge = edge_count;
        ready_awaited  = 1;
      end
      core_low = 0;
      core_high++;
    end
    // In test mode the reset register samples the port itself, so the core is
    // in reset from the first edge at which rst_n is low
    if (test_mode)
      core_block = !scan_hold && !rst_n && core_low >= 2;
    else
      core_block = (!rst_n && core_low >= 4) || (rst_n && core_high <= 3);
    core_strict = !rst_n && core_low >= 3;
    core_excuse = !rst_n || core_high <= 6;

    // value stream
    val_fire = val_valid && val_ready_s;
    if (core_block && val_ready_s)
      fail("val_ready high while the core is in reset");
    if (val_fire && busy_known && edge_count > val_last_edge && !core_excuse)
      fail("value beat accepted during a factorization");
    if (busy_known && edge_count >= busy_from && val_ready_s && !core_excuse)
      fail("val_ready high while BUSY");
    if (ready_awaited && rst_n && val_ready_s) begin
      ready_awaited   = 0;
      ready_back_edge = edge_count;
      if (edge_count - core_rise_edge > ready_back_limit())
        fail($sformatf("val_ready back %0d edges after rst_n rose", edge_count - core_rise_edge));
    end
    if (ready_awaited && rst_n && edge_count - core_rise_edge > ready_back_limit())
      fail($sformatf("val_ready not back %0d edges after rst_n rose", ready_back_limit()));
    if (idle_known && !core_excuse && edge_count >= idle_from && !val_ready_s)
      ready_low_run++;
    else
      ready_low_run = 0;
    if (ready_low_run >= 3)
      fail("val_ready low for 3 cycles while idle");
    if (val_fire) begin
      val_beats++;
      if (val_last && auto_start) begin
        val_last_edge = edge_count;
        busy_from     = edge_count + 2;
        busy_known    = 1;
        idle_known    = 0;
      end
    end

    // factor stream
    fac_fire = fac_valid_s && fac_ready;
    if (core_block && fac_valid_s)
      fail("fac_valid high while the core is in reset");
    if (fac_hold && !core_excuse && (!fac_valid_s || fac_data_s != fac_hold_data || fac_last_s != fac_hold_last))
      fail($sformatf("factor beat changed before it was taken (valid %0d data %h, held %h)", fac_valid_s, fac_data_s, fac_hold_data));
    fac_hold      = fac_valid_s && !fac_ready && powered;
    fac_hold_data = fac_data_s;
    fac_hold_last = fac_last_s;
    if (fac_fire && powered)
      score_factor();
    if (core_block && sb_mode != SB_IDLE) begin
      sb_mode    = SB_IDLE;
      busy_known = 0;
    end
    if (core_block) begin
      idle_known = 0;
      auto_start = 0;
    end
  endtask

  function automatic int ready_back_limit();
    return test_mode ? TEST_READY_EDGES : 8;
  endfunction

  task automatic axi_edge();
    axi_edge_count++;
    if (!s_axi_aresetn) begin
      axi_low++;
      axi_high = 0;
    end else begin
      axi_low = 0;
      axi_high++;
    end
    if (test_mode)
      axi_block = !scan_hold && !s_axi_aresetn && axi_low >= 2;
    else
      axi_block = (!s_axi_aresetn && axi_low >= 4) || (s_axi_aresetn && axi_high <= 3);
    axi_excuse = !s_axi_aresetn || axi_high <= 6;

    if (axi_block && (awready_s || wready_s || bvalid_s || arready_s || rvalid_s ||
                      bresp_s != 0 || rresp_s != 0 || rdata_s != 0 || irq_s))
      fail($sformatf("AXI output not 0 in AXI reset (awready %0d wready %0d bvalid %0d bresp %0d arready %0d rvalid %0d rresp %0d rdata %h irq %0d)",
                     awready_s, wready_s, bvalid_s, bresp_s, arready_s, rvalid_s, rresp_s, rdata_s, irq_s));

    aw_fire     = s_axi_awvalid && awready_s;
    w_fire      = s_axi_wvalid && wready_s;
    b_fire      = bvalid_s && s_axi_bready;
    ar_fire     = s_axi_arvalid && arready_s;
    r_fire      = rvalid_s && s_axi_rready;
    b_resp_fire = int'(bresp_s);
    r_resp_fire = int'(rresp_s);
    r_data_fire = rdata_s;
    axi_core_strict = core_strict;
    axi_core_low    = core_low;

    if (!axi_excuse) begin
      if (bvalid_s && !write_active)
        fail("write response without a write");
      if (rvalid_s && !read_active)
        fail("read response without a read");
      if (b_hold && (!bvalid_s || bresp_s != b_hold_resp))
        fail("write response changed before it was taken");
      if (r_hold && (!rvalid_s || {rresp_s, rdata_s} != r_hold_payload))
        fail("read response changed before it was taken");
    end
    b_hold         = bvalid_s && !s_axi_bready;
    b_hold_resp    = bresp_s;
    r_hold         = rvalid_s && !s_axi_rready;
    r_hold_payload = {rresp_s, rdata_s};

    if (irq_low_known && irq_s && s_axi_aresetn)
      fail("irq_repivot high while it must be low");
  endtask

  // ---------------------------------------------------------------------------
  // Factor scoreboard
  // ---------------------------------------------------------------------------

  task automatic score_factor();
    int          lane;
    int          entry;
    int          column;
    int          kind;
    logic [63:0] value;
    lane   = int'(fac_data_s[76:75]);
    entry  = int'(fac_data_s[74:64]);
    column = int'(fac_data_s[85:77]);
    kind   = int'(fac_data_s[86]);
    value  = fac_data_s[63:0];
    sb_last_edge = edge_count;
    if (sb_mode == SB_IDLE)
      fail($sformatf("factor beat outside a factorization (lane %0d entry %0d)", lane, entry));
    if (fac_data_s[127:87] != 0)
      fail($sformatf("fac_data[127:87] not zero: %h", fac_data_s));
    if (sb_mode == SB_IGNORE) begin
      if (fac_last_s) begin
        sb_done    = 1;
        busy_known = 0;
      end
      return;
    end
    // A factorization without factors is closed by one empty beat
    if (sb_expected == 0) begin
      if (!fac_last_s || fac_data_s != 0)
        fail($sformatf("beat of a factorization without factors: fac_last %0d data %h, expected fac_last 1 and zero data",
                       fac_last_s, fac_data_s));
      close_scoreboard();
      return;
    end
    if (!expected[lane][entry])
      fail($sformatf("unexpected factor lane %0d entry %0d column %0d kind %0d value %h", lane, entry, column, kind, value));
    if (seen[lane][entry])
      fail($sformatf("factor lane %0d entry %0d sent twice", lane, entry));
    if (kind != int'(expect_meta[lane][entry][30]) || column != int'(expect_meta[lane][entry][8:0]))
      fail($sformatf("factor lane %0d entry %0d: kind %0d column %0d, expected kind %0d column %0d",
                     lane, entry, kind, column, expect_meta[lane][entry][30], expect_meta[lane][entry][8:0]));
    if (value !== expect_value[lane][entry])
      fail($sformatf("factor lane %0d entry %0d column %0d kind %0d: value %h, expected %h",
                     lane, entry, column, kind, value, expect_value[lane][entry]));
    if (rank[lane][entry] <= last_rank[lane])
      fail($sformatf("factor lane %0d entry %0d out of the lane's operation order", lane, entry));
    // Only a stream that never stalls keeps the lane's spacing at the port
    if (handover_gap > 0 && fac_ready_pct >= 100 && previous_lane == lane && edge_count - previous_edge < handover_gap)
      fail($sformatf("factor lane %0d entry %0d column %0d %0d cycles after the lane's previous factor, at least %0d expected",
                     lane, entry, column, edge_count - previous_edge, handover_gap));
    previous_lane     = lane;
    previous_edge     = edge_count;
    seen[lane][entry] = 1;
    last_rank[lane]   = rank[lane][entry];
    sb_count++;
    if (fac_last_s != (sb_count == sb_expected))
      fail($sformatf("fac_last %0d on factor %0d of %0d", fac_last_s, sb_count, sb_expected));
    if (fac_last_s)
      close_scoreboard();
  endtask

  function automatic void close_scoreboard();
    sb_mode       = SB_IDLE;
    sb_done       = 1;
    fac_last_edge = edge_count;
    busy_known    = 0;
    idle_known    = 1;
    // After a halt the pivot unit first finishes the reciprocals it holds
    idle_from     = edge_count + (sb_halted ? HALT_IDLE_EDGES : 8);
  endfunction

  // ---------------------------------------------------------------------------
  // Tick alignment
  // ---------------------------------------------------------------------------

  task automatic clk_ticks(input int count);
    repeat (count) @(clk_tick);
  endtask

  task automatic sync_clk();
    if (last_clk_tick != $realtime)
      @(clk_tick);
  endtask

  task automatic sync_axi();
    if (last_axi_tick != $realtime)
      @(axi_tick);
  endtask

  task automatic clk_start(input real period);
    clk_period_ns = period;
    clk_run       = 1;
    @(clk_tick);
  endtask

  // The clock stops low at a tick with s_axi_aclk low as well, so both
  // rise together at the restart
  task automatic clk_stop();
    sync_clk();
    while (s_axi_aclk)
      @(clk_tick);
    clk_run = 0;
    #(4.0 * clk_period_ns);
  endtask

  function automatic bit pick(input int percent);
    if (percent >= 100)
      return 1;
    if (percent <= 0)
      return 0;
    return $urandom_range(99) < percent;
  endfunction

  // ---------------------------------------------------------------------------
  // AXI4-Lite master
  // ---------------------------------------------------------------------------

  task automatic axi_idle();
    s_axi_awvalid = 0;
    s_axi_wvalid  = 0;
    s_axi_bready  = 0;
    s_axi_arvalid = 0;
    s_axi_rready  = 0;
  endtask

  // order 0 presents AW and W together, 1 holds W back and 2 holds AW back
  // for gap ticks after the other was presented.
  task automatic axi_write(input logic [15:0] address, input logic [31:0] data, output int resp,
                           input logic [3:0] strobe = 4'hF, input int order = 0, input int gap = 0);
    int  ticks;
    bit  aw_done;
    bit  w_done;
    bit  accepted_strict;
    int  accepted_low;
    int  accept_tick;
    resp            = NO_RESPONSE;
    accepted_low    = 0;
    accept_tick     = -1;
    write_latency   = -1;
    aw_done         = 0;
    w_done          = 0;
    accepted_strict = 0;
    ticks           = 0;
    sync_axi();
    while (!s_axi_aresetn)
      @(axi_tick);
    write_active  = 1;
    s_axi_awaddr  = address;
    s_axi_awprot  = 3'($urandom);
    s_axi_wdata   = data;
    s_axi_wstrb   = strobe;
    s_axi_awvalid = (order != 2);
    s_axi_wvalid  = (order != 1);
    s_axi_bready  = pick(axi_ready_pct);
    forever begin
      @(axi_tick);
      ticks++;
      if (!s_axi_aresetn) begin
        axi_idle();
        write_active = 0;
        return;
      end
      if (bvalid_s && write_latency < 0 && accept_tick >= 0)
        write_latency = ticks - accept_tick;
      if (b_fire) begin
        if (!(aw_done && w_done))
          fail($sformatf("write response at %h before address and data were taken", address));
        resp = b_resp_fire;
        break;
      end
      if (aw_fire) begin
        aw_done       = 1;
        s_axi_awvalid = 0;
      end
      if (w_fire) begin
        w_done       = 1;
        s_axi_wvalid = 0;
      end
      if ((aw_fire || w_fire) && aw_done && w_done) begin
        accepted_strict = axi_core_strict;
        accepted_low    = axi_core_low;
        accept_tick     = ticks;
      end
      if (order == 1 && !w_done && !s_axi_wvalid && ticks >= gap)
        s_axi_wvalid = 1;
      if (order == 2 && !aw_done && !s_axi_awvalid && ticks >= gap)
        s_axi_awvalid = 1;
      s_axi_bready = pick(axi_ready_pct);
      if (ticks > 600)
        fail($sformatf("no write response at %h", address));
    end
    s_axi_bready = 0;
    write_active = 0;
    if (resp != OKAY && resp != SLVERR)
      fail($sformatf("write at %h: response %0d", address, resp));
    if (accepted_strict && address < CORE_TOP && resp != SLVERR)
      fail($sformatf("write at %h taken at the %0d-th clk edge of rst_n low got OKAY", address, accepted_low));
  endtask

  task automatic axi_read(input logic [15:0] address, output logic [31:0] data, output int resp);
    int ticks;
    bit ar_done;
    bit accepted_strict;
    int accepted_low;
    int accept_tick;
    resp            = NO_RESPONSE;
    accepted_low    = 0;
    accept_tick     = -1;
    read_latency    = -1;
    data            = '0;
    ar_done         = 0;
    accepted_strict = 0;
    ticks           = 0;
    sync_axi();
    while (!s_axi_aresetn)
      @(axi_tick);
    read_active   = 1;
    s_axi_araddr  = address;
    s_axi_arprot  = 3'($urandom);
    s_axi_arvalid = 1;
    s_axi_rready  = pick(axi_ready_pct);
    forever begin
      @(axi_tick);
      ticks++;
      if (!s_axi_aresetn) begin
        axi_idle();
        read_active = 0;
        return;
      end
      if (rvalid_s && read_latency < 0 && accept_tick >= 0)
        read_latency = ticks - accept_tick;
      if (r_fire) begin
        if (!ar_done)
          fail($sformatf("read data at %h before the address was taken", address));
        resp = r_resp_fire;
        data = r_data_fire;
        break;
      end
      if (ar_fire) begin
        ar_done         = 1;
        accept_tick     = ticks;
        accepted_strict = axi_core_strict;
        accepted_low    = axi_core_low;
        s_axi_arvalid   = 0;
      end
      s_axi_rready = pick(axi_ready_pct);
      if (ticks > 600)
        fail($sformatf("no read response at %h", address));
    end
    s_axi_rready = 0;
    read_active  = 0;
    if (resp != OKAY && resp != SLVERR)
      fail($sformatf("read at %h: response %0d", address, resp));
    if (accepted_strict && address < CORE_TOP && resp != SLVERR)
      fail($sformatf("read at %h taken at the %0d-th clk edge of rst_n low got OKAY", address, accepted_low));
  endtask

  task automatic write_ok(input logic [15:0] address, input logic [31:0] data);
    int resp;
    axi_write(address, data, resp);
    if (resp != OKAY)
      fail($sformatf("write %h at %h: response %0d, expected OKAY", data, address, resp));
  endtask

  task automatic write_expect(input logic [15:0] address, input logic [31:0] data, input int expected_resp,
                              input string what, input logic [3:0] strobe = 4'hF, input bit front_end = 0);
    int resp;
    axi_write(address, data, resp, strobe);
    if (resp != expected_resp)
      fail($sformatf("%s: write %h at %h strobe %h got response %0d, expected %0d", what, data, address, strobe, resp, expected_resp));
    if (front_end && write_latency > FRONT_END_EDGES)
      fail($sformatf("%s: write at %h answered %0d clk_axi cycles after its handshake, at most %0d allowed",
                     what, address, write_latency, FRONT_END_EDGES));
  endtask

  task automatic set_ctrl(input logic [31:0] value);
    write_ok(CTRL, value);
    auto_start = value[0];
  endtask

  task automatic read_ok(input logic [15:0] address, output logic [31:0] data);
    int resp;
    axi_read(address, data, resp);
    if (resp != OKAY)
      fail($sformatf("read at %h: response %0d, expected OKAY", address, resp));
  endtask

  task automatic read_check(input logic [15:0] address, input logic [31:0] expected_data, input string what,
                            input logic [31:0] mask = 32'hFFFF_FFFF);
    logic [31:0] data;
    read_ok(address, data);
    if ((data & mask) != (expected_data & mask))
      fail($sformatf("%s: read %h at %h, expected %h", what, data & mask, address, expected_data & mask));
  endtask

  task automatic read_expect(input logic [15:0] address, input int expected_resp, input string what,
                             input bit zero_data = 0, input bit front_end = 0);
    logic [31:0] data;
    int          resp;
    axi_read(address, data, resp);
    if (resp != expected_resp)
      fail($sformatf("%s: read at %h got response %0d, expected %0d", what, address, resp, expected_resp));
    if (zero_data && data != 0)
      fail($sformatf("%s: read at %h returned %h, expected 0", what, address, data));
    if (front_end && read_latency > FRONT_END_EDGES)
      fail($sformatf("%s: read at %h answered %0d clk_axi cycles after its handshake, at most %0d allowed",
                     what, address, read_latency, FRONT_END_EDGES));
  endtask

  // ---------------------------------------------------------------------------
  // Operation words
  // ---------------------------------------------------------------------------

  function automatic logic [31:0] with_parity(input logic [29:0] body, input int index);
    logic [12:0] address;
    logic        address_parity;
    logic        p0;
    logic        p1;
    address        = 13'(index);
    address_parity = ^address;
    p0             = address_parity;
    p1             = address_parity;
    for (int bit_index = 0; bit_index < 30; bit_index += 2) begin
      p0 ^= body[bit_index];
      p1 ^= body[bit_index + 1];
    end
    return {p1, p0, body};
  endfunction

  function automatic logic [15:0] op_address(input int index);
    return 16'(index * 4);
  endfunction

  function automatic logic [15:0] pattern_address(input int lane, input int ram, input int word, input int half);
    return PATTERN_BASE | 16'(lane << 12) | 16'(ram << 11) | 16'(word << 3) | 16'(half << 2);
  endfunction

  function automatic logic [31:0] column_half(input int lane, input int column);
    logic [63:0] word;
    word = pattern[lane][1][column >> 1];
    return (column % 2 == 1) ? word[63:32] : word[31:0];
  endfunction

  function automatic logic [31:0] scratch_op(input int index);
    return with_parity(30'({3'(OP_UPDATE), 1'($urandom), 9'($urandom), 2'($urandom), 7'($urandom), 8'h00}), index);
  endfunction

  function automatic logic [29:0] op_body(input int opcode, input int bank, input int column,
                                          input int lane = 0, input int slot = 0);
    return {3'(opcode), 1'(bank), 9'(column), 2'(lane), 7'(slot), 8'h00};
  endfunction

  task automatic append_op(input logic [29:0] body);
    ops[op_count] = with_parity(body, op_count);
    op_count++;
  endtask

  // ---------------------------------------------------------------------------
  // Case loading
  // ---------------------------------------------------------------------------

  function automatic string case_file(input string name, input string file);
    return {"tests/cases/", name, "/", file};
  endfunction

  task automatic need_file(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0)
      fail($sformatf("cannot open %s", path));
    $fclose(handle);
  endtask

  task automatic load_case(input string name);
    int count;
    int lane;
    loaded_case = name;

    need_file(case_file(name, "meta.hex"));
    for (int i = 0; i < 16; i++)
      meta[i] = '0;
    $readmemh(case_file(name, "meta.hex"), meta);
    op_count   = int'(meta[0]);
    beat_count = int'(meta[1]);
    if (op_count < 1 || op_count > OPS || beat_count < 1 || beat_count > OPS)
      fail($sformatf("case %s: meta gives %0d operations and %0d beats", name, op_count, beat_count));

    need_file(case_file(name, "ops.hex"));
    for (int i = 0; i < OPS; i++)
      file32[i] = '0;
    $readmemh(case_file(name, "ops.hex"), file32);
    for (int i = 0; i < OPS; i++)
      ops[i] = file32[i];
    for (int i = 0; i < op_count; i++)
      if (with_parity(ops[i][29:0], i) != ops[i])
        fail($sformatf("case %s: operation %0d (%h) has wrong parity", name, i, ops[i]));

    for (lane = 0; lane < 4; lane++)
      for (int ram = 0; ram < 2; ram++) begin
        need_file(case_file(name, $sformatf("pat_%0d_%0d.hex", lane, ram)));
        for (int w = 0; w < 256; w++)
          file_pattern[w] = '0;
        $readmemh(case_file(name, $sformatf("pat_%0d_%0d.hex", lane, ram)), file_pattern);
        for (int w = 0; w < 256; w++)
          pattern[lane][ram][w] = file_pattern[w];
      end

    need_file(case_file(name, "values.hex"));
    for (int i = 0; i < OPS; i++)
      file128[i] = '0;
    $readmemh(case_file(name, "values.hex"), file128);
    for (int i = 0; i < OPS; i++)
      beats[i] = file128[i];

    count = 0;
    for (lane = 0; lane < 4; lane++) begin
      need_file(case_file(name, $sformatf("expect_%0d.hex", lane)));
      need_file(case_file(name, $sformatf("expmeta_%0d.hex", lane)));
      $readmemh(case_file(name, $sformatf("expect_%0d.hex", lane)), file_value);
      $readmemh(case_file(name, $sformatf("expmeta_%0d.hex", lane)), file_meta);
      for (int e = 0; e < ENTRIES_LANE; e++) begin
        expect_value[lane][e] = file_value[e];
        expect_meta[lane][e]  = file_meta[e];
        count += int'(file_meta[e][31]);
      end
    end
    if (count != int'(meta[6]))
      fail($sformatf("case %s: %0d expected factors against %0d in meta", name, count, meta[6]));

    count_pattern_words();

    handover_gap = int'(meta[11]);
    case_halt    = op_count;
    if (meta[10] != 0)
      case_halt = int'(meta[10]) - 1;
    else if ((meta[8] & PROG_ERR) != 0)
      case_halt = int'(meta[9]);
    derive_order();
    set_expected(case_halt);
    for (lane = 0; lane < 4; lane++)
      for (int e = 0; e < ENTRIES_LANE; e++)
        if (expected[lane][e] != expect_meta[lane][e][31])
          fail($sformatf("case %s: lane %0d entry %0d expected %0d by the files, %0d by the program",
                         name, lane, e, expect_meta[lane][e][31], expected[lane][e]));
    if ((meta[3] != 32'hFFFF_FFFF) != ((meta[8] & REPIVOT) != 0))
      fail($sformatf("case %s: re-pivot column %h against status %h", name, meta[3], meta[8]));
    $display("case %s: %0d operations, %0d beats, order %0d, %0d nonzeros, %0d factors, %0d multiply-subtracts",
             name, op_count, beat_count, meta[4], meta[5], meta[6], meta[2]);
  endtask

  // Pattern words in use, from the column tables of meta[4] columns
  task automatic count_pattern_words();
    int max_entry;
    int last_used;
    for (int lane = 0; lane < 4; lane++) begin
      max_entry = 0;
      for (int column = 0; column < int'(meta[4]); column++) begin
        logic [31:0] half;
        half = column_half(lane, column);
        if (int'(half[10:0]) + int'(half[18:11]) + int'(half[26:19]) > max_entry)
          max_entry = int'(half[10:0]) + int'(half[18:11]) + int'(half[26:19]);
      end
      pattern_words[lane][0] = (max_entry + 7) / 8;
      pattern_words[lane][1] = (int'(meta[4]) + 1) / 2;
      for (int ram = 0; ram < 2; ram++) begin
        last_used = 0;
        for (int w = 0; w < 256; w++)
          if (pattern[lane][ram][w] != 0)
            last_used = w + 1;
        if (last_used > pattern_words[lane][ram])
          pattern_words[lane][ram] = last_used;
      end
    end
  endtask

  // Rank of every factor in its lane's output order: drains give the U part
  // and scales the L part of a column, in operation order.
  task automatic derive_order();
    int next_rank [0:3];
    for (int lane = 0; lane < 4; lane++) begin
      next_rank[lane] = 0;
      for (int e = 0; e < ENTRIES_LANE; e++) begin
        rank[lane][e]      = -1;
        source_op[lane][e] = -1;
      end
    end
    for (int i = 0; i < op_count; i++) begin
      int opcode;
      int column;
      opcode = int'(ops[i][29:27]);
      column = int'(ops[i][25:17]);
      if (opcode == OP_END)
        break;
      if (opcode == OP_DRAIN || opcode == OP_SCALE)
        for (int lane = 0; lane < 4; lane++) begin
          logic [31:0] half;
          int          first;
          int          count;
          half  = column_half(lane, column);
          first = (opcode == OP_DRAIN) ? int'(half[10:0]) : int'(half[10:0]) + int'(half[18:11]);
          count = (opcode == OP_DRAIN) ? int'(half[18:11]) : int'(half[26:19]);
          for (int e = first; e < first + count; e++) begin
            rank[lane][e]      = next_rank[lane];
            source_op[lane][e] = i;
            next_rank[lane]++;
          end
        end
    end
  endtask

  task automatic set_expected(input int halt);
    sb_expected = 0;
    for (int lane = 0; lane < 4; lane++)
      for (int e = 0; e < ENTRIES_LANE; e++) begin
        expected[lane][e] = source_op[lane][e] >= 0 && source_op[lane][e] < halt;
        sb_expected += int'(expected[lane][e]);
      end
  endtask

  // Diagonal matrix with row i in lane i % 4 at slot i / 4. Column j is
  // gathered, pivoted and drained on bank j % 2, and its scale follows the
  // drain of column j + PIVOT_LAG, so at most PIVOT_LAG + 1 pivots wait for
  // their scales, within PIVOT_LIMIT. L is the identity, so every factor is
  // a drained diagonal value. No diagonal is a power of two, because the
  // reciprocal unit may take a short path for those.
  task automatic diagonal_case(input int order);
    int count [0:3];
    loaded_case = $sformatf("diagonal_%0d", order);
    for (int i = 0; i < 16; i++)
      meta[i] = '0;
    for (int lane = 0; lane < 4; lane++) begin
      count[lane] = 0;
      for (int ram = 0; ram < 2; ram++)
        for (int w = 0; w < 256; w++)
          pattern[lane][ram][w] = '0;
      for (int e = 0; e < ENTRIES_LANE; e++) begin
        expect_value[lane][e] = '0;
        expect_meta[lane][e]  = '0;
      end
    end

    // pattern, values and factors
    for (int column = 0; column < order; column++) begin
      int          lane;
      int          entry;
      logic [63:0] value;
      lane  = column % 4;
      entry = count[lane];
      for (int other = 0; other < 4; other++)
        pattern[other][1][column / 2][32 * (column % 2) +: 32] = {5'd0, 8'd0, 8'(other == lane), 11'(count[other])};
      pattern[lane][0][entry / 8][8 * (entry % 8) +: 8] = 8'(column / 4);
      value                     = $realtobits(real'(column) + 1.5);
      beats[column]             = {51'd0, 2'(lane), 11'(entry), value};
      expect_value[lane][entry] = value;
      expect_meta[lane][entry]  = {1'b1, 1'b0, 21'd0, 9'(column)};
      count[lane]++;
    end

    // program
    op_count = 0;
    for (int column = 0; column < order + PIVOT_LAG; column++) begin
      if (column < order) begin
        append_op(op_body(OP_GATHER, column % 2, column));
        append_op(op_body(OP_PIVOT, column % 2, column, column % 4, column / 4));
        append_op(op_body(OP_DRAIN, column % 2, column));
      end
      if (column >= PIVOT_LAG)
        append_op(op_body(OP_SCALE, 0, column - PIVOT_LAG));
    end
    append_op(op_body(OP_END, 0, 0));

    meta[0]      = 32'(op_count);
    meta[1]      = 32'(order);
    meta[3]      = 32'hFFFF_FFFF;
    meta[4]      = 32'(order);
    meta[5]      = 32'(order);
    meta[6]      = 32'(order);
    meta[7]      = GROWTH_RESET;
    meta[8]      = DONE;
    beat_count   = order;
    handover_gap = 0;
    case_halt    = op_count;
    count_pattern_words();
    derive_order();
    set_expected(case_halt);
    $display("case %s: %0d operations, %0d beats, order %0d, %0d factors", loaded_case, op_count, beat_count, order, sb_expected);
  endtask

  // ---------------------------------------------------------------------------
  // Programming
  // ---------------------------------------------------------------------------

  task automatic write_program();
    int inject;
    inject = int'(meta[10]) - 1;
    for (int i = 0; i < op_count; i++)
      if (i != inject)
        write_ok(op_address(i), ops[i]);
    if (inject >= 0) begin
      set_ctrl(PARITY_BYPASS);
      write_ok(op_address(inject), ops[inject] ^ 32'hC000_0000);
      set_ctrl(0);
    end
  endtask

  // Words are written in order of their half 0, and a half 0 that the
  // staging register already holds is not written again, because the
  // register keeps its value after a commit.
  task automatic write_patterns();
    int          order [0:255];
    int          count;
    logic [31:0] staged;
    bit          staged_known;
    staged_known = 0;
    for (int lane = 0; lane < 4; lane++)
      for (int ram = 0; ram < 2; ram++) begin
        count = pattern_words[lane][ram];
        for (int w = 0; w < count; w++) begin
          int place;
          place = w;
          while (place > 0 && pattern[lane][ram][order[place - 1]][31:0] > pattern[lane][ram][w][31:0]) begin
            order[place] = order[place - 1];
            place--;
          end
          order[place] = w;
        end
        for (int i = 0; i < count; i++) begin
          logic [63:0] word;
          word = pattern[lane][ram][order[i]];
          if (!staged_known || staged != word[31:0]) begin
            write_ok(pattern_address(lane, ram, order[i], 0), word[31:0]);
            staged       = word[31:0];
            staged_known = 1;
          end
          write_ok(pattern_address(lane, ram, order[i], 1), word[63:32]);
        end
      end
  endtask

  task automatic program_case();
    write_ok(GROWTH_SHIFT, meta[7]);
    read_check(GROWTH_SHIFT, meta[7], "GROWTH_SHIFT", 32'h3F);
    write_program();
    write_patterns();
  endtask

  task automatic verify_program(input string what);
    int inject;
    inject = int'(meta[10]) - 1;
    for (int i = 0; i < op_count; i++)
      read_check(op_address(i), (i == inject) ? ops[i] ^ 32'hC000_0000 : ops[i], what);
  endtask

  // ---------------------------------------------------------------------------
  // Value stream and factor sink
  // ---------------------------------------------------------------------------

  task automatic send_beat(input int index, input bit last);
    longint waited;
    while (val_gap_pct > 0 && pick(val_gap_pct)) begin
      val_valid = 0;
      @(clk_tick);
    end
    val_data  = beats[index];
    val_last  = last;
    val_valid = 1;
    waited    = 0;
    do begin
      @(clk_tick);
      waited++;
      if (waited > 400000)
        fail($sformatf("value beat %0d not accepted", index));
    end while (!val_fire);
    val_valid = 0;
    val_last  = 0;
  endtask

  task automatic stream_range(input int first, input int last_index, input bit with_last);
    sync_clk();
    for (int i = first; i <= last_index; i++)
      send_beat(i, with_last && i == last_index);
  endtask

  task automatic stream_matrix();
    stream_range(0, beat_count - 1, 1);
  endtask

  initial begin : factor_sink
    fac_ready = 0;
    forever begin
      @(clk_tick);
      fac_ready = pick(fac_ready_pct);
    end
  end

  // ---------------------------------------------------------------------------
  // Factorization
  // ---------------------------------------------------------------------------

  task automatic arm_scoreboard(input int halt);
    set_expected(halt);
    for (int lane = 0; lane < 4; lane++) begin
      last_rank[lane] = -1;
      for (int e = 0; e < ENTRIES_LANE; e++)
        seen[lane][e] = 0;
    end
    sb_count      = 0;
    sb_done       = 0;
    sb_halted     = halt < op_count;
    previous_lane = -1;
    sb_mode       = SB_CHECK;
  endtask

  task automatic wait_factorization(input string what);
    sb_last_edge = edge_count;
    while (!sb_done) begin
      @(clk_tick);
      if (sb_mode == SB_IDLE && !sb_done)
        fail($sformatf("%s: factorization lost", what));
      if (fac_ready_pct > 0 && edge_count - sb_last_edge > 30000)
        fail($sformatf("%s: no factor for 30000 cycles (%0d of %0d taken)", what, sb_count, sb_expected));
    end
  endtask

  task automatic wait_factors(input int count, input string what);
    sb_last_edge = edge_count;
    while (sb_count < count && !sb_done) begin
      @(clk_tick);
      if (sb_mode == SB_IDLE && !sb_done)
        fail($sformatf("%s: factorization lost", what));
      if (edge_count - sb_last_edge > 30000)
        fail($sformatf("%s: no factor for 30000 cycles (%0d of %0d taken)", what, sb_count, sb_expected));
    end
  endtask

  task automatic read_status(output logic [31:0] status);
    for (int poll = 0; poll < 16; poll++) begin
      read_ok(STATUS, status);
      if ((status & BUSY) == 0)
        return;
    end
    fail($sformatf("STATUS still BUSY after the last factor (%h)", status));
  endtask

  // Checks the registers after a factorization; expected flags and error
  // address come from meta unless the bench made its own halt.
  task automatic check_outcome(input string what, input logic [31:0] expected_status, input int expected_error,
                               input bit started_by_value);
    logic [31:0] status;
    logic [31:0] data;
    longint      cycles;
    read_status(status);
    if ((status & 32'h1F) != expected_status)
      fail($sformatf("%s: STATUS %h, expected %h", what, status & 32'h1F, expected_status));
    if ((expected_status & (PERR | PROG_ERR)) != 0)
      read_check(ERR_ADDR, 32'(expected_error), {what, ": ERR_ADDR"}, 32'h1FFF);
    if ((expected_status & REPIVOT) != 0)
      read_check(REPIVOT_COL, meta[3], {what, ": REPIVOT_COL"}, 32'h1FF);
    // The count may start at the first issue, a few cycles after val_last,
    // so CYCLES must lie within four cycles below the bench's own count.
    read_ok(CYCLES, data);
    cycles = fac_last_edge - val_last_edge;
    if (started_by_value && (longint'(data) > cycles || longint'(data) < cycles - 4))
      fail($sformatf("%s: CYCLES %0d, the bench counted %0d from val_last to the last factor", what, data, cycles));
    if (irq_enabled) begin
      repeat (4) @(axi_tick);
      if (irq_s != ((expected_status & REPIVOT) != 0))
        fail($sformatf("%s: irq_repivot %0d with STATUS %h and IRQ_EN set", what, irq_s, status));
    end
    irq_low_known = 0;
    write_ok(STATUS, STATUS_FLAGS);
    read_check(STATUS, 0, {what, ": STATUS after clearing"}, 32'h1F);
    repeat (4) @(axi_tick);
    if (irq_s)
      fail($sformatf("%s: irq_repivot high after REPIVOT was cleared", what));
    irq_low_known = 1;
  endtask

  // Streams the loaded matrix with ENABLE set and checks every factor.
  task automatic factorize(input string what, input logic [31:0] irq_bit = IRQ_EN, input int halt = -1,
                           input logic [31:0] status_override = 0, input int error_override = 0);
    logic [31:0] expected_status;
    int          expected_error;
    if (halt < 0)
      halt = case_halt;
    expected_status = (status_override != 0) ? status_override : meta[8];
    expected_error  = (status_override != 0) ? error_override : int'(meta[9]);
    irq_enabled   = irq_bit != 0;
    irq_low_known = irq_bit == 0 || (expected_status & REPIVOT) == 0;
    set_ctrl(ENABLE | irq_bit);
    arm_scoreboard(halt);
    stream_matrix();
    wait_factorization(what);
    check_outcome(what, expected_status, expected_error, 1);
  endtask

  function automatic longint factorization_cycles();
    return fac_last_edge - val_last_edge;
  endfunction

  // Polls STATUS while a stream without factors is open. DONE and a clear
  // BUSY may only show once the closing beat has been taken. With hold set,
  // the caller has put fac_ready low, and after hold cycles the beat must be
  // waiting before fac_ready rises.
  task automatic await_close(input string what, input int hold, output logic [31:0] status);
    longint start_edge;
    bit     holding;
    int     polls;
    start_edge = edge_count;
    holding    = hold > 0;
    polls      = 0;
    while (polls < STATUS_POLLS) begin
      read_ok(STATUS, status);
      if (!sb_done && (status & (BUSY | DONE)) != BUSY)
        fail($sformatf("%s: STATUS %h before the closing beat was taken", what, status & 32'h1F));
      if (holding && edge_count - start_edge >= hold) begin
        if (!fac_valid_s || !fac_last_s || fac_data_s != 0)
          fail($sformatf("%s: no closing beat waiting after %0d cycles of fac_ready low (fac_valid %0d fac_last %0d data %h)",
                         what, edge_count - start_edge, fac_valid_s, fac_last_s, fac_data_s));
        fac_ready_pct = 100;
        holding       = 0;
      end
      if (sb_done && (status & BUSY) == 0)
        return;
      if (!holding)
        polls++;
    end
    fail($sformatf("%s: %0d STATUS polls without %s (STATUS %h)", what, STATUS_POLLS,
                   sb_done ? "BUSY clearing" : "a closing beat", status & 32'h1F));
  endtask

  // A program that stops at operation 0 has no factor. Its start is left out
  // of the bench's BUSY window, because STATUS is judged directly here.
  task automatic empty_factorization(input string what, input logic [31:0] expected_status, input int hold = 0);
    logic [31:0] status;
    irq_enabled   = 0;
    irq_low_known = 1;
    idle_known    = 0;
    auto_start    = 0;
    fac_ready_pct = (hold > 0) ? 0 : 100;
    write_ok(CTRL, ENABLE);
    arm_scoreboard(0);
    sb_halted     = (expected_status & (PERR | PROG_ERR)) != 0;
    stream_matrix();
    await_close(what, hold, status);
    check_outcome(what, expected_status, 0, 0);
  endtask

  // CYCLES is read back to back while the loaded matrix is factored again.
  // A read answered before the last factor returns the previous figure.
  task automatic cycles_while_busy(input string what);
    logic [31:0] previous;
    logic [31:0] data;
    longint      read_edge;
    int          busy_reads;
    read_ok(CYCLES, previous);
    irq_enabled   = 1;
    irq_low_known = (meta[8] & REPIVOT) == 0;
    set_ctrl(ENABLE | IRQ_EN);
    arm_scoreboard(case_halt);
    busy_reads   = 0;
    sb_last_edge = edge_count;
    fork
      stream_matrix();
      while (!sb_done && edge_count - sb_last_edge <= 30000) begin
        read_edge = edge_count;
        read_ok(CYCLES, data);
        if (!sb_done) begin
          if (data != previous)
            fail($sformatf("%s: CYCLES read %0d before the last factor, the previous figure is %0d", what, data, previous));
          if (busy_known && read_edge >= busy_from)
            busy_reads++;
        end
      end
    join
    if (busy_reads < 4)
      fail($sformatf("%s: only %0d CYCLES reads fell inside the factorization", what, busy_reads));
    wait_factorization(what);
    check_outcome(what, meta[8], int'(meta[9]), 1);
  endtask

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------

  task automatic core_reset(input int length);
    sync_clk();
    rst_n = 0;
    repeat (length) @(clk_tick);
    rst_n = 1;
  endtask

  task automatic axi_reset(input int length);
    sync_clk();
    s_axi_aresetn = 0;
    axi_idle();
    repeat (length) @(axi_tick);
    s_axi_aresetn = 1;
  endtask

  task automatic both_reset(input int core_length, input int axi_length);
    sync_clk();
    rst_n         = 0;
    s_axi_aresetn = 0;
    axi_idle();
    fork
      begin
        repeat (core_length) @(clk_tick);
        rst_n = 1;
      end
      begin
        repeat (axi_length) @(axi_tick);
        s_axi_aresetn = 1;
      end
    join
  endtask

  // Core reset through the bypassed synchronizer, counted in core clock
  // edges. val_ready must fall at the first one with rst_n low and be back
  // within TEST_READY_EDGES of the release.
  task automatic bypass_reset(input string what);
    int core_edges;
    sync_clk();
    if (!val_ready_s)
      fail($sformatf("%s: val_ready low before the reset", what));
    rst_n = 0;
    do
      @(clk_tick);
    while (!core_clocked);
    if (val_ready_s)
      fail($sformatf("%s: val_ready still high after the first core edge with rst_n low", what));
    repeat (3) begin
      do
        @(clk_tick);
      while (!core_clocked);
      if (val_ready_s)
        fail($sformatf("%s: val_ready high while rst_n is low", what));
    end
    @(clk_tick);
    rst_n      = 1;
    core_edges = 0;
    while (!val_ready_s) begin
      @(clk_tick);
      if (core_clocked)
        core_edges++;
      if (core_edges > TEST_READY_EDGES)
        fail($sformatf("%s: val_ready not back %0d core edges after rst_n rose", what, TEST_READY_EDGES));
    end
  endtask

  task automatic power_on();
    rst_n         = 0;
    s_axi_aresetn = 0;
    val_valid     = 0;
    val_last      = 0;
    val_data      = '0;
    s_axi_awaddr  = '0;
    s_axi_awprot  = '0;
    s_axi_wdata   = '0;
    s_axi_wstrb   = '0;
    s_axi_araddr  = '0;
    s_axi_arprot  = '0;
    test_mode     = 0;
    scan_en       = 0;
    scan_in       = '0;
    axi_idle();
    repeat (16) @(clk_tick);
    rst_n         = 1;
    s_axi_aresetn = 1;
    powered       = 1;
    repeat (8) @(clk_tick);
    idle_known    = 1;
    idle_from     = edge_count;
    irq_low_known = 1;
  endtask

  task automatic check_reset_values(input string what);
    read_check(CTRL, 0, {what, ": CTRL after reset"});
    read_check(STATUS, 0, {what, ": STATUS after reset"}, 32'h1F);
    read_check(GROWTH_SHIFT, GROWTH_RESET, {what, ": GROWTH_SHIFT after reset"}, 32'h3F);
    read_check(ID, ID_VALUE, {what, ": ID"});
  endtask

  // A write of a fresh operation word to the scratch index, racing a reset
  // that falls offset clk cycles after the write starts (before it, if
  // negative). The response decides what the index must hold afterwards.
  task automatic race_op_write(input int offset, input int kind, inout logic [31:0] stored, input string what);
    logic [31:0] fresh;
    logic [31:0] data;
    int          resp;
    step  = $sformatf("%s, offset %0d", what, offset);
    fresh = scratch_op(SCRATCH_OP);
    while (fresh == stored)
      fresh = scratch_op(SCRATCH_OP);
    sync_axi();
    fork
      begin
        if (offset < 0)
          clk_ticks(-offset);
        axi_write(op_address(SCRATCH_OP), fresh, resp);
      end
      begin
        if (offset > 0)
          clk_ticks(offset);
        case (kind)
          0:       core_reset(4);
          1:       axi_reset(4);
          default: both_reset(4, 4);
        endcase
      end
    join
    if (kind == 0)
      clk_ticks(8);
    else
      write_ok(op_address(SCRATCH_OP + 1), scratch_op(SCRATCH_OP + 1));
    read_ok(op_address(SCRATCH_OP), data);
    if (resp == OKAY && data != fresh)
      fail($sformatf("%s offset %0d: write got OKAY but the operation holds %h, not %h", what, offset, data, fresh));
    if (resp == SLVERR && data != stored)
      fail($sformatf("%s offset %0d: write got SLVERR but the operation changed to %h", what, offset, data));
    if (resp == NO_RESPONSE && data != stored && data != fresh)
      fail($sformatf("%s offset %0d: operation holds %h, neither %h nor %h", what, offset, data, stored, fresh));
    stored = data;
  endtask

  // ---------------------------------------------------------------------------
  // Tests
  // ---------------------------------------------------------------------------

  // The matrix streams in while the program is written, and its last beat
  // waits for ENABLE, so the load stays out of the measured window.
  task automatic test_rate(input string name, input string figure);
    step = name;
    load_case(name);
    fork
      program_case();
      stream_range(0, beat_count - 2, 0);
    join
    irq_enabled   = 1;
    irq_low_known = (meta[8] & REPIVOT) == 0;
    set_ctrl(ENABLE | IRQ_EN);
    arm_scoreboard(case_halt);
    stream_range(beat_count - 1, beat_count - 1, 1);
    wait_factorization(name);
    check_outcome(name, meta[8], int'(meta[9]), 1);
    $display("FIGURE cycles %0d", factorization_cycles());
    if (figure != "")
      $display("FIGURE %s %0.3f", figure, real'(meta[2]) / real'(factorization_cycles()));
  endtask

  task automatic test_hazard();
    step = "hazard sequences";
    load_case(case_name == "" ? "hazard" : case_name);
    program_case();
    verify_program("hazard program");
    factorize("hazard");
    $display("FIGURE cycles %0d", factorization_cycles());
    factorize("hazard again");

    step = "directed lane sequences";
    load_case("lanes");
    program_case();
    factorize("lanes");

    step = "bank handovers, one lane at a time";
    load_case("handover");
    program_case();
    factorize("handover");

    step = "column maxima of a lane that runs ahead of the growth monitor";
    load_case("maxima");
    program_case();
    factorize("maxima");

    step = "drained value forwarded to a scale read held by a stall";
    load_case("stalled");
    program_case();
    factorize("stalled");

    step = "CYCLES keeps the previous figure while BUSY";
    cycles_while_busy("stalled again");
  endtask

  task automatic test_repivot();
    load_case(case_name == "" ? "repivot" : case_name);
    step = "re-pivot with interrupt";
    if ((meta[8] & REPIVOT) == 0)
      fail("the re-pivot case requests no re-pivot");
    program_case();
    factorize("repivot", IRQ_EN);
    $display("FIGURE cycles %0d", factorization_cycles());

    step = "interrupt follows REPIVOT and IRQ_EN";
    irq_enabled   = 0;
    irq_low_known = 0;
    set_ctrl(ENABLE | IRQ_EN);
    arm_scoreboard(case_halt);
    stream_matrix();
    wait_factorization("repivot with interrupt");
    repeat (4) @(axi_tick);
    if (!irq_s)
      fail("irq_repivot low with REPIVOT and IRQ_EN set");
    set_ctrl(ENABLE);
    repeat (4) @(axi_tick);
    if (irq_s)
      fail("irq_repivot high after IRQ_EN was cleared");
    set_ctrl(ENABLE | IRQ_EN);
    repeat (4) @(axi_tick);
    if (!irq_s)
      fail("irq_repivot low after IRQ_EN was set again");
    write_ok(STATUS, DONE);
    read_check(STATUS, REPIVOT, "STATUS after clearing DONE only", 32'h1F);
    read_check(REPIVOT_COL, meta[3], "REPIVOT_COL before clearing", 32'h1FF);
    write_ok(STATUS, REPIVOT);
    read_check(STATUS, 0, "STATUS after clearing REPIVOT", 32'h1F);
    repeat (4) @(axi_tick);
    if (irq_s)
      fail("irq_repivot high after REPIVOT was cleared");

    step = "no interrupt while IRQ_EN is clear";
    factorize("repivot without interrupt", 0);
  endtask

  // The corner matrix at shift 5, then the growth columns alone at every
  // shift of their sweep. The variants differ only in GROWTH_SHIFT and the
  // expected re-pivot column, so their program and pattern are written once.
  task automatic test_corner();
    logic [31:0] program_copy [0:OPS-1];
    int          copy_count;
    logic [31:0] cycles_long;
    logic [31:0] cycles_short;
    string       variants [4] = '{"growth_s6", "growth_s7", "growth_s8", "growth_s9"};

    step = "special values, reciprocal rounding and growth at shift 5";
    load_case("corner");
    program_case();
    verify_program("corner program");
    factorize("corner");
    $display("FIGURE cycles %0d", factorization_cycles());

    step = "growth sweep, shift 5";
    load_case("growth");
    program_case();
    factorize("growth");
    copy_count = op_count;
    for (int i = 0; i < op_count; i++)
      program_copy[i] = ops[i];

    foreach (variants[v]) begin
      step = $sformatf("growth sweep, case %s", variants[v]);
      load_case(variants[v]);
      if (op_count != copy_count)
        fail($sformatf("case %s has %0d operations, the growth program %0d", variants[v], op_count, copy_count));
      for (int i = 0; i < op_count; i++)
        if (ops[i] != program_copy[i])
          fail($sformatf("case %s differs from the growth program at operation %0d", variants[v], i));
      write_ok(GROWTH_SHIFT, meta[7]);
      read_check(GROWTH_SHIFT, meta[7], "GROWTH_SHIFT", 32'h3F);
      factorize(variants[v]);
    end

    // The short program shares the long one's pattern and leading
    // operations, so only its tail is written.
    step = "pivot throughput on diagonal matrices";
    diagonal_case(DIAGONAL_LONG);
    program_case();
    factorize("diagonal, long");
    read_ok(CYCLES, cycles_long);
    for (int i = 0; i < op_count; i++)
      program_copy[i] = ops[i];
    diagonal_case(DIAGONAL_SHORT);
    for (int i = 0; i < op_count; i++)
      if (ops[i] != program_copy[i])
        write_ok(op_address(i), ops[i]);
    factorize("diagonal, short");
    read_ok(CYCLES, cycles_short);
    $display("pivot throughput: CYCLES %0d at order %0d, %0d at order %0d", cycles_short, DIAGONAL_SHORT, cycles_long, DIAGONAL_LONG);
    if (cycles_long - cycles_short > (DIAGONAL_LONG - DIAGONAL_SHORT) * RECIP_CYCLES)
      fail($sformatf("CYCLES %0d at order %0d and %0d at order %0d: %0d cycles for %0d more pivots, at most %0d allowed",
                     cycles_short, DIAGONAL_SHORT, cycles_long, DIAGONAL_LONG, cycles_long - cycles_short,
                     DIAGONAL_LONG - DIAGONAL_SHORT, (DIAGONAL_LONG - DIAGONAL_SHORT) * RECIP_CYCLES));
  endtask

  // Index of an operation at a column boundary, where every started column
  // has been scaled: the first one, or the one nearest the middle.
  function automatic int column_boundary(input bit first = 0);
    int gathers;
    int scales;
    int best;
    gathers = 0;
    scales  = 0;
    best    = -1;
    for (int i = 0; i < op_count - 1; i++) begin
      if (gathers > 0 && gathers == scales && (best < 0 || (!first && (i - op_count / 2) ** 2 < (best - op_count / 2) ** 2)))
        best = i;
      gathers += int'(ops[i][29:27] == 3'(OP_GATHER));
      scales  += int'(ops[i][29:27] == 3'(OP_SCALE));
    end
    return (best < 0) ? op_count / 2 : best;
  endfunction

  // Flags expected when the program halts at an index: DONE, the halt
  // flag, and REPIVOT when the first requesting column drained before it.
  function automatic logic [31:0] halted_status(input int halt, input logic [31:0] flag);
    logic [31:0] status;
    status = DONE | flag;
    if (meta[3] != 32'hFFFF_FFFF)
      for (int i = 0; i < halt; i++)
        if (ops[i][29:27] == 3'(OP_DRAIN) && ops[i][25:17] == meta[3][8:0])
          status |= REPIVOT;
    return status;
  endfunction

  task automatic test_perr();
    string       second;
    int          halt;
    logic [31:0] saved;

    step = "parity fault stored through PARITY_BYPASS";
    load_case(case_name == "" ? "perr" : case_name);
    if (meta[10] == 0)
      fail("the parity case stores no faulty operation");
    if ((meta[8] & PERR) == 0 || int'(meta[9]) != int'(meta[10]) - 1)
      fail($sformatf("parity case: status %h error address %0d for a fault at %0d", meta[8], meta[9], int'(meta[10]) - 1));
    if (halted_status(case_halt, PERR) != (meta[8] & 32'h1F))
      fail($sformatf("parity case: meta status %h, the program gives %h", meta[8], halted_status(case_halt, PERR)));
    program_case();
    verify_program("program with the parity fault");
    factorize("parity fault");
    $display("FIGURE cycles %0d", factorization_cycles());

    step = "reserved opcode at a column boundary halts with PROG_ERR";
    if (!$value$plusargs("second=%s", second))
      second = "small";
    load_case(second);
    program_case();
    halt  = column_boundary(0);
    saved = ops[halt];
    write_ok(op_address(halt), with_parity({3'd6, saved[26:0]}, halt));
    factorize("reserved opcode", IRQ_EN, halt, halted_status(halt, PROG_ERR), halt);

    step = "program ends inside a word and is followed by words with bad parity";
    write_ok(op_address(halt), saved);
    set_ctrl(PARITY_BYPASS);
    for (int i = op_count; i < ((op_count + 7) / 8) * 8 + 8 && i < OPS; i++)
      write_ok(op_address(i), with_parity(30'($urandom), i) ^ 32'h8000_0000);
    set_ctrl(0);
    factorize("program ending inside a word");

    step = "five pivots ahead of their scales: the fifth halts with PROG_ERR";
    load_case("hazard");
    program_case();
    halt = column_boundary(1);
    pivot_limit_program(halt);
    factorize("pivot limit", IRQ_EN, halt, halted_status(halt, PROG_ERR), halt + 4);
    for (int i = halt; i < halt + 5; i++)
      write_ok(op_address(i), ops[i]);
    factorize("after the pivot limit");

    step = "end at operation 0 closes the stream with one empty beat";
    write_ok(op_address(0), with_parity(op_body(OP_END, 0, 0), 0));
    empty_factorization("end at operation 0", DONE);

    step = "parity fault at operation 0 closes the stream with one empty beat";
    set_ctrl(PARITY_BYPASS);
    write_ok(op_address(0), with_parity(op_body(OP_GATHER, 0, 0), 0) ^ 32'h8000_0000);
    set_ctrl(0);
    empty_factorization("parity fault at operation 0", DONE | PERR);

    step = "empty closing beat held by fac_ready";
    empty_factorization("parity fault at operation 0, fac_ready low", DONE | PERR, CLOSE_HOLD_EDGES);
  endtask

  // Writes five pivots of later columns from the boundary on.
  task automatic pivot_limit_program(input int boundary);
    int written;
    written = 0;
    for (int i = boundary; i < op_count && written < 5; i++)
      if (ops[i][29:27] == 3'(OP_PIVOT)) begin
        write_ok(op_address(boundary + written), with_parity(ops[i][29:0], boundary + written));
        written++;
      end
    if (written < 5)
      fail($sformatf("case %s has fewer than five pivots after operation %0d", loaded_case, boundary));
  endtask

  task automatic test_backpressure();
    load_case(case_name == "" ? "repivot" : case_name);
    fac_ready_pct = 30 + int'($urandom_range(40));
    val_gap_pct   = 20 + int'($urandom_range(30));
    axi_ready_pct = 50;
    write_ok(GROWTH_SHIFT, meta[7]);
    write_program();

    step = "patterns share the load path with the value stream";
    fork
      write_patterns();
      stream_range(0, beat_count - 2, 0);
    join
    irq_enabled   = 1;
    irq_low_known = (meta[8] & REPIVOT) == 0;
    set_ctrl(ENABLE | IRQ_EN);
    arm_scoreboard(case_halt);
    stream_range(beat_count - 1, beat_count - 1, 1);

    step = "the next matrix is offered at once and waits for the first";
    fork
      begin
        wait_factorization("first matrix");
        arm_scoreboard(case_halt);
      end
      stream_matrix();
      begin
        while (sb_count < sb_expected / 2 || !sb_done) begin
          clk_ticks(200);
          fac_ready_pct = pick(10) ? 0 : 10 + int'($urandom_range(80));
        end
      end
    join
    fac_ready_pct = 30 + int'($urandom_range(40));
    wait_factorization("second matrix");
    check_outcome("second matrix", meta[8], int'(meta[9]), 1);
    $display("FIGURE cycles %0d", factorization_cycles());
    fac_ready_pct = 100;
    val_gap_pct   = 0;
    axi_ready_pct = 100;
  endtask

  task automatic test_axi_errors();
    logic [31:0] stored;
    logic [31:0] data;
    logic [31:0] fresh;
    int          resp;
    longint      start_edge;
    longint      response_edge;
    int          used_lane;

    axi_ready_pct = 40;
    check_reset_values("after power-on");

    step = "unmapped addresses and pattern reads";
    read_expect(16'hC01C, SLVERR, "unmapped read", 1, 1);
    read_expect(16'hC020, SLVERR, "unmapped read", 1, 1);
    read_expect(16'hC100, SLVERR, "unmapped read", 1, 1);
    read_expect(16'hD000, SLVERR, "unmapped read", 1, 1);
    read_expect(16'hFFFC, SLVERR, "unmapped read", 1, 1);
    write_expect(16'hC01C, 32'hFFFF_FFFF, SLVERR, "unmapped write", 4'hF, 1);
    write_expect(16'hC020, 32'hFFFF_FFFF, SLVERR, "unmapped write", 4'hF, 1);
    write_expect(16'hE000, 32'hFFFF_FFFF, SLVERR, "unmapped write", 4'hF, 1);
    write_expect(16'hFFFC, 32'hFFFF_FFFF, SLVERR, "unmapped write", 4'hF, 1);
    read_expect(pattern_address(0, 0, 0, 0), SLVERR, "pattern read", 1, 1);
    read_expect(pattern_address(3, 1, 255, 1), SLVERR, "pattern read", 1, 1);
    read_expect(pattern_address(1, 0, 17, 1), SLVERR, "pattern read", 1, 1);
    write_expect(CTRL, 32'h0, OKAY, "mapped write through the core");
    read_expect(ID, OKAY, "mapped read through the core");
    check_reset_values("after unmapped writes");

    step = "partial strobes";
    write_expect(GROWTH_SHIFT, 32'h11, SLVERR, "partial strobe", 4'h7, 1);
    write_expect(GROWTH_SHIFT, 32'h11, SLVERR, "partial strobe", 4'h1, 1);
    write_expect(GROWTH_SHIFT, 32'h11, SLVERR, "partial strobe", 4'h0, 1);
    write_expect(CTRL, IRQ_EN, SLVERR, "partial strobe", 4'hE, 1);
    read_check(GROWTH_SHIFT, GROWTH_RESET, "GROWTH_SHIFT after partial strobes", 32'h3F);
    read_check(CTRL, 0, "CTRL after partial strobes");
    stored = scratch_op(SCRATCH_OP);
    write_ok(op_address(SCRATCH_OP), stored);
    write_expect(op_address(SCRATCH_OP), scratch_op(SCRATCH_OP), SLVERR, "operation with partial strobe", 4'hB);
    read_check(op_address(SCRATCH_OP), stored, "operation after a partial strobe");

    step = "parity faults on operation writes";
    fresh = scratch_op(SCRATCH_OP);
    while (fresh == stored)
      fresh = scratch_op(SCRATCH_OP);
    write_expect(op_address(SCRATCH_OP), fresh ^ 32'h4000_0000, SLVERR, "bad p0");
    write_expect(op_address(SCRATCH_OP), fresh ^ 32'h8000_0000, SLVERR, "bad p1");
    write_expect(op_address(SCRATCH_OP), fresh ^ 32'hC000_0000, SLVERR, "both parity bits bad");
    write_expect(op_address(SCRATCH_OP ^ 1), fresh, SLVERR, "parity of another address");
    read_check(op_address(SCRATCH_OP), stored, "operation after parity faults");

    step = "AW and W apart, in both orders";
    for (int gap = 1; gap <= 5; gap++) begin
      axi_write(GROWTH_SHIFT, 32'(gap * 7), resp, 4'hF, 1, gap);
      if (resp != OKAY)
        fail($sformatf("address before data, gap %0d: response %0d", gap, resp));
      read_check(GROWTH_SHIFT, 32'(gap * 7), "GROWTH_SHIFT written address first", 32'h3F);
      fresh = scratch_op(SCRATCH_OP + gap);
      axi_write(op_address(SCRATCH_OP + gap), fresh, resp, 4'hF, 2, gap);
      if (resp != OKAY)
        fail($sformatf("data before address, gap %0d: response %0d", gap, resp));
      read_check(op_address(SCRATCH_OP + gap), fresh, "operation written data first");
    end

    step = "register fields and PARITY_BYPASS";
    fresh = scratch_op(SCRATCH_OP);
    set_ctrl(IRQ_EN | PARITY_BYPASS);
    read_check(CTRL, IRQ_EN | PARITY_BYPASS, "CTRL", 32'h0F);
    write_ok(op_address(SCRATCH_OP), fresh ^ 32'hC000_0000);
    read_check(op_address(SCRATCH_OP), fresh ^ 32'hC000_0000, "operation stored through PARITY_BYPASS");
    set_ctrl(0);
    write_expect(op_address(SCRATCH_OP), fresh ^ 32'h4000_0000, SLVERR, "bad parity after PARITY_BYPASS");
    write_ok(GROWTH_SHIFT, 32'h3F);
    read_check(GROWTH_SHIFT, 32'h3F, "GROWTH_SHIFT", 32'h3F);
    write_ok(STATUS, STATUS_FLAGS);
    read_check(STATUS, 0, "STATUS cleared while clear", 32'h1F);
    write_ok(op_address(SCRATCH_OP), fresh);

    step = "writes to read-only registers";
    write_ok(ERR_ADDR, 32'hFFFF_FFFF);
    write_ok(REPIVOT_COL, 32'hFFFF_FFFF);
    write_ok(CYCLES, 32'hFFFF_FFFF);
    write_ok(ID, 32'h0);
    write_ok(STATUS, BUSY);
    read_check(ERR_ADDR, 0, "ERR_ADDR after a write");
    read_check(REPIVOT_COL, 0, "REPIVOT_COL after a write");
    read_check(CYCLES, 0, "CYCLES after a write");
    read_check(ID, ID_VALUE, "ID after a write");
    read_check(STATUS, 0, "STATUS after a write of BUSY");

    // START on stored values, with ENABLE clear; refused pattern writes
    // would break the factorization
    step = "START on stored values with ENABLE clear";
    load_case(case_name == "" ? "small" : case_name);
    program_case();
    write_expect(pattern_address(0, 1, 0, 0), 32'hFFFF_FFFF, SLVERR, "pattern write with partial strobe", 4'h7);
    write_expect(pattern_address(0, 1, 0, 1), 32'hFFFF_FFFF, SLVERR, "pattern write with partial strobe", 4'hD);
    set_ctrl(IRQ_EN);
    stream_matrix();
    clk_ticks(100);
    read_check(STATUS, 0, "STATUS after val_last with ENABLE clear", 32'h1F);
    fac_ready_pct = 0;
    irq_enabled   = 1;
    irq_low_known = (meta[8] & REPIVOT) == 0;
    arm_scoreboard(case_halt);
    idle_known    = 0;
    sync_axi();
    start_edge    = edge_count;
    write_ok(CTRL, IRQ_EN | START);
    response_edge = edge_count;
    busy_known    = 1;
    busy_from     = edge_count + 1;
    read_check(CTRL, IRQ_EN, "CTRL after START", 32'h0F);

    step = "writes while BUSY are refused";
    read_check(STATUS, BUSY, "STATUS after START", BUSY);
    write_expect(op_address(0), ops[0], SLVERR, "operation write while BUSY");
    write_expect(op_address(SCRATCH_OP), stored, SLVERR, "operation write while BUSY");
    used_lane = 0;
    for (int lane = 0; lane < 4; lane++)
      if (pattern_words[lane][0] > 0)
        used_lane = lane;
    write_expect(pattern_address(used_lane, 0, 0, 0), 32'h7F7F_7F7F, SLVERR, "pattern write while BUSY");
    write_expect(pattern_address(used_lane, 0, 0, 1), 32'h7F7F_7F7F, SLVERR, "pattern write while BUSY");
    write_expect(pattern_address(used_lane, 1, 0, 0), 32'hFFFF_FFFF, SLVERR, "pattern write while BUSY");
    write_expect(pattern_address(used_lane, 1, 0, 1), 32'hFFFF_FFFF, SLVERR, "pattern write while BUSY");
    fac_ready_pct = 60;
    wait_factorization("started by START");
    read_ok(CYCLES, data);
    if (longint'(data) > fac_last_edge - start_edge || longint'(data) < fac_last_edge - response_edge)
      fail($sformatf("CYCLES %0d outside the START window %0d..%0d", data, fac_last_edge - response_edge, fac_last_edge - start_edge));
    check_outcome("started by START", meta[8], int'(meta[9]), 0);
    read_check(op_address(0), ops[0], "operation 0 after a write while BUSY");
    read_check(op_address(SCRATCH_OP), fresh, "scratch operation after a write while BUSY");

    step = "pattern unchanged by the refused writes";
    fac_ready_pct = 100;
    factorize("after refused writes");
    $display("FIGURE cycles %0d", factorization_cycles());
    axi_ready_pct = 100;
  endtask

  task automatic test_reset_core();
    logic [31:0] stored;
    logic [31:0] data;
    int          pending_beat;
    int          stop_count;
    int          resp;
    int          resets_before;
    longint      beats_before;
    longint      accept_edge;

    load_case(case_name == "" ? "small" : case_name);
    if (beat_count < 12 || op_count > SCRATCH_OP)
      fail($sformatf("case %s is too small or too long for the reset test", loaded_case));
    program_case();
    stored = scratch_op(SCRATCH_OP);
    write_ok(op_address(SCRATCH_OP), stored);

    step = "reset in the value stream, registers set away from reset values";
    set_ctrl(ENABLE | IRQ_EN);
    write_ok(GROWTH_SHIFT, (meta[7] == 42) ? 32'd43 : 32'd42);
    stop_count    = 2 + int'($urandom_range(beat_count - 12));
    pending_beat  = -1;
    accept_edge   = 0;
    resets_before = core_resets;
    beats_before  = val_beats;
    sync_clk();
    fork
      begin
        for (int i = 0; i < beat_count - 1 && pending_beat < 0; i++) begin
          send_beat(i, 0);
          if (core_resets > resets_before && edge_count > core_rise_edge) begin
            pending_beat = i;
            accept_edge  = edge_count;
          end
        end
      end
      begin
        while (val_beats - beats_before < longint'(stop_count))
          @(clk_tick);
        core_reset(4);
      end
    join
    if (pending_beat < 0)
      fail("no beat pending across the core reset");
    if (accept_edge != ready_back_edge)
      fail($sformatf("first beat after the reset taken at edge %0d, val_ready high from %0d", accept_edge, ready_back_edge));
    check_reset_values("core reset in the value stream");
    verify_program("program after a core reset");

    step = "finish the matrix around the beat taken first";
    write_ok(GROWTH_SHIFT, meta[7]);
    irq_enabled   = 1;
    irq_low_known = (meta[8] & REPIVOT) == 0;
    set_ctrl(ENABLE | IRQ_EN);
    arm_scoreboard(case_halt);
    if (pending_beat > 0)
      stream_range(0, pending_beat - 1, 0);
    stream_range(pending_beat + 1, beat_count - 1, 1);
    wait_factorization("matrix around a core reset");
    check_outcome("matrix around a core reset", meta[8], int'(meta[9]), 1);

    step = "reset while factors flow";
    fac_ready_pct = 50;
    set_ctrl(ENABLE | IRQ_EN);
    arm_scoreboard(case_halt);
    stop_count = 1 + int'($urandom_range(sb_expected / 2));
    stream_matrix();
    wait_factors(stop_count, "factors before a core reset");
    if (sb_done)
      fail("factorization ended before the core reset");
    core_reset(4);
    clk_ticks(8);
    if (sb_mode != SB_IDLE)
      fail("scoreboard still armed after a core reset");
    check_reset_values("core reset in the factor stream");
    fac_ready_pct = 100;

    step = "AXI accesses inside a long core reset";
    sync_clk();
    rst_n = 0;
    clk_ticks(6);
    read_expect(ID, SLVERR, "ID read in core reset");
    read_expect(CTRL, SLVERR, "CTRL read in core reset");
    write_expect(CTRL, ENABLE, SLVERR, "CTRL write in core reset");
    write_expect(GROWTH_SHIFT, 32'd9, SLVERR, "GROWTH_SHIFT write in core reset");
    write_expect(op_address(SCRATCH_OP), scratch_op(SCRATCH_OP), SLVERR, "operation write in core reset");
    write_expect(pattern_address(0, 1, 0, 0), 32'hFFFF_FFFF, SLVERR, "pattern write in core reset");
    write_expect(pattern_address(0, 1, 0, 1), 32'hFFFF_FFFF, SLVERR, "pattern write in core reset");
    write_expect(16'hC020, 32'd0, SLVERR, "unmapped write in core reset");
    sync_clk();
    rst_n = 1;
    clk_ticks(8);
    check_reset_values("long core reset");
    read_check(op_address(SCRATCH_OP), stored, "operation after a write in core reset");

    step = "reset stepped over an operation write and over a read";
    for (int offset = -3; offset <= 16; offset++)
      race_op_write(offset, 0, stored, "core reset over a write");
    for (int offset = -3; offset <= 12; offset++) begin
      step = $sformatf("core reset over a read, offset %0d", offset);
      sync_axi();
      fork
        begin
          if (offset < 0)
            clk_ticks(-offset);
          axi_read(ID, data, resp);
          if (resp == OKAY && data != ID_VALUE)
            fail($sformatf("ID read racing a core reset at offset %0d returned %h", offset, data));
        end
        begin
          if (offset > 0)
            clk_ticks(offset);
          core_reset(4);
        end
      join
      clk_ticks(8);
    end

    for (int offset = -3; offset <= 12; offset++) begin
      step = $sformatf("core reset over an operation read, offset %0d", offset);
      sync_axi();
      fork
        begin
          if (offset < 0)
            clk_ticks(-offset);
          axi_read(op_address(SCRATCH_OP), data, resp);
          if (resp == OKAY && data != stored)
            fail($sformatf("operation read racing a core reset at offset %0d returned %h, not %h", offset, data, stored));
          if (resp == SLVERR && data != 0)
            fail($sformatf("operation read racing a core reset at offset %0d got SLVERR with data %h", offset, data));
        end
        begin
          if (offset > 0)
            clk_ticks(offset);
          core_reset(4);
        end
      join
      clk_ticks(8);
    end

    step = "program and pattern kept, engine works after the resets";
    check_reset_values("after the stepped resets");
    verify_program("program after the stepped resets");
    factorize("after core resets");
    $display("FIGURE cycles %0d", factorization_cycles());
  endtask

  task automatic test_reset_axi();
    logic [31:0] stored;
    logic [31:0] data;
    int          stop_count;
    int          resp;
    bit          streaming;
    longint      beats_before;

    load_case(case_name == "" ? "repivot" : case_name);
    if (op_count > SCRATCH_OP)
      fail($sformatf("case %s is too long for the reset test", loaded_case));
    program_case();
    stored = scratch_op(SCRATCH_OP);
    write_ok(op_address(SCRATCH_OP), stored);

    step = "AXI resets in the value stream and in the factor stream, AXI busy";
    fac_ready_pct = 70;
    irq_enabled   = 1;
    irq_low_known = (meta[8] & REPIVOT) == 0;
    set_ctrl(ENABLE | IRQ_EN);
    arm_scoreboard(case_halt);
    stop_count   = 1 + int'($urandom_range(beat_count / 2));
    beats_before = val_beats;
    streaming    = 1;
    fork
      begin
        stream_matrix();
        streaming = 0;
      end
      begin
        while (streaming || !sb_done) begin
          axi_read(STATUS, data, resp);
          if (resp == SLVERR)
            fail("STATUS read got SLVERR with the core running");
        end
      end
      begin
        while (val_beats - beats_before < longint'(stop_count))
          @(clk_tick);
        axi_reset(4);
        wait_factors(1 + sb_expected / 3, "factors before an AXI reset");
        if (!sb_done)
          axi_reset(4);
        else
          $display("note: factorization ended before the second AXI reset");
      end
    join
    read_check(GROWTH_SHIFT, meta[7], "GROWTH_SHIFT kept over an AXI reset", 32'h3F);
    read_check(CTRL, ENABLE | IRQ_EN, "CTRL kept over an AXI reset", 32'h0F);
    check_outcome("factorization across AXI resets", meta[8], int'(meta[9]), 1);
    fac_ready_pct = 100;

    step = "interrupt held low in AXI reset and restored after it";
    irq_low_known = (meta[8] & REPIVOT) == 0;
    arm_scoreboard(case_halt);
    stream_matrix();
    wait_factorization("re-pivot before an AXI reset");
    repeat (4) @(axi_tick);
    if (irq_s != ((meta[8] & REPIVOT) != 0))
      fail($sformatf("irq_repivot %0d before the AXI reset", irq_s));
    axi_reset(4);
    repeat (6) @(axi_tick);
    if (irq_s != ((meta[8] & REPIVOT) != 0))
      fail($sformatf("irq_repivot %0d after the AXI reset", irq_s));
    write_ok(STATUS, STATUS_FLAGS);
    repeat (4) @(axi_tick);
    irq_low_known = 1;

    // AXI reset stepped over an operation write and over a read, each
    // followed by an access in the first clk_axi cycle after the reset
    step = "AXI reset stepped over an operation write and over a read";
    for (int offset = -3; offset <= 16; offset++)
      race_op_write(offset, 1, stored, "AXI reset over a write");
    for (int offset = -3; offset <= 12; offset++) begin
      step = $sformatf("AXI reset over a read, offset %0d", offset);
      sync_axi();
      fork
        begin
          if (offset < 0)
            clk_ticks(-offset);
          axi_read(ID, data, resp);
          if (resp == OKAY && data != ID_VALUE)
            fail($sformatf("ID read racing an AXI reset at offset %0d returned %h", offset, data));
          if (resp == SLVERR)
            fail($sformatf("ID read racing an AXI reset at offset %0d got SLVERR", offset));
        end
        begin
          if (offset > 0)
            clk_ticks(offset);
          axi_reset(4);
          if (offset > 0)
            read_check(ID, ID_VALUE, "ID read in the first cycle after an AXI reset");
        end
      join
    end

    step = "core kept its state";
    read_check(GROWTH_SHIFT, meta[7], "GROWTH_SHIFT after AXI resets", 32'h3F);
    verify_program("program after AXI resets");
    factorize("after AXI resets");
    $display("FIGURE cycles %0d", factorization_cycles());
  endtask

  // Writes that may meet a running factorization; an operation write then
  // gets SLVERR.
  task automatic random_write(input logic [15:0] address, input logic [31:0] data);
    int resp;
    axi_write(address, data, resp);
    if (address == CTRL && resp == OKAY)
      auto_start = data[0];
  endtask

  // Random traffic ahead of a reset: register writes, scratch operation
  // writes, a partial matrix and sometimes a started factorization.
  task automatic random_traffic();
    int actions;
    actions       = 1 + int'($urandom_range(5));
    sb_mode       = SB_IGNORE;
    sb_done       = 0;
    idle_known    = 0;
    irq_enabled   = 0;
    irq_low_known = 0;
    fac_ready_pct = int'($urandom_range(100));
    for (int i = 0; i < actions; i++)
      case ($urandom_range(5))
        0:       random_write(CTRL, $urandom & 32'h0D);
        1:       random_write(GROWTH_SHIFT, $urandom & 32'h3F);
        2:       random_write(op_address(SCRATCH_OP + 8), scratch_op(SCRATCH_OP + 8));
        3:       stream_range(0, int'($urandom_range(beat_count - 2)), 0);
        4: begin
          set_ctrl(ENABLE | ($urandom & 32'h04));
          stream_matrix();
          clk_ticks(int'($urandom_range(60)));
        end
        default: clk_ticks(int'($urandom_range(40)));
      endcase
  endtask

  task automatic test_reset_both();
    logic [31:0] stored;
    int          delay;
    int          first_beat;
    longint      accept_edge;

    load_case(case_name == "" ? "small" : case_name);
    if (op_count > SCRATCH_OP)
      fail($sformatf("case %s is too long for the reset test", loaded_case));
    program_case();
    stored = scratch_op(SCRATCH_OP);
    write_ok(op_address(SCRATCH_OP), stored);

    // resets from random states, with a value beat and an AXI write waiting
    // for the first cycle after each reset
    step = "resets from random states";
    for (int round = 0; round < 4; round++) begin
      step = $sformatf("resets from random states, round %0d", round);
      random_traffic();
      delay       = 2 + int'($urandom_range(12));
      first_beat  = int'($urandom_range(beat_count - 1));
      accept_edge = 0;
      fork
        begin
          logic [31:0] data;
          int          resp;
          if ($urandom_range(1) != 0)
            axi_read(STATUS, data, resp);
          else
            axi_write(op_address(SCRATCH_OP + 9), scratch_op(SCRATCH_OP + 9), resp);
        end
        begin
          clk_ticks(delay);
          fork
            begin
              both_reset(4, 4);
              write_ok(op_address(SCRATCH_OP), stored);
            end
            begin
              clk_ticks(3);
              val_data  = beats[first_beat];
              val_last  = 0;
              val_valid = 1;
              while (!val_fire)
                @(clk_tick);
              accept_edge = edge_count;
              val_valid   = 0;
            end
          join
        end
      join
      if (accept_edge != ready_back_edge)
        fail($sformatf("round %0d: first beat after the resets at edge %0d, val_ready high from %0d", round, accept_edge, ready_back_edge));
      if (sb_mode != SB_IDLE)
        fail($sformatf("round %0d: factorization survived the core reset", round));
      fac_ready_pct = 100;
      check_reset_values($sformatf("round %0d", round));
      idle_known    = 1;
      idle_from     = edge_count;
      irq_low_known = 1;
    end

    step = "both resets stepped over an operation write";
    for (int offset = -3; offset <= 16; offset++)
      race_op_write(offset, 2, stored, "both resets over a write");

    step = "staggered and overlapping resets";
    sync_clk();
    s_axi_aresetn = 0;
    axi_idle();
    clk_ticks(3);
    rst_n = 0;
    clk_ticks(6);
    s_axi_aresetn = 1;
    clk_ticks(5);
    rst_n = 1;
    clk_ticks(8);
    check_reset_values("staggered resets");
    sync_clk();
    rst_n = 0;
    clk_ticks(2);
    s_axi_aresetn = 0;
    axi_idle();
    clk_ticks(2);
    rst_n = 1;
    repeat (4) @(axi_tick);
    s_axi_aresetn = 1;
    clk_ticks(8);
    check_reset_values("overlapping resets");

    step = "engine works after the resets";
    verify_program("program after both resets");
    factorize("after both resets");
    $display("FIGURE cycles %0d", factorization_cycles());

    test_mode_sequence();
    shift_clocking_sequence();
  endtask

  // Capture mode runs at speed with both reset synchronizers bypassed, which
  // the monitor's test-mode windows check. Every scanned register of the
  // netlist shifts in shift mode, so no port is judged from the start of the
  // excursion until both domains have been reset again in capture mode, and
  // the program, pattern and values are written again afterwards.
  task automatic test_mode_sequence();
    step = "capture mode, core reset through the bypass";
    sync_clk();
    test_mode = 1;
    clk_ticks(4);
    core_reset(4);
    clk_ticks(TEST_READY_EDGES + 1);
    check_reset_values("core reset in capture mode");

    step = "capture mode, AXI reset through the bypass";
    axi_reset(4);
    repeat (2) @(axi_tick);
    check_reset_values("AXI reset in capture mode");

    step = "shift mode excursion with both domains in reset";
    sync_clk();
    rst_n         = 0;
    s_axi_aresetn = 0;
    axi_idle();
    clk_ticks(4);
    scan_hold     = 1;
    powered       = 0;
    idle_known    = 0;
    irq_low_known = 0;
    scan_en       = 1;

    // The first shift period starts at the third edge. scan_en falls in the
    // first cycle of the last period, and the select is off at the falling
    // edge after the sixth edge of that period.
    clk_ticks(3 + 5 * (SHIFT_PERIODS - 1));
    scan_en = 0;
    clk_ticks(7);

    step = "capture mode after the excursion";
    clk_ticks(4);
    scan_hold = 0;
    powered   = 1;
    clk_ticks(2);
    rst_n         = 1;
    s_axi_aresetn = 1;
    clk_ticks(8);
    idle_known    = 1;
    idle_from     = edge_count;
    irq_low_known = 1;
    check_reset_values("after the shift excursion");
    program_case();
    verify_program("program written after the shift excursion");
    factorize("capture mode after the shift excursion");

    step = "back in functional mode";
    test_mode = 0;
    clk_ticks(4);
    factorize("functional mode after test mode");
  endtask

  // A program of the end operation alone, started by START. It passes every
  // lane, which must send its end marker, and it has no factor, so the
  // stream closes with one empty beat before DONE is set.
  task automatic end_program(input string what);
    logic [31:0] status;
    arm_scoreboard(0);
    sb_halted  = 0;
    idle_known = 0;
    set_ctrl(START);
    await_close(what, 0, status);
    if ((status & 32'h1F) != DONE)
      fail($sformatf("%s: STATUS %h, expected DONE alone", what, status & 32'h1F));
    write_ok(STATUS, DONE);
    read_check(STATUS, 0, {what, ": STATUS after clearing"}, 32'h1F);
  endtask

  // Waits for count rising edges of clk_shift0 in the shift window
  task automatic shift_edges(input int count);
    repeat (count)
      do
        @(clk_tick);
      while (!(core_clocked && !functional_edge(edge_count)));
  endtask

  // Free-running reads and writes, answered or not
  task automatic shift_traffic(input logic [15:0] read_address, input logic [15:0] write_address,
                               input logic [31:0] write_data);
    s_axi_araddr  = read_address;
    s_axi_awaddr  = write_address;
    s_axi_wdata   = write_data;
    s_axi_wstrb   = 4'hF;
    s_axi_arvalid = 1;
    s_axi_awvalid = 1;
    s_axi_wvalid  = 1;
    s_axi_rready  = 1;
    s_axi_bready  = 1;
  endtask

  // Shift mode is judged by its clocking, and without chains also by its
  // results. A stitched netlist shifts every scanned register while scan_en
  // is high, so there the traffic and resets in the window only give the
  // outputs something to move with. Both domains are then reset in capture
  // mode and the operation SRAM, which takes writes from the shifted state,
  // is written again. The sequence overwrites operation 0 and ends the run.
  task automatic shift_clocking_sequence();
    logic [31:0] cycles_functional;
    logic [31:0] cycles_capture;

    step = "end program in functional mode";
    idle_known = 0;
    no_factors = 1;
    read_check(ID, ID_VALUE, "ID");
    write_ok(op_address(0), with_parity(30'(OP_END), 0));
    end_program("end program in functional mode");
    read_ok(CYCLES, cycles_functional);

    // capture, then clk stops low with the core idle
    step = "capture mode, clk stopped and restarted";
    clk_stop();
    test_mode = 1;
    clk_start(period_ns);
    clk_ticks(4);
    bypass_reset("core reset in capture mode");
    read_check(ID, ID_VALUE, "ID in capture mode");
    clk_stop();

    step = "capture to shift";
    powered        = 0;
    scan_en        = 1;
    shift_origin   = edge_count;
    window_factor  = fac_data_s[86:0];
    chains_seen    = 0;
    id_answered    = 0;
    done_answered  = 0;
    shift_clocking = 1;
    last_period    = 0;
    scan_in        = 8'($urandom);
    clk_start(SHIFT_PERIOD_NS);
    shift_edges(1);

    step = "shift mode, traffic and resets on the phases";
    shift_traffic(ID, GROWTH_SHIFT, 32'h15);
    shift_edges(TRAFFIC_SHIFTS);
    rst_n = 0;
    shift_edges(RESET_SHIFTS);
    rst_n = 1;
    shift_edges(SETTLE_SHIFTS);
    s_axi_aresetn = 0;
    axi_idle();
    shift_edges(RESET_SHIFTS);
    s_axi_aresetn = 1;
    shift_edges(1);
    shift_traffic(ID, GROWTH_SHIFT, 32'h15);
    shift_edges(SETTLE_SHIFTS);

    // The stored end program passes every lane on its own phase
    step = "shift mode, end program started on the phases";
    shift_traffic(STATUS, CTRL, START);
    shift_edges(PROGRAM_SHIFTS);
    axi_idle();
    if (chains_seen)
      $display("note: output registers shifted in the window, so its reads and program are not judged");
    else if (!id_answered)
      fail("no ID read answered in the shift window");
    else if (!done_answered)
      fail($sformatf("end program started in the shift window not done after %0d phase-0 edges", PROGRAM_SHIFTS));

    // scan_en falls in the first cycle of the last period, and the clock
    // stops at the falling edge after the select turns off
    step = "shift to capture";
    shift_edges(1);
    scan_en     = 0;
    last_period = 1;
    while (edge_count < last_shift + SELECT_OFF_EDGE)
      @(clk_tick);
    clk_stop();
    shift_clocking = 0;
    scan_in        = '0;
    rst_n          = 0;
    s_axi_aresetn  = 0;
    axi_idle();

    // Both resets are low for the first capture edge. val_ready is judged
    // only after that edge, because its register was shifted.
    step = "first capture edge";
    clk_start(period_ns);
    if (val_ready_s)
      fail("val_ready still high after the first capture edge with rst_n low");
    fork
      begin
        clk_ticks(1);
        powered = 1;
        clk_ticks(2);
        rst_n = 1;
        clk_ticks(TEST_READY_EDGES);
        if (!val_ready_s)
          fail($sformatf("val_ready not back %0d edges after rst_n rose in capture mode", TEST_READY_EDGES));
      end
      begin
        repeat (4) @(axi_tick);
        s_axi_aresetn = 1;
      end
    join
    clk_ticks(8);
    check_reset_values("after shift clocking");

    step = "capture mode after shift clocking";
    write_ok(op_address(0), with_parity(30'(OP_END), 0));
    end_program("end program in capture mode after shift");
    read_ok(CYCLES, cycles_capture);
    if (cycles_capture != cycles_functional)
      fail($sformatf("end program CYCLES %0d in capture mode, %0d in functional mode", cycles_capture, cycles_functional));

    step = "back in functional mode after shift";
    clk_stop();
    test_mode = 0;
    clk_start(period_ns);
    clk_ticks(4);
    end_program("end program in functional mode after test mode");
    read_check(CYCLES, cycles_functional, "CYCLES of the end program after test mode");
    read_check(ID, ID_VALUE, "ID in functional mode after test mode");
    no_factors = 0;
  endtask

  // ---------------------------------------------------------------------------
  // Main
  // ---------------------------------------------------------------------------

  initial begin : main
    real watchdog_us;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    watchdog_us = 400.0;
    if (test_name == "workload" || test_name == "banded" || test_name == "full" || test_name == "backpressure")
      watchdog_us = 1500.0;
    void'($value$plusargs("watchdog_us=%f", watchdog_us));
    fork
      begin
        #(watchdog_us * 1000.0);
        fail($sformatf("watchdog: %0.1f us of simulated time", watchdog_us));
      end
    join_none
    $display("bench: test %s seed %0d period %0.3f ns", test_name, seed, period_ns);

    power_on();
    case (test_name)
      "workload":     test_rate(case_name == "" ? "workload" : case_name, "update_rate");
      "banded":       test_rate(case_name == "" ? "banded" : case_name, "banded_update_rate");
      "full":         test_rate(case_name == "" ? "full" : case_name, "");
      "hazard":       test_hazard();
      "repivot":      test_repivot();
      "corner":       test_corner();
      "perr":         test_perr();
      "backpressure": test_backpressure();
      "axi_errors":   test_axi_errors();
      "reset_core":   test_reset_core();
      "reset_axi":    test_reset_axi();
      "reset_both":   test_reset_both();
      default:        fail($sformatf("unknown test %s", test_name));
    endcase

    clk_ticks(20);
    if (sb_mode != SB_IDLE)
      fail("factorization still open at the end");
    if (!failed)
      $display("BENCH PASS");
    $finish;
  end

endmodule
