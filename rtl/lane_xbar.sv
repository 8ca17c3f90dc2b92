// -----------------------------------------------------------------------------
// lane_xbar.sv    Crossbar, pivot and reciprocal handshakes
// -----------------------------------------------------------------------------
module lane_xbar (
  input  logic         clk,
  input  logic         reset,

  // multiplier send
  input  logic         xb_reserve,
  output logic         xb_avail,
  input  logic         xb_tx_credit,

  // multiplier receive
  input  logic [3:0]   rx_valid,
  input  logic [3:0]   rx_seq,
  output logic [3:0]   rx_avail,
  input  logic         take_mult,
  input  logic [1:0]   take_source,
  output logic [3:0]   xb_rx_take,

  // pivot send
  input  logic         pivot_reserve,
  output logic         pivot_avail,
  input  logic         pv_tx_credit,

  // reciprocal receive
  input  logic         recip_valid,
  input  logic         recip_seq,
  output logic         recip_avail,
  input  logic         take_recip,
  output logic         pv_rx_take
);

  // ---------------------------------------------------------------------------
  // Send credits
  // ---------------------------------------------------------------------------
  logic       xb_credits;
  logic [1:0] pivot_credits;

  assign xb_avail    = xb_credits;
  assign pivot_avail = (pivot_credits != 2'd0);

  always_ff @(posedge clk) begin
    if (reset) begin
      xb_credits    <= 1'b1;
      pivot_credits <= 2'd2;
    end else begin
      xb_credits    <= (xb_credits & ~xb_reserve) | xb_tx_credit;
      pivot_credits <= pivot_credits - 2'(pivot_reserve) + 2'(pv_tx_credit);
    end
  end

  // ---------------------------------------------------------------------------
  // Receive: a value is new while its sequence bit equals the expected one
  // ---------------------------------------------------------------------------
  logic [3:0] expect_seq;
  logic       expect_recip;

  assign rx_avail    = rx_valid & ~(rx_seq ^ expect_seq);
  assign recip_avail = recip_valid && (recip_seq == expect_recip);

  always_ff @(posedge clk) begin
    if (reset) begin
      expect_seq   <= 4'd0;
      expect_recip <= 1'b0;
      xb_rx_take   <= 4'd0;
      pv_rx_take   <= 1'b0;
    end else begin
      for (int s = 0; s < 4; s++) begin
        xb_rx_take[s] <= take_mult && (take_source == 2'(s));
        if (take_mult && (take_source == 2'(s)))
          expect_seq[s] <= ~expect_seq[s];
      end
      pv_rx_take <= take_recip;
      if (take_recip)
        expect_recip <= ~expect_recip;
    end
  end

endmodule
