// -----------------------------------------------------------------------------
// lane_opq.sv    Operation queue with credit return
// -----------------------------------------------------------------------------
module lane_opq #(
  parameter int DEPTH = 8
) (
  input  logic        clk,
  input  logic        reset,
  input  logic        push,
  input  logic [29:0] push_op,
  input  logic        pop,
  output logic        head_valid,
  output logic [29:0] head_op,
  output logic        empty,
  output logic        op_credit
);

  localparam int AW = $clog2(DEPTH);

  logic [29:0] store [DEPTH];
  logic [AW:0] count;
  logic [AW-1:0] read_ptr, write_ptr;

  assign head_valid = (count != '0);
  assign head_op    = store[read_ptr];
  assign empty      = (count == '0);

  always_ff @(posedge clk) begin
    if (push)
      store[write_ptr] <= push_op;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      count     <= '0;
      read_ptr  <= '0;
      write_ptr <= '0;
      op_credit <= 1'b0;
    end else begin
      if (push)
        write_ptr <= write_ptr + 1'b1;
      if (pop)
        read_ptr <= read_ptr + 1'b1;
      count     <= count + {{AW{1'b0}}, push} - {{AW{1'b0}}, pop};
      op_credit <= pop;
    end
  end

endmodule
