// -----------------------------------------------------------------------------
// lane_pipe.sv    Accumulator read stage and token pipeline to W
// -----------------------------------------------------------------------------
module lane_pipe #(
  parameter int FWD_DEPTH = 16
) (
  input  logic                         clk,
  input  logic                         reset,

  // from the read stages
  input  logic                         ra_in_valid,
  input  logic [7:0]                   ra_in_kind,
  input  logic                         ra_in_first,
  input  logic                         ra_in_last,
  input  logic                         ra_in_upper,
  input  logic                         ra_in_bank,
  input  logic [8:0]                   ra_in_column,
  input  logic [10:0]                  ra_in_entry,
  input  logic [6:0]                   ra_in_slot,
  input  logic [63:0]                  ra_in_bval,
  input  logic [63:0]                  ra_in_value,
  output logic                         stall,

  // accumulator read data
  input  logic [63:0]                  acc_rdata0,
  input  logic [63:0]                  acc_rdata1,

  // forwarding buffer
  output logic                         fwd_query_bank,
  output logic [6:0]                   fwd_query_slot,
  input  logic                         fwd_pending,
  input  logic                         fwd_hit,
  input  logic [63:0]                  fwd_data,
  output logic                         fwd_allocate,
  input  logic [$clog2(FWD_DEPTH)-1:0] fwd_allocate_index,
  output logic                         fwd_result_valid,
  output logic [$clog2(FWD_DEPTH)-1:0] fwd_result_index,
  output logic                         fwd_writeback_valid,
  output logic [$clog2(FWD_DEPTH)-1:0] fwd_writeback_index,

  // multiply-subtract operands
  output logic [63:0]                  fms_a,
  output logic [63:0]                  fms_b,
  output logic [63:0]                  fms_c,
  output logic                         fms_bypass,

  // reads sent out of the lane
  output logic                         mult_send,
  output logic                         pivot_send,
  output logic [63:0]                  send_data,

  // accumulator write pins (data is the W result)
  output logic [1:0]                   acc_wen,
  output logic [6:0]                   acc_waddr,

  // token in W
  output logic                         w_valid,
  output logic [7:0]                   w_kind,
  output logic                         w_first,
  output logic                         w_last,
  output logic                         w_upper,
  output logic [8:0]                   w_column,
  output logic [10:0]                  w_entry,

  // bank release and value-writer hazard
  output logic                         drain_done,
  output logic                         drain_bank,
  input  logic [8:0]                   hazard_column,
  output logic                         pipe_hazard,

  output logic                         pipe_idle
);

  localparam int K_GATHER = 0;
  localparam int K_UPDATE = 1;
  localparam int K_DRAIN  = 2;
  localparam int K_SCALE  = 3;
  localparam int K_XSEND  = 4;
  localparam int K_PSEND  = 5;
  localparam int K_END    = 6;
  localparam int K_MARK   = 7;

  localparam int IW     = $clog2(FWD_DEPTH);
  localparam int STAGES = 5;

  // ---------------------------------------------------------------------------
  // RA: accumulator read, forwarding match and operand select
  // ---------------------------------------------------------------------------
  logic        ra_valid;
  logic [7:0]  ra_kind;
  logic        ra_first, ra_last, ra_upper, ra_bank;
  logic [8:0]  ra_column;
  logic [10:0] ra_entry;
  logic [6:0]  ra_slot;
  logic [63:0] ra_bval;
  logic [63:0] ra_value;

  always_ff @(posedge clk) begin
    if (reset)
      ra_valid <= 1'b0;
    else if (!stall)
      ra_valid <= ra_in_valid;
  end

  always_ff @(posedge clk) begin
    if (!stall) begin
      ra_kind   <= ra_in_kind;
      ra_first  <= ra_in_first;
      ra_last   <= ra_in_last;
      ra_upper  <= ra_in_upper;
      ra_bank   <= ra_in_bank;
      ra_column <= ra_in_column;
      ra_entry  <= ra_in_entry;
      ra_slot   <= ra_in_slot;
      ra_bval   <= ra_in_bval;
      ra_value  <= ra_in_value;
    end
  end

  logic        reads_acc;
  logic        go;
  logic [63:0] acc_value;

  assign fwd_query_bank = ra_bank;
  assign fwd_query_slot = ra_slot;
  assign reads_acc      = ra_kind[K_UPDATE] | ra_kind[K_DRAIN] | ra_kind[K_XSEND] | ra_kind[K_PSEND];
  assign stall          = ra_valid && reads_acc && fwd_pending;
  assign go             = ra_valid && !stall;
  assign acc_value      = fwd_hit ? fwd_data : (ra_bank ? acc_rdata1 : acc_rdata0);
  assign fwd_allocate   = go && (ra_kind[K_GATHER] | ra_kind[K_UPDATE]);
  assign drain_done     = go && (ra_kind[K_DRAIN] | ra_kind[K_MARK]) && ra_last;
  assign drain_bank     = ra_bank;

  always_ff @(posedge clk) begin
    fms_a      <= ra_value;
    fms_b      <= ra_bval;
    fms_bypass <= ra_kind[K_GATHER] | ra_kind[K_DRAIN];
    if (ra_kind[K_GATHER])
      fms_c <= ra_value;
    else if (ra_kind[K_SCALE])
      fms_c <= 64'h8000_0000_0000_0000;
    else
      fms_c <= acc_value;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      mult_send  <= 1'b0;
      pivot_send <= 1'b0;
    end else begin
      mult_send  <= go && ra_kind[K_XSEND];
      pivot_send <= go && ra_kind[K_PSEND];
    end
  end

  always_ff @(posedge clk) begin
    send_data <= acc_value;
  end

  // ---------------------------------------------------------------------------
  // M1..M5 token pipeline beside the arithmetic
  // ---------------------------------------------------------------------------
  logic          m_valid  [STAGES];
  logic [7:0]    m_kind   [STAGES];
  logic          m_first  [STAGES];
  logic          m_last   [STAGES];
  logic          m_upper  [STAGES];
  logic          m_bank   [STAGES];
  logic [8:0]    m_column [STAGES];
  logic [10:0]   m_entry  [STAGES];
  logic [6:0]    m_slot   [STAGES];
  logic          m_alloc  [STAGES];
  logic [IW-1:0] m_index  [STAGES];

  logic enters;

  assign enters = go && (ra_kind[K_GATHER] | ra_kind[K_UPDATE] | ra_kind[K_DRAIN]
                       | ra_kind[K_SCALE] | ra_kind[K_END] | ra_kind[K_MARK]);

  always_ff @(posedge clk) begin
    if (reset) begin
      for (int s = 0; s < STAGES; s++)
        m_valid[s] <= 1'b0;
    end else begin
      m_valid[0] <= enters;
      for (int s = 1; s < STAGES; s++)
        m_valid[s] <= m_valid[s-1];
    end
  end

  always_ff @(posedge clk) begin
    m_kind[0]   <= ra_kind;
    m_first[0]  <= ra_first;
    m_last[0]   <= ra_last;
    m_upper[0]  <= ra_upper;
    m_bank[0]   <= ra_bank;
    m_column[0] <= ra_column;
    m_entry[0]  <= ra_entry;
    m_slot[0]   <= ra_slot;
    m_alloc[0]  <= fwd_allocate;
    m_index[0]  <= fwd_allocate_index;
    for (int s = 1; s < STAGES; s++) begin
      m_kind[s]   <= m_kind[s-1];
      m_first[s]  <= m_first[s-1];
      m_last[s]   <= m_last[s-1];
      m_upper[s]  <= m_upper[s-1];
      m_bank[s]   <= m_bank[s-1];
      m_column[s] <= m_column[s-1];
      m_entry[s]  <= m_entry[s-1];
      m_slot[s]   <= m_slot[s-1];
      m_alloc[s]  <= m_alloc[s-1];
      m_index[s]  <= m_index[s-1];
    end
  end

  assign fwd_result_valid = m_valid[STAGES-1] && m_alloc[STAGES-1];
  assign fwd_result_index = m_index[STAGES-1];

  // ---------------------------------------------------------------------------
  // W: accumulator write, write-buffer insert, factor push
  // ---------------------------------------------------------------------------
  logic [6:0]    w_slot;
  logic          w_alloc;
  logic [IW-1:0] w_index;

  always_ff @(posedge clk) begin
    if (reset)
      w_valid <= 1'b0;
    else
      w_valid <= m_valid[STAGES-1];
  end

  always_ff @(posedge clk) begin
    w_kind   <= m_kind[STAGES-1];
    w_first  <= m_first[STAGES-1];
    w_last   <= m_last[STAGES-1];
    w_upper  <= m_upper[STAGES-1];
    w_column <= m_column[STAGES-1];
    w_entry  <= m_entry[STAGES-1];
    w_slot   <= m_slot[STAGES-1];
    w_alloc  <= m_alloc[STAGES-1];
    w_index  <= m_index[STAGES-1];
  end

  assign fwd_writeback_valid = w_valid && w_alloc;
  assign fwd_writeback_index = w_index;
  assign acc_waddr           = w_slot;

  always_ff @(posedge clk) begin
    if (reset) begin
      acc_wen <= 2'b00;
    end else begin
      acc_wen[0] <= m_valid[STAGES-1] && m_alloc[STAGES-1] && !m_bank[STAGES-1];
      acc_wen[1] <= m_valid[STAGES-1] && m_alloc[STAGES-1] && m_bank[STAGES-1];
    end
  end

  // ---------------------------------------------------------------------------
  // Value writers of the hazard column from RA to M5
  // ---------------------------------------------------------------------------
  always_comb begin
    pipe_hazard = ra_valid && (ra_kind[K_DRAIN] | ra_kind[K_SCALE]) && (ra_column == hazard_column);
    for (int s = 0; s < STAGES; s++)
      pipe_hazard = pipe_hazard
                  | (m_valid[s] && (m_kind[s][K_DRAIN] | m_kind[s][K_SCALE]) && (m_column[s] == hazard_column));
  end

  always_comb begin
    pipe_idle = !ra_valid && !w_valid;
    for (int s = 0; s < STAGES; s++)
      pipe_idle = pipe_idle && !m_valid[s];
  end

endmodule
