// -----------------------------------------------------------------------------
// lane_wbuf.sv    Value write buffer and value SRAM pins
// -----------------------------------------------------------------------------
module lane_wbuf #(
  parameter int DEPTH = 8
) (
  input  logic         clk,
  input  logic         reset,

  // load port
  input  logic         load_valid,
  input  logic [1:0]   load_kind,
  input  logic [10:0]  load_addr,
  input  logic [63:0]  load_data,

  // reads
  input  logic         read_next_valid,
  input  logic [10:0]  read_next_addr,
  input  logic [7:0]   avoid_banks,
  input  logic         ag_read_valid,
  input  logic [10:0]  ag_addr,
  output logic         rv_hit,
  output logic [63:0]  rv_data,

  // drain and scale results
  input  logic         reserve,
  output logic         space,
  input  logic         insert_valid,
  input  logic [10:0]  insert_addr,
  input  logic [63:0]  insert_data,

  // value SRAM pins
  output logic [7:0]   val_ce,
  output logic [7:0]   val_we,
  output logic [63:0]  val_addr,
  output logic [63:0]  val_wdata,

  output logic         empty
);

  localparam int IW = $clog2(DEPTH);

  logic        valid [DEPTH];
  logic [10:0] addr  [DEPTH];
  logic [63:0] data  [DEPTH];
  logic [IW:0] used;
  logic [IW:0] reserved;

  // ---------------------------------------------------------------------------
  // Insert: merge onto a queued write of the same entry, else a free slot
  // ---------------------------------------------------------------------------
  logic          merge;
  logic [IW-1:0] merge_index;
  logic [IW-1:0] free_index;
  logic [IW-1:0] insert_index;

  always_comb begin
    merge       = 1'b0;
    merge_index = '0;
    free_index  = '0;
    for (int i = DEPTH - 1; i >= 0; i--) begin
      if (valid[i] && (addr[i] == insert_addr)) begin
        merge       = 1'b1;
        merge_index = IW'(i);
      end
      if (!valid[i])
        free_index = IW'(i);
    end
  end

  assign insert_index = merge ? merge_index : free_index;

  // ---------------------------------------------------------------------------
  // Retire one write a cycle to a bank no read wants
  // ---------------------------------------------------------------------------
  logic          retire;
  logic [IW-1:0] retire_index;

  always_comb begin
    retire       = 1'b0;
    retire_index = '0;
    for (int i = DEPTH - 1; i >= 0; i--) begin
      if (valid[i] && !avoid_banks[addr[i][2:0]]) begin
        retire       = 1'b1;
        retire_index = IW'(i);
      end
    end
  end

  logic load_value;
  logic revived;

  assign load_value = load_valid && (load_kind == 2'd0);
  assign revived    = retire && !load_value && (merge_index == retire_index);

  always_ff @(posedge clk) begin
    if (reset) begin
      for (int i = 0; i < DEPTH; i++)
        valid[i] <= 1'b0;
      used     <= '0;
      reserved <= '0;
    end else begin
      if (retire && !load_value)
        valid[retire_index] <= 1'b0;
      if (insert_valid)
        valid[insert_index] <= 1'b1;
      used     <= used + (IW+1)'(insert_valid && (!merge || revived)) - (IW+1)'(retire && !load_value);
      reserved <= reserved + (IW+1)'(reserve) - (IW+1)'(insert_valid);
    end
  end

  always_ff @(posedge clk) begin
    if (insert_valid) begin
      addr[insert_index] <= insert_addr;
      data[insert_index] <= insert_data;
    end
  end

  assign space = ((used + reserved) < (IW+1)'(DEPTH));
  assign empty = (used == '0) && (reserved == '0) && ((val_ce & val_we) == 8'd0);

  // ---------------------------------------------------------------------------
  // Pins, registered
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (reset) begin
      val_ce <= 8'd0;
      val_we <= 8'd0;
    end else begin
      for (int b = 0; b < 8; b++) begin
        if (load_value && (load_addr[2:0] == 3'(b))) begin
          val_ce[b] <= 1'b1;
          val_we[b] <= 1'b1;
        end else if (read_next_valid && (read_next_addr[2:0] == 3'(b))) begin
          val_ce[b] <= 1'b1;
          val_we[b] <= 1'b0;
        end else if (retire && !load_value && (addr[retire_index][2:0] == 3'(b))) begin
          val_ce[b] <= 1'b1;
          val_we[b] <= 1'b1;
        end else begin
          val_ce[b] <= 1'b0;
          val_we[b] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 8; b++) begin
      if (load_value && (load_addr[2:0] == 3'(b)))
        val_addr[8*b +: 8] <= load_addr[10:3];
      else if (read_next_valid && (read_next_addr[2:0] == 3'(b)))
        val_addr[8*b +: 8] <= read_next_addr[10:3];
      else
        val_addr[8*b +: 8] <= addr[retire_index][10:3];
    end
    val_wdata <= load_value ? load_data : data[retire_index];
  end

  // ---------------------------------------------------------------------------
  // Forward to the read in AG
  // ---------------------------------------------------------------------------
  logic        hit;
  logic [63:0] hit_data;

  always_comb begin
    hit      = 1'b0;
    hit_data = 64'd0;
    for (int i = 0; i < DEPTH; i++) begin
      if (valid[i] && (addr[i] == ag_addr)) begin
        hit      = 1'b1;
        hit_data = data[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    rv_hit  <= ag_read_valid && hit;
    rv_data <= hit_data;
  end

endmodule
