// -----------------------------------------------------------------------------
// top_fifo.sv    Small register FIFO
// -----------------------------------------------------------------------------

module top_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic [WIDTH-1:0] head,
  output logic             empty,
  output logic             full,
  output logic [$clog2(DEPTH):0] count
);

  localparam int PW = $clog2(DEPTH);

  logic [WIDTH-1:0] store [DEPTH];
  logic [PW-1:0]    write_ptr;
  logic [PW-1:0]    read_ptr;
  logic             do_push;
  logic             do_pop;

  assign empty   = (count == '0);
  assign full    = (count == (PW + 1)'(DEPTH));
  assign do_pop  = pop && !empty;
  // Every user bounds its pushes by credits or a registered ready, so a
  // push never meets a full FIFO and the pop stays off the write path.
  assign do_push = push && !full;
  assign head    = store[read_ptr];

  // Pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr  <= '0;
      count     <= '0;
    end else begin
      if (do_push) begin
        write_ptr <= write_ptr + 1'b1;
      end
      if (do_pop) begin
        read_ptr <= read_ptr + 1'b1;
      end
      count <= count + (PW + 1)'(do_push) - (PW + 1)'(do_pop);
    end
  end

  // Storage
  always_ff @(posedge clk) begin
    if (do_push) begin
      store[write_ptr] <= push_data;
    end
  end

endmodule
