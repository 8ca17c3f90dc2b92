// -----------------------------------------------------------------------------
// lane_fout.sv    Factor output, column maximum and end marker
// -----------------------------------------------------------------------------
module lane_fout #(
  parameter int DEPTH   = 8,
  parameter int CREDITS = 4
) (
  input  logic        clk,
  input  logic        reset,

  // token in W
  input  logic        w_valid,
  input  logic [7:0]  w_kind,
  input  logic        w_first,
  input  logic        w_last,
  input  logic        w_upper,
  input  logic [8:0]  w_column,
  input  logic [10:0] w_entry,
  input  logic [63:0] w_data,

  // factor queue space reserved at dispatch
  input  logic        factor_reserve,
  output logic        factor_space,

  // column maximum credit reserved at the drain start
  input  logic        max_reserve,
  output logic        max_avail,
  input  logic        pv_max_credit,
  output logic        pv_max_valid,
  output logic [62:0] pv_max_data,

  // factor port
  input  logic        fo_credit,
  output logic        fo_valid,
  output logic        fo_end,
  output logic        fo_kind,
  output logic [8:0]  fo_column,
  output logic [10:0] fo_entry,
  output logic [63:0] fo_data,

  output logic        empty
);

  localparam int K_DRAIN = 2;
  localparam int K_SCALE = 3;
  localparam int K_END   = 6;
  localparam int K_MARK  = 7;

  localparam int IW = $clog2(DEPTH);
  localparam int CW = $clog2(CREDITS + 1);

  // ---------------------------------------------------------------------------
  // Factor queue
  // ---------------------------------------------------------------------------
  logic          q_end    [DEPTH];
  logic          q_kind   [DEPTH];
  logic [8:0]    q_column [DEPTH];
  logic [10:0]   q_entry  [DEPTH];
  logic [63:0]   q_data   [DEPTH];
  logic [IW-1:0] head, tail;
  logic [IW:0]   count;
  logic [IW:0]   reserved;
  logic [CW-1:0] credits;
  logic          push, pop, send, send_end;

  assign push = w_valid && ((w_kind[K_DRAIN] && w_upper) || w_kind[K_SCALE] || w_kind[K_END]);

  // The end marker takes a queue entry in the top like a factor beat.
  assign send_end = (count != '0) && q_end[head] && (credits != '0);
  assign send     = (count != '0) && !q_end[head] && (credits != '0);
  assign pop      = send || send_end;

  assign factor_space = ((count + reserved) < (IW+1)'(DEPTH));

  always_ff @(posedge clk) begin
    if (push) begin
      q_end[tail]    <= w_kind[K_END];
      q_kind[tail]   <= w_kind[K_SCALE];
      q_column[tail] <= w_column;
      q_entry[tail]  <= w_entry;
      q_data[tail]   <= w_data;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      head     <= '0;
      tail     <= '0;
      count    <= '0;
      reserved <= '0;
      credits  <= CW'(CREDITS);
      fo_valid <= 1'b0;
      fo_end   <= 1'b0;
    end else begin
      if (push)
        tail <= tail + 1'b1;
      if (pop)
        head <= head + 1'b1;
      count    <= count + (IW+1)'(push) - (IW+1)'(pop);
      reserved <= reserved + (IW+1)'(factor_reserve) - (IW+1)'(push);
      if (pop && !fo_credit)
        credits <= credits - 1'b1;
      else if (!pop && fo_credit && (credits != CW'(CREDITS)))
        credits <= credits + 1'b1;
      fo_valid <= send;
      fo_end   <= send_end;
    end
  end

  always_ff @(posedge clk) begin
    if (send) begin
      fo_kind   <= q_kind[head];
      fo_column <= q_column[head];
      fo_entry  <= q_entry[head];
      fo_data   <= q_data[head];
    end
  end

  assign empty = (count == '0) && (reserved == '0);

  // ---------------------------------------------------------------------------
  // Column maximum over the L part of a drain
  // ---------------------------------------------------------------------------
  logic [CW-1:0] max_credits;
  logic [62:0]   running_max;
  logic [62:0]   candidate;
  logic [62:0]   merged;

  assign max_avail = (max_credits != '0);
  assign candidate = (w_kind[K_DRAIN] && !w_upper) ? w_data[62:0] : 63'd0;
  assign merged    = (w_first || (candidate > running_max)) ? candidate : running_max;

  always_ff @(posedge clk) begin
    if (reset) begin
      max_credits  <= CW'(CREDITS);
      pv_max_valid <= 1'b0;
    end else begin
      if (max_reserve && !pv_max_credit)
        max_credits <= max_credits - 1'b1;
      else if (!max_reserve && pv_max_credit)
        max_credits <= max_credits + 1'b1;
      pv_max_valid <= w_valid && (w_kind[K_DRAIN] | w_kind[K_MARK]) && w_last;
    end
  end

  always_ff @(posedge clk) begin
    if (w_valid && (w_kind[K_DRAIN] | w_kind[K_MARK]))
      running_max <= merged;
    if (w_valid && (w_kind[K_DRAIN] | w_kind[K_MARK]) && w_last)
      pv_max_data <= merged;
  end

endmodule
