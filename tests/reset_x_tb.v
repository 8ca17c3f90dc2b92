// -----------------------------------------------------------------------------
// reset_x_tb.v    Four-state reset check of a synthesized netlist
// -----------------------------------------------------------------------------
`timescale 1ns/1ps

module reset_x_tb;

  localparam real CLK_HALF   = 0.625;
  localparam real RST_LOW    = 5.0;
  localparam real AXI_LOW    = 10.0;
  localparam integer WATCHED = 60;

  // ---------------------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------------------

  // s_axi_aclk is set in the same step as clk, so both rise together.
  reg clk        = 1'b0;
  reg s_axi_aclk = 1'b0;
  reg axi_phase  = 1'b0;

  always begin
    #(CLK_HALF);
    clk = 1'b1;
    if (!axi_phase)
      s_axi_aclk = 1'b1;
    else
      s_axi_aclk = 1'b0;
    axi_phase = ~axi_phase;
    #(CLK_HALF);
    clk = 1'b0;
  end

  // ---------------------------------------------------------------------------
  // Resets and idle inputs
  // ---------------------------------------------------------------------------

  reg rst_n         = 1'b0;
  reg s_axi_aresetn = 1'b0;

  initial begin
    #(RST_LOW);
    rst_n = 1'b1;
  end

  initial begin
    #(AXI_LOW);
    s_axi_aresetn = 1'b1;
  end

  wire       zero   = 1'b0;
  wire [7:0] scan_o;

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
    .rst_n         (rst_n),
    .val_valid     (zero),
    .val_last      (zero),
    .val_data      (128'd0),
    .val_ready     (val_ready),
    .fac_valid     (fac_valid),
    .fac_last      (fac_last),
    .fac_data      (fac_data),
    .fac_ready     (zero),
    .s_axi_aclk    (s_axi_aclk),
    .s_axi_aresetn (s_axi_aresetn),
    .s_axi_awvalid (zero),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (16'd0),
    .s_axi_awprot  (3'd0),
    .s_axi_wvalid  (zero),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (32'd0),
    .s_axi_wstrb   (4'd0),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (zero),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (zero),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (16'd0),
    .s_axi_arprot  (3'd0),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (zero),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .irq_repivot   (irq_repivot),
    .test_mode     (zero),
    .scan_en       (zero),
    .scan_in       (8'd0),
    .scan_out      (scan_o)
  );

  localparam integer OUTPUTS = 9;

  function [OUTPUTS-1:0] unknown;
    input dummy;
    begin
      unknown[0] = ^val_ready     === 1'bx;
      unknown[1] = ^fac_valid     === 1'bx;
      unknown[2] = ^fac_last      === 1'bx;
      unknown[3] = ^s_axi_awready === 1'bx;
      unknown[4] = ^s_axi_wready  === 1'bx;
      unknown[5] = ^s_axi_bvalid  === 1'bx;
      unknown[6] = ^s_axi_arready === 1'bx;
      unknown[7] = ^s_axi_rvalid  === 1'bx;
      unknown[8] = ^irq_repivot   === 1'bx;
    end
  endfunction

  // Core outputs are judged from the end of rst_n, AXI outputs from the end
  // of s_axi_aresetn.
  function [8*14-1:0] name_of;
    input integer index;
    begin
      case (index)
        0: name_of = "val_ready";
        1: name_of = "fac_valid";
        2: name_of = "fac_last";
        3: name_of = "s_axi_awready";
        4: name_of = "s_axi_wready";
        5: name_of = "s_axi_bvalid";
        6: name_of = "s_axi_arready";
        7: name_of = "s_axi_rvalid";
        default: name_of = "irq_repivot";
      endcase
    end
  endfunction

  function real judged_from;
    input integer index;
    begin
      judged_from = (index < 3) ? RST_LOW : AXI_LOW;
    end
  endfunction

`else

  // ---------------------------------------------------------------------------
  // Partition
  // ---------------------------------------------------------------------------

  wire        op_credit;
  wire        xb_tx_valid;
  wire [63:0] xb_tx_data;
  wire [3:0]  xb_rx_take;
  wire        pv_tx_valid;
  wire [63:0] pv_tx_data;
  wire        pv_max_valid;
  wire [62:0] pv_max_data;
  wire        pv_rx_take;
  wire        fo_valid;
  wire        fo_end;
  wire        fo_kind;
  wire [8:0]  fo_column;
  wire [10:0] fo_entry;
  wire [63:0] fo_data;
  wire        st_idle;

  lu_part dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_mode     (zero),
    .scan_en       (zero),
    .scan_in       (8'd0),
    .scan_out      (scan_o),
    .op_valid      (zero),
    .op_data       (30'd0),
    .op_credit     (op_credit),
    .ld_valid      (zero),
    .ld_kind       (2'd0),
    .ld_addr       (11'd0),
    .ld_data       (64'd0),
    .xb_tx_valid   (xb_tx_valid),
    .xb_tx_data    (xb_tx_data),
    .xb_tx_credit  (zero),
    .xb_rx_valid   (4'd0),
    .xb_rx_seq     (4'd0),
    .xb_rx_data    (256'd0),
    .xb_rx_take    (xb_rx_take),
    .pv_tx_valid   (pv_tx_valid),
    .pv_tx_data    (pv_tx_data),
    .pv_tx_credit  (zero),
    .pv_max_valid  (pv_max_valid),
    .pv_max_data   (pv_max_data),
    .pv_max_credit (zero),
    .pv_rx_valid   (zero),
    .pv_rx_seq     (zero),
    .pv_rx_data    (64'd0),
    .pv_rx_take    (pv_rx_take),
    .fo_valid      (fo_valid),
    .fo_end        (fo_end),
    .fo_kind       (fo_kind),
    .fo_column     (fo_column),
    .fo_entry      (fo_entry),
    .fo_data       (fo_data),
    .fo_credit     (zero),
    .st_idle       (st_idle)
  );

  localparam integer OUTPUTS = 9;

  function [OUTPUTS-1:0] unknown;
    input dummy;
    begin
      unknown[0] = ^op_credit    === 1'bx;
      unknown[1] = ^xb_tx_valid  === 1'bx;
      unknown[2] = ^xb_rx_take   === 1'bx;
      unknown[3] = ^pv_tx_valid  === 1'bx;
      unknown[4] = ^pv_max_valid === 1'bx;
      unknown[5] = ^pv_rx_take   === 1'bx;
      unknown[6] = ^fo_valid     === 1'bx;
      unknown[7] = ^fo_end       === 1'bx;
      unknown[8] = ^st_idle      === 1'bx;
    end
  endfunction

  function [8*14-1:0] name_of;
    input integer index;
    begin
      case (index)
        0: name_of = "op_credit";
        1: name_of = "xb_tx_valid";
        2: name_of = "xb_rx_take";
        3: name_of = "pv_tx_valid";
        4: name_of = "pv_max_valid";
        5: name_of = "pv_rx_take";
        6: name_of = "fo_valid";
        7: name_of = "fo_end";
        default: name_of = "st_idle";
      endcase
    end
  endfunction

  function real judged_from;
    input integer index;
    begin
      judged_from = RST_LOW;
    end
  endfunction

`endif

  // ---------------------------------------------------------------------------
  // Sampling at every falling clk edge
  // ---------------------------------------------------------------------------

  // The reduction XOR is X for any X or Z bit, which catches both.
  reg [OUTPUTS-1:0] bad_now;
  real              last_bad   [0:OUTPUTS-1];
  integer           bad_count  [0:OUTPUTS-1];
  integer           samples    [0:OUTPUTS-1];
  integer           index;
  integer           failed;
  real              window_end;

  initial begin
    for (index = 0; index < OUTPUTS; index = index + 1) begin
      last_bad[index]  = -1.0;
      bad_count[index] = 0;
      samples[index]   = 0;
    end
  end

  always @(negedge clk) begin
    bad_now = unknown(1'b0);
    for (index = 0; index < OUTPUTS; index = index + 1) begin
      if (bad_now[index])
        last_bad[index] = $realtime;
      if ($realtime > judged_from(index)) begin
        samples[index] = samples[index] + 1;
        if (bad_now[index])
          bad_count[index] = bad_count[index] + 1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Verdict
  // ---------------------------------------------------------------------------

  initial begin
    window_end = AXI_LOW + WATCHED * 2.0 * CLK_HALF;
    #(window_end);
    failed = 0;
    for (index = 0; index < OUTPUTS; index = index + 1) begin
      if (bad_count[index] != 0 || samples[index] == 0) begin
        failed = failed + 1;
        $display("FAIL %0s  unknown at %0d of %0d samples after %0.3f ns, last at %0.3f ns",
                 name_of(index), bad_count[index], samples[index], judged_from(index), last_bad[index]);
      end else if (last_bad[index] < 0.0) begin
        $display("PASS %0s  known at every sample, %0d after %0.3f ns",
                 name_of(index), samples[index], judged_from(index));
      end else begin
        $display("PASS %0s  known from %0.3f ns, %0d samples after %0.3f ns",
                 name_of(index), last_bad[index] + 2.0 * CLK_HALF, samples[index], judged_from(index));
      end
    end
    if (failed == 0)
      $display("RESET_X_BENCH PASS");
    else
      $display("RESET_X_BENCH FAIL %0d outputs", failed);
    $finish;
  end

endmodule
