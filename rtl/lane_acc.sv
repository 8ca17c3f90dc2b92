// -----------------------------------------------------------------------------
// lane_acc.sv    Ping-pong accumulator bank ownership
// -----------------------------------------------------------------------------
module lane_acc (
  input  logic       clk,
  input  logic       reset,
  input  logic       gather_start,
  input  logic       gather_bank,
  input  logic       drain_done,
  input  logic       drain_bank,
  input  logic       program_end,
  input  logic [1:0] fwd_bank_valid,
  output logic [1:0] bank_busy
);

  // A drained bank stays busy until none of its results is left in the
  // forwarding buffer, so a late write of the old column never lands on the
  // next gather. The end operation releases a bank that a halted program
  // gathered but never drained.
  logic [1:0] releasing;

  always_ff @(posedge clk) begin
    if (reset) begin
      bank_busy <= 2'b00;
      releasing <= 2'b00;
    end else begin
      for (int b = 0; b < 2; b++) begin
        if (releasing[b] && !fwd_bank_valid[b]) begin
          bank_busy[b] <= 1'b0;
          releasing[b] <= 1'b0;
        end
        if (drain_done && (drain_bank == b[0]))
          releasing[b] <= 1'b1;
        if (program_end && bank_busy[b])
          releasing[b] <= 1'b1;
        if (gather_start && (gather_bank == b[0]))
          bank_busy[b] <= 1'b1;
      end
    end
  end

endmodule
