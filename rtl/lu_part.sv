// -----------------------------------------------------------------------------
// lu_part.sv    One multiply-subtract lane with its macros
// -----------------------------------------------------------------------------
module lu_part #(
  parameter int FWD_DEPTH = 16
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,

  input  logic         op_valid,
  input  logic [29:0]  op_data,
  output logic         op_credit,

  input  logic         ld_valid,
  input  logic [1:0]   ld_kind,
  input  logic [10:0]  ld_addr,
  input  logic [63:0]  ld_data,

  output logic         xb_tx_valid,
  output logic [63:0]  xb_tx_data,
  input  logic         xb_tx_credit,
  input  logic [3:0]   xb_rx_valid,
  input  logic [3:0]   xb_rx_seq,
  input  logic [255:0] xb_rx_data,
  output logic [3:0]   xb_rx_take,

  output logic         pv_tx_valid,
  output logic [63:0]  pv_tx_data,
  input  logic         pv_tx_credit,
  output logic         pv_max_valid,
  output logic [62:0]  pv_max_data,
  input  logic         pv_max_credit,
  input  logic         pv_rx_valid,
  input  logic         pv_rx_seq,
  input  logic [63:0]  pv_rx_data,
  output logic         pv_rx_take,

  output logic         fo_valid,
  output logic         fo_end,
  output logic         fo_kind,
  output logic [8:0]   fo_column,
  output logic [10:0]  fo_entry,
  output logic [63:0]  fo_data,
  input  logic         fo_credit,

  output logic         st_idle
);

  localparam int FWD_INDEX = $clog2(FWD_DEPTH);

  // Scan chains are stitched after synthesis.
  assign scan_out = 8'd0;

  // ---------------------------------------------------------------------------
  // Input registers
  // ---------------------------------------------------------------------------
  logic         rst_n_q;
  logic         reset;
  logic         op_valid_q;
  logic [29:0]  op_data_q;
  logic         ld_valid_q;
  logic [1:0]   ld_kind_q;
  logic [10:0]  ld_addr_q;
  logic [63:0]  ld_data_q;
  logic         xb_tx_credit_q;
  logic [3:0]   xb_rx_valid_q;
  logic [3:0]   xb_rx_seq_q;
  logic [255:0] xb_rx_data_q;
  logic         pv_tx_credit_q;
  logic         pv_max_credit_q;
  logic         pv_rx_valid_q;
  logic         pv_rx_seq_q;
  logic [63:0]  pv_rx_data_q;
  logic         fo_credit_q;

  assign reset = !rst_n_q;

  always_ff @(posedge clk) begin
    rst_n_q <= rst_n;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      op_valid_q      <= 1'b0;
      ld_valid_q      <= 1'b0;
      xb_tx_credit_q  <= 1'b0;
      xb_rx_valid_q   <= 4'd0;
      xb_rx_seq_q     <= 4'd0;
      pv_tx_credit_q  <= 1'b0;
      pv_max_credit_q <= 1'b0;
      pv_rx_valid_q   <= 1'b0;
      pv_rx_seq_q     <= 1'b0;
      fo_credit_q     <= 1'b0;
    end else begin
      op_valid_q      <= op_valid;
      ld_valid_q      <= ld_valid;
      xb_tx_credit_q  <= xb_tx_credit;
      xb_rx_valid_q   <= xb_rx_valid;
      xb_rx_seq_q     <= xb_rx_seq;
      pv_tx_credit_q  <= pv_tx_credit;
      pv_max_credit_q <= pv_max_credit;
      pv_rx_valid_q   <= pv_rx_valid;
      pv_rx_seq_q     <= pv_rx_seq;
      fo_credit_q     <= fo_credit;
    end
  end

  always_ff @(posedge clk) begin
    op_data_q    <= op_data;
    ld_kind_q    <= ld_kind;
    ld_addr_q    <= ld_addr;
    ld_data_q    <= ld_data;
    xb_rx_data_q <= xb_rx_data;
    pv_rx_data_q <= pv_rx_data;
  end

  // ---------------------------------------------------------------------------
  // Operation queue
  // ---------------------------------------------------------------------------
  logic        queue_valid;
  logic [29:0] queue_op;
  logic        queue_pop;
  logic        queue_empty;

  lane_opq u_opq (
    .clk        (clk),
    .reset      (reset),
    .push       (op_valid_q),
    .push_op    (op_data_q),
    .pop        (queue_pop),
    .head_valid (queue_valid),
    .head_op    (queue_op),
    .empty      (queue_empty),
    .op_credit  (op_credit)
  );

  // ---------------------------------------------------------------------------
  // Macros
  // ---------------------------------------------------------------------------
  logic         slot_ce, slot_we, table_ce, table_we;
  logic [7:0]   slot_addr, table_addr;
  logic [63:0]  slot_wdata, table_wdata;
  logic [63:0]  slot_rdata, table_rdata;
  logic [7:0]   val_ce, val_we;
  logic [63:0]  val_addr;
  logic [63:0]  val_wdata;
  logic [511:0] val_rdata;
  logic [6:0]   acc_raddr;
  logic [1:0]   acc_ren;
  logic [127:0] acc_rdata;
  logic [1:0]   acc_wen;
  logic [6:0]   acc_waddr;
  logic [63:0]  w_result;

  mem_val u_val_ram [7:0] (
    .clk   (clk),
    .ce    (val_ce),
    .we    (val_we),
    .addr  (val_addr),
    .wdata ({8{val_wdata}}),
    .rdata (val_rdata)
  );

  mem_val u_pat_ram [1:0] (
    .clk   (clk),
    .ce    ({table_ce, slot_ce}),
    .we    ({table_we, slot_we}),
    .addr  ({table_addr, slot_addr}),
    .wdata ({table_wdata, slot_wdata}),
    .rdata ({table_rdata, slot_rdata})
  );

  mem_acc u_acc_ram [1:0] (
    .clk   (clk),
    .ren   (acc_ren),
    .raddr ({2{acc_raddr}}),
    .rdata (acc_rdata),
    .wen   (acc_wen),
    .waddr ({2{acc_waddr}}),
    .wdata ({2{w_result}})
  );

  // ---------------------------------------------------------------------------
  // Dispatch, address generation and slot read
  // ---------------------------------------------------------------------------
  logic         read_next_valid;
  logic [10:0]  read_next_addr;
  logic         ag_read_valid;
  logic [10:0]  ag_addr;
  logic [7:0]   avoid_banks;
  logic         wbuf_hit;
  logic [63:0]  wbuf_data;
  logic         stall;
  logic         fwd_space, wbuf_space, factor_space, max_avail, xb_avail, pivot_avail;
  logic [3:0]   rx_avail;
  logic         recip_avail;
  logic [1:0]   bank_busy;
  logic         pipe_hazard;
  logic [8:0]   hazard_column;
  logic         fwd_reserve, wbuf_reserve, factor_reserve, max_reserve, xb_reserve, pivot_reserve;
  logic         take_mult, take_recip;
  logic [1:0]   take_source;
  logic         gather_start, gather_bank;
  logic         ra_in_valid;
  logic [7:0]   ra_in_kind;
  logic         ra_in_first, ra_in_last, ra_in_upper, ra_in_bank;
  logic [8:0]   ra_in_column;
  logic [10:0]  ra_in_entry;
  logic [6:0]   ra_in_slot;
  logic [63:0]  ra_in_bval, ra_in_value;
  logic         front_idle;

  lane_agen u_agen (
    .clk             (clk),
    .reset           (reset),
    .queue_valid     (queue_valid),
    .queue_op        (queue_op),
    .queue_pop       (queue_pop),
    .load_valid      (ld_valid_q),
    .load_kind       (ld_kind_q),
    .load_addr       (ld_addr_q),
    .load_data       (ld_data_q),
    .slot_ce         (slot_ce),
    .slot_we         (slot_we),
    .slot_addr       (slot_addr),
    .slot_wdata      (slot_wdata),
    .slot_rdata      (slot_rdata),
    .table_ce        (table_ce),
    .table_we        (table_we),
    .table_addr      (table_addr),
    .table_wdata     (table_wdata),
    .table_rdata     (table_rdata),
    .value_rdata     (val_rdata),
    .wbuf_hit        (wbuf_hit),
    .wbuf_data       (wbuf_data),
    .read_next_valid (read_next_valid),
    .read_next_addr  (read_next_addr),
    .ag_read_valid   (ag_read_valid),
    .ag_addr         (ag_addr),
    .avoid_banks     (avoid_banks),
    .stall           (stall),
    .fwd_space       (fwd_space),
    .wbuf_space      (wbuf_space),
    .factor_space    (factor_space),
    .max_avail       (max_avail),
    .xb_avail        (xb_avail),
    .pivot_avail     (pivot_avail),
    .rx_avail        (rx_avail),
    .rx_data         (xb_rx_data_q),
    .recip_avail     (recip_avail),
    .recip_data      (pv_rx_data_q),
    .bank_busy       (bank_busy),
    .pipe_hazard     (pipe_hazard),
    .hazard_column   (hazard_column),
    .fwd_reserve     (fwd_reserve),
    .wbuf_reserve    (wbuf_reserve),
    .factor_reserve  (factor_reserve),
    .max_reserve     (max_reserve),
    .xb_reserve      (xb_reserve),
    .pivot_reserve   (pivot_reserve),
    .take_mult       (take_mult),
    .take_source     (take_source),
    .take_recip      (take_recip),
    .gather_start    (gather_start),
    .gather_bank     (gather_bank),
    .ra_in_valid     (ra_in_valid),
    .ra_in_kind      (ra_in_kind),
    .ra_in_first     (ra_in_first),
    .ra_in_last      (ra_in_last),
    .ra_in_upper     (ra_in_upper),
    .ra_in_bank      (ra_in_bank),
    .ra_in_column    (ra_in_column),
    .ra_in_entry     (ra_in_entry),
    .ra_in_slot      (ra_in_slot),
    .ra_in_bval      (ra_in_bval),
    .ra_in_value     (ra_in_value),
    .acc_raddr       (acc_raddr),
    .acc_ren         (acc_ren),
    .front_idle      (front_idle)
  );

  // ---------------------------------------------------------------------------
  // Accumulator read stage, forwarding, arithmetic
  // ---------------------------------------------------------------------------
  logic                 fwd_query_bank;
  logic [6:0]           fwd_query_slot;
  logic                 fwd_pending, fwd_hit;
  logic [63:0]          fwd_data;
  logic                 fwd_allocate;
  logic [FWD_INDEX-1:0] fwd_allocate_index;
  logic                 fwd_result_valid;
  logic [FWD_INDEX-1:0] fwd_result_index;
  logic                 fwd_writeback_valid;
  logic [FWD_INDEX-1:0] fwd_writeback_index;
  logic [1:0]           fwd_bank_valid;
  logic [63:0]          fms_a, fms_b, fms_c;
  logic                 fms_bypass;
  logic                 mult_send, pivot_send;
  logic [63:0]          send_data;
  logic                 w_valid;
  logic [7:0]           w_kind;
  logic                 w_first, w_last, w_upper;
  logic [8:0]           w_column;
  logic [10:0]          w_entry;
  logic                 drain_done, drain_bank;
  logic                 pipe_idle;

  lane_pipe #(
    .FWD_DEPTH (FWD_DEPTH)
  ) u_pipe (
    .clk                 (clk),
    .reset               (reset),
    .ra_in_valid         (ra_in_valid),
    .ra_in_kind          (ra_in_kind),
    .ra_in_first         (ra_in_first),
    .ra_in_last          (ra_in_last),
    .ra_in_upper         (ra_in_upper),
    .ra_in_bank          (ra_in_bank),
    .ra_in_column        (ra_in_column),
    .ra_in_entry         (ra_in_entry),
    .ra_in_slot          (ra_in_slot),
    .ra_in_bval          (ra_in_bval),
    .ra_in_value         (ra_in_value),
    .stall               (stall),
    .acc_rdata0          (acc_rdata[63:0]),
    .acc_rdata1          (acc_rdata[127:64]),
    .fwd_query_bank      (fwd_query_bank),
    .fwd_query_slot      (fwd_query_slot),
    .fwd_pending         (fwd_pending),
    .fwd_hit             (fwd_hit),
    .fwd_data            (fwd_data),
    .fwd_allocate        (fwd_allocate),
    .fwd_allocate_index  (fwd_allocate_index),
    .fwd_result_valid    (fwd_result_valid),
    .fwd_result_index    (fwd_result_index),
    .fwd_writeback_valid (fwd_writeback_valid),
    .fwd_writeback_index (fwd_writeback_index),
    .fms_a               (fms_a),
    .fms_b               (fms_b),
    .fms_c               (fms_c),
    .fms_bypass          (fms_bypass),
    .mult_send           (mult_send),
    .pivot_send          (pivot_send),
    .send_data           (send_data),
    .acc_wen             (acc_wen),
    .acc_waddr           (acc_waddr),
    .w_valid             (w_valid),
    .w_kind              (w_kind),
    .w_first             (w_first),
    .w_last              (w_last),
    .w_upper             (w_upper),
    .w_column            (w_column),
    .w_entry             (w_entry),
    .drain_done          (drain_done),
    .drain_bank          (drain_bank),
    .hazard_column       (hazard_column),
    .pipe_hazard         (pipe_hazard),
    .pipe_idle           (pipe_idle)
  );

  lane_fwd #(
    .DEPTH (FWD_DEPTH)
  ) u_fwd (
    .clk             (clk),
    .reset           (reset),
    .reserve         (fwd_reserve),
    .space           (fwd_space),
    .allocate        (fwd_allocate),
    .allocate_index  (fwd_allocate_index),
    .query_bank      (fwd_query_bank),
    .query_slot      (fwd_query_slot),
    .query_pending   (fwd_pending),
    .query_hit       (fwd_hit),
    .query_data      (fwd_data),
    .result_valid    (fwd_result_valid),
    .result_index    (fwd_result_index),
    .writeback_valid (fwd_writeback_valid),
    .writeback_index (fwd_writeback_index),
    .writeback_data  (w_result),
    .bank_valid      (fwd_bank_valid)
  );

  lane_fms u_fms (
    .clk    (clk),
    .a      (fms_a),
    .b      (fms_b),
    .c      (fms_c),
    .bypass (fms_bypass),
    .result (w_result)
  );

  // The end marker leaves the pipeline after every entry of the program
  localparam int K_END = 6;

  logic program_end;

  assign program_end = w_valid && w_kind[K_END];

  lane_acc u_acc (
    .clk            (clk),
    .reset          (reset),
    .gather_start   (gather_start),
    .gather_bank    (gather_bank),
    .drain_done     (drain_done),
    .drain_bank     (drain_bank),
    .program_end    (program_end),
    .fwd_bank_valid (fwd_bank_valid),
    .bank_busy      (bank_busy)
  );

  // ---------------------------------------------------------------------------
  // Value write buffer
  // ---------------------------------------------------------------------------
  localparam int K_DRAIN = 2;
  localparam int K_SCALE = 3;

  logic wbuf_empty;

  lane_wbuf u_wbuf (
    .clk             (clk),
    .reset           (reset),
    .load_valid      (ld_valid_q),
    .load_kind       (ld_kind_q),
    .load_addr       (ld_addr_q),
    .load_data       (ld_data_q),
    .read_next_valid (read_next_valid),
    .read_next_addr  (read_next_addr),
    .avoid_banks     (avoid_banks),
    .ag_read_valid   (ag_read_valid),
    .ag_addr         (ag_addr),
    .rv_hit          (wbuf_hit),
    .rv_data         (wbuf_data),
    .reserve         (wbuf_reserve),
    .space           (wbuf_space),
    .insert_valid    (w_valid && (w_kind[K_DRAIN] | w_kind[K_SCALE])),
    .insert_addr     (w_entry),
    .insert_data     (w_result),
    .val_ce          (val_ce),
    .val_we          (val_we),
    .val_addr        (val_addr),
    .val_wdata       (val_wdata),
    .empty           (wbuf_empty)
  );

  // ---------------------------------------------------------------------------
  // Crossbar, pivot and reciprocal
  // ---------------------------------------------------------------------------
  lane_xbar u_xbar (
    .clk           (clk),
    .reset         (reset),
    .xb_reserve    (xb_reserve),
    .xb_avail      (xb_avail),
    .xb_tx_credit  (xb_tx_credit_q),
    .rx_valid      (xb_rx_valid_q),
    .rx_seq        (xb_rx_seq_q),
    .rx_avail      (rx_avail),
    .take_mult     (take_mult),
    .take_source   (take_source),
    .xb_rx_take    (xb_rx_take),
    .pivot_reserve (pivot_reserve),
    .pivot_avail   (pivot_avail),
    .pv_tx_credit  (pv_tx_credit_q),
    .recip_valid   (pv_rx_valid_q),
    .recip_seq     (pv_rx_seq_q),
    .recip_avail   (recip_avail),
    .take_recip    (take_recip),
    .pv_rx_take    (pv_rx_take)
  );

  assign xb_tx_valid = mult_send;
  assign xb_tx_data  = send_data;
  assign pv_tx_valid = pivot_send;
  assign pv_tx_data  = send_data;

  // ---------------------------------------------------------------------------
  // Factor output and column maximum
  // ---------------------------------------------------------------------------
  logic fout_empty;

  lane_fout u_fout (
    .clk            (clk),
    .reset          (reset),
    .w_valid        (w_valid),
    .w_kind         (w_kind),
    .w_first        (w_first),
    .w_last         (w_last),
    .w_upper        (w_upper),
    .w_column       (w_column),
    .w_entry        (w_entry),
    .w_data         (w_result),
    .factor_reserve (factor_reserve),
    .factor_space   (factor_space),
    .max_reserve    (max_reserve),
    .max_avail      (max_avail),
    .pv_max_credit  (pv_max_credit_q),
    .pv_max_valid   (pv_max_valid),
    .pv_max_data    (pv_max_data),
    .fo_credit      (fo_credit_q),
    .fo_valid       (fo_valid),
    .fo_end         (fo_end),
    .fo_kind        (fo_kind),
    .fo_column      (fo_column),
    .fo_entry       (fo_entry),
    .fo_data        (fo_data),
    .empty          (fout_empty)
  );

  // ---------------------------------------------------------------------------
  // Idle status
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (reset)
      st_idle <= 1'b0;
    else
      st_idle <= queue_empty && !op_valid_q && front_idle && pipe_idle && wbuf_empty && fout_empty;
  end

endmodule
