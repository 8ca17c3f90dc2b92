// -----------------------------------------------------------------------------
// top_values.sv    Values stream ingress and lane load path
// -----------------------------------------------------------------------------

module top_values (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         early_n,

  input  logic         val_valid,
  input  logic         val_last,
  input  logic [127:0] val_data,
  output logic         val_ready,

  input  logic         hold,
  input  logic         enable,
  output logic         last_accepted,
  output logic         empty,

  input  logic         pattern_valid,
  input  logic [1:0]   pattern_lane,
  input  logic [1:0]   pattern_kind,
  input  logic [7:0]   pattern_word,
  input  logic [63:0]  pattern_data,

  output logic [3:0]   ld_valid,
  output logic [1:0]   ld_kind,
  output logic [10:0]  ld_addr,
  output logic [63:0]  ld_data
);

  logic        accept;
  logic        pop;
  logic [76:0] head;
  logic [1:0]  count;
  logic [1:0]  count_next;

  assign accept        = val_valid && val_ready;
  assign last_accepted = accept && val_last && enable;

  // Two-entry buffer, so a registered ready still allows a beat every cycle
  top_fifo #(.WIDTH(77), .DEPTH(2)) u_buffer (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (accept),
    .push_data (val_data[76:0]),
    .pop       (pop),
    .head      (head),
    .empty     (empty),
    .full      (),
    .count     (count)
  );

  // Pattern writes take the load path first
  assign pop        = !empty && !pattern_valid;
  assign count_next = count + {1'b0, accept} - {1'b0, pop};

  always_ff @(posedge clk) begin
    if (!rst_n || !early_n) begin
      val_ready <= 1'b0;
    end else begin
      val_ready <= !hold && !last_accepted && (count_next <= 2'd1);
    end
  end

  // Load register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ld_valid <= 4'd0;
    end else if (pattern_valid) begin
      ld_valid <= 4'd1 << pattern_lane;
    end else if (pop) begin
      ld_valid <= 4'd1 << head[76:75];
    end else begin
      ld_valid <= 4'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (pattern_valid) begin
      ld_kind <= pattern_kind;
      ld_addr <= {3'd0, pattern_word};
      ld_data <= pattern_data;
    end else if (pop) begin
      ld_kind <= 2'd0;
      ld_addr <= head[74:64];
      ld_data <= head[63:0];
    end
  end

endmodule
