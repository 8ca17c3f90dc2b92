// -----------------------------------------------------------------------------
// top_crossbar.sv    Multiplier broadcast between the four lanes
// -----------------------------------------------------------------------------

module top_crossbar (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [3:0]       tx_valid,
  input  logic [3:0][63:0] tx_data,
  output logic [3:0]       tx_credit,
  output logic [3:0][3:0]  rx_valid,
  output logic [3:0]       rx_seq,
  output logic [255:0]     rx_data,
  input  logic [3:0][3:0]  rx_take
);

  // Index order: rx_valid[lane][source], rx_take[lane][source]
  logic [3:0][63:0] source_value;
  logic [3:0][3:0]  pending;
  logic [3:0]       source_seq;
  logic [3:0][63:0] broadcast_value;

  for (genvar s = 0; s < 4; s++) begin : g_source
    logic [3:0] pending_next;
    logic       all_taken;

    for (genvar r = 0; r < 4; r++) begin : g_lane
      assign pending_next[r] = pending[s][r] && !rx_take[r][s];
    end

    assign all_taken = (pending[s] != 4'd0) && (pending_next == 4'd0);

    // Source register, held until every lane took it
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        pending[s]    <= 4'd0;
        source_seq[s] <= 1'b1;
        tx_credit[s]  <= 1'b0;
      end else begin
        tx_credit[s] <= all_taken;
        if (tx_valid[s]) begin
          pending[s]    <= 4'hF;
          source_seq[s] <= !source_seq[s];
        end else begin
          pending[s] <= pending_next;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (tx_valid[s]) begin
        source_value[s] <= tx_data[s];
      end
    end

    // The source register cannot reach the far end of the row in one cycle,
    // so valid, seq and value are copied together into a register placed
    // midway. A lane then sees a taken value as valid for one cycle longer,
    // still with its old seq, which it ignores because its own expected seq
    // has already toggled.
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        rx_seq[s] <= 1'b1;
      end else begin
        rx_seq[s] <= source_seq[s];
      end
    end

    for (genvar r = 0; r < 4; r++) begin : g_broadcast
      always_ff @(posedge clk) begin
        if (!rst_n) begin
          rx_valid[r][s] <= 1'b0;
        end else begin
          rx_valid[r][s] <= pending[s][r];
        end
      end
    end

    always_ff @(posedge clk) begin
      broadcast_value[s] <= source_value[s];
    end
  end

  assign rx_data = broadcast_value;

endmodule
