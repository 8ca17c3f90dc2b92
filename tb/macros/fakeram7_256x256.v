// -----------------------------------------------------------------------------
// fakeram7_256x256.v    Behavioural model of the 256x256 SRAM
// -----------------------------------------------------------------------------

module fakeram7_256x256 (
  input              clk,
  input              ce_in,
  input              we_in,
  input      [7:0]   addr_in,
  input      [255:0] wd_in,
  output reg [255:0] rd_out
);

  reg [255:0] mem [0:255];

  // Write stores the word, read registers it, and rd_out holds while ce_in is low
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in)
        mem[addr_in] <= wd_in;
      else
        rd_out <= mem[addr_in];
    end
  end

endmodule
