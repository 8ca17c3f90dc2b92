// -----------------------------------------------------------------------------
// top_factors.sv    Factor queues, merge and stream egress
// -----------------------------------------------------------------------------

module top_factors (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             early_n,

  input  logic [3:0]       fo_valid,
  input  logic [3:0]       fo_end,
  input  logic [3:0]       fo_kind,
  input  logic [3:0][8:0]  fo_column,
  input  logic [3:0][10:0] fo_entry,
  input  logic [3:0][63:0] fo_data,
  output logic [3:0]       fo_credit,

  output logic             fac_valid,
  output logic             fac_last,
  output logic [127:0]     fac_data,
  input  logic             fac_ready,

  output logic             run_end
);

  // ---------------------------------------------------------------------------
  // Lane queues
  // ---------------------------------------------------------------------------

  // Entry: end marker, kind, column, entry, value
  logic [3:0]       beat_valid;
  logic [3:0][85:0] beat;
  logic [3:0][85:0] head;
  logic [3:0]       lane_empty;
  logic [3:0]       lane_pop;

  // The factor ports are registered once before the push because the far
  // partitions cannot reach the queue stores in one cycle. A beat in this
  // register has already used one of its lane's credits, so a queue of
  // depth 4 still holds every beat the credits allow.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 4'd0;
    end else begin
      beat_valid <= fo_valid | fo_end;
    end
  end

  for (genvar l = 0; l < 4; l++) begin : g_lane
    always_ff @(posedge clk) begin
      beat[l] <= {fo_end[l], fo_kind[l], fo_column[l], fo_entry[l], fo_data[l]};
    end

    top_fifo #(.WIDTH(86), .DEPTH(4)) u_queue (
      .clk       (clk),
      .rst_n     (rst_n),
      .push      (beat_valid[l]),
      .push_data (beat[l]),
      .pop       (lane_pop[l]),
      .head      (head[l]),
      .empty     (lane_empty[l]),
      .full      (),
      .count     ()
    );
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fo_credit <= 4'd0;
    end else begin
      fo_credit <= lane_pop;
    end
  end

  // ---------------------------------------------------------------------------
  // Round-robin merge
  // ---------------------------------------------------------------------------

  logic [1:0]  pointer;
  logic        found;
  logic [1:0]  chosen;
  logic        chosen_end;
  logic [3:0]  ended;
  logic        all_ended;
  logic        out_free;
  logic        hold_valid;
  logic [84:0] hold_entry;
  logic [1:0]  hold_lane;
  logic        hold_move;
  logic        take_factor;
  logic        closing;
  logic        emit;
  logic        skid_valid;

  always_comb begin
    found  = 1'b0;
    chosen = pointer;
    for (int k = 0; k < 4; k++) begin
      if (!found && !lane_empty[pointer + 2'(k)]) begin
        found  = 1'b1;
        chosen = pointer + 2'(k);
      end
    end
  end

  assign chosen_end  = head[chosen][85];
  assign all_ended   = (ended == 4'hF);
  assign out_free    = !skid_valid;

  // The newest factor waits in the hold register until a successor or the
  // last end marker shows whether it closes the factorization. With the hold
  // register empty, the last end marker sends a beat of zeros with fac_last.
  assign take_factor = found && !chosen_end && (!hold_valid || out_free);
  assign closing     = all_ended && out_free;
  assign hold_move   = hold_valid && out_free && (take_factor || all_ended);
  assign emit        = hold_move || closing;

  for (genvar l = 0; l < 4; l++) begin : g_pop
    assign lane_pop[l] = found && (chosen == l) && (chosen_end || take_factor);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pointer    <= 2'd0;
      ended      <= 4'd0;
      hold_valid <= 1'b0;
    end else begin
      if (found && (chosen_end || take_factor)) begin
        pointer <= chosen + 2'd1;
      end
      if (closing) begin
        ended <= 4'd0;
      end else if (found && chosen_end) begin
        ended[chosen] <= 1'b1;
      end
      if (take_factor) begin
        hold_valid <= 1'b1;
      end else if (hold_move) begin
        hold_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take_factor) begin
      hold_entry <= head[chosen][84:0];
      hold_lane  <= chosen;
    end
  end

  // ---------------------------------------------------------------------------
  // Output register and skid
  // ---------------------------------------------------------------------------

  // fac_ready only steers the output and skid registers. The merge sees the
  // registered skid state, so the port's input budget does not reach the
  // lane queues.
  logic         out_open;
  logic         skid_last;
  logic [127:0] skid_data;
  logic [127:0] next_data;

  assign out_open  = !fac_valid || fac_ready;
  assign next_data = hold_valid ? {41'd0, hold_entry[84], hold_entry[83:75], hold_lane, hold_entry[74:0]} : 128'd0;

  always_ff @(posedge clk) begin
    if (!rst_n || !early_n) begin
      fac_valid  <= 1'b0;
      fac_last   <= 1'b0;
      skid_valid <= 1'b0;
      skid_last  <= 1'b0;
    end else if (out_open) begin
      fac_valid  <= skid_valid || emit;
      fac_last   <= skid_valid ? skid_last : closing;
      skid_valid <= 1'b0;
    end else if (emit) begin
      skid_valid <= 1'b1;
      skid_last  <= closing;
    end
  end

  always_ff @(posedge clk) begin
    if (out_open) begin
      fac_data <= skid_valid ? skid_data : next_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!out_open && emit) begin
      skid_data <= next_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      run_end <= 1'b0;
    end else begin
      run_end <= fac_valid && fac_ready && fac_last;
    end
  end

endmodule
