// -----------------------------------------------------------------------------
// fakeram_256x64.v    Simulation model of the 256x64 SRAM macro
// -----------------------------------------------------------------------------
// A write cycle stores wd_in and leaves rd_out unchanged. A read cycle updates
// rd_out at the clock edge. While ce_in is low rd_out holds its last value.
module fakeram_256x64 (
  input  wire        clk,
  input  wire        ce_in,
  input  wire        we_in,
  input  wire [7:0]  addr_in,
  input  wire [63:0] wd_in,
  output reg  [63:0] rd_out
);

  reg [63:0] mem [0:255];

  always @(posedge clk) begin
    if (ce_in && we_in)
      mem[addr_in] <= wd_in;
    if (ce_in && !we_in)
      rd_out <= mem[addr_in];
  end

endmodule
