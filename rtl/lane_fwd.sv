// -----------------------------------------------------------------------------
// lane_fwd.sv    Forwarding buffer tagged by bank and slot
// -----------------------------------------------------------------------------
module lane_fwd #(
  parameter int DEPTH = 16
) (
  input  logic                     clk,
  input  logic                     reset,

  // reservation at dispatch, allocation at the accumulator read
  input  logic                     reserve,
  output logic                     space,
  input  logic                     allocate,
  output logic [$clog2(DEPTH)-1:0] allocate_index,

  // lookup of the entry in the accumulator read stage
  input  logic                     query_bank,
  input  logic [6:0]               query_slot,
  output logic                     query_pending,
  output logic                     query_hit,
  output logic [63:0]              query_data,

  // result leaving M5, then written back from W
  input  logic                     result_valid,
  input  logic [$clog2(DEPTH)-1:0] result_index,
  input  logic                     writeback_valid,
  input  logic [$clog2(DEPTH)-1:0] writeback_index,
  input  logic [63:0]              writeback_data,

  output logic [1:0]               bank_valid
);

  localparam int IW = $clog2(DEPTH);

  logic              valid   [DEPTH];
  logic              stale   [DEPTH];
  logic              pending [DEPTH];
  logic              in_w    [DEPTH];
  logic              done    [DEPTH];
  logic              bank    [DEPTH];
  logic [6:0]        slot    [DEPTH];
  logic [63:0]       data    [DEPTH];
  logic [DEPTH-1:0]  match;
  logic [IW:0]       used;
  logic [IW:0]       reserved;

  // ---------------------------------------------------------------------------
  // Match and select
  // ---------------------------------------------------------------------------
  always_comb begin
    for (int i = 0; i < DEPTH; i++)
      match[i] = valid[i] && !stale[i] && (bank[i] == query_bank) && (slot[i] == query_slot);
  end

  logic        hit_w;
  logic [63:0] hit_data;

  always_comb begin
    query_pending = 1'b0;
    hit_w         = 1'b0;
    hit_data      = 64'd0;
    for (int i = 0; i < DEPTH; i++) begin
      query_pending = query_pending | (match[i] & pending[i]);
      hit_w         = hit_w | (match[i] & in_w[i]);
      hit_data      = hit_data | ({64{match[i] & done[i]}} & data[i]);
    end
  end

  assign query_hit  = |match;
  assign query_data = hit_w ? writeback_data : hit_data;

  // ---------------------------------------------------------------------------
  // Free entry
  // ---------------------------------------------------------------------------
  always_comb begin
    allocate_index = '0;
    for (int i = DEPTH - 1; i >= 0; i--)
      if (!valid[i])
        allocate_index = IW'(i);
  end

  assign space = ((used + reserved) < (IW+1)'(DEPTH));

  // ---------------------------------------------------------------------------
  // Entry state: pending in M1..M5, in W, done for one cycle, then free
  // ---------------------------------------------------------------------------
  logic freeing;

  always_comb begin
    freeing = 1'b0;
    for (int i = 0; i < DEPTH; i++)
      freeing = freeing | (valid[i] & done[i]);
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      for (int i = 0; i < DEPTH; i++) begin
        valid[i]   <= 1'b0;
        pending[i] <= 1'b0;
        in_w[i]    <= 1'b0;
        done[i]    <= 1'b0;
      end
      used     <= '0;
      reserved <= '0;
    end else begin
      for (int i = 0; i < DEPTH; i++) begin
        if (valid[i] && done[i]) begin
          valid[i] <= 1'b0;
          done[i]  <= 1'b0;
        end
        if (writeback_valid && (writeback_index == IW'(i))) begin
          in_w[i] <= 1'b0;
          done[i] <= 1'b1;
        end
        if (result_valid && (result_index == IW'(i))) begin
          pending[i] <= 1'b0;
          in_w[i]    <= 1'b1;
        end
        if (allocate && match[i])
          stale[i] <= 1'b1;
        if (allocate && (allocate_index == IW'(i))) begin
          valid[i]   <= 1'b1;
          stale[i]   <= 1'b0;
          pending[i] <= 1'b1;
          in_w[i]    <= 1'b0;
          done[i]    <= 1'b0;
          bank[i]    <= query_bank;
          slot[i]    <= query_slot;
        end
      end
      used     <= used + (IW+1)'(allocate) - (IW+1)'(freeing);
      reserved <= reserved + (IW+1)'(reserve) - (IW+1)'(allocate);
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++)
      if (writeback_valid && (writeback_index == IW'(i)))
        data[i] <= writeback_data;
  end

  always_comb begin
    bank_valid = 2'b00;
    for (int i = 0; i < DEPTH; i++)
      if (valid[i])
        bank_valid[bank[i]] = 1'b1;
  end

endmodule
