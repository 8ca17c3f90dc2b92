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

  for (genvar s = 0; s < 4; s++) begin : g_source
    logic [3:0] pending_next;
    logic       all_taken;

    for (genvar r = 0; r < 4; r++) begin : g_lane
      assign pending_next[r] = pending[s][r] && !rx_take[r][s];
      assign rx_valid[r][s]  = pending[s][r];
    end

    assign all_taken = (pending[s] != 4'd0) && (pending_next == 4'd0);

    // Source register, held until every lane took it
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        pending[s]   <= 4'd0;
        rx_seq[s]    <= 1'b1;
        tx_credit[s] <= 1'b0;
      end else begin
        tx_credit[s] <= all_taken;
        if (tx_valid[s]) begin
          pending[s] <= 4'hF;
          rx_seq[s]  <= !rx_seq[s];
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

    assign rx_data[64*s +: 64] = source_value[s];
  end

endmodule
