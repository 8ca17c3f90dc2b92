// -----------------------------------------------------------------------------
// top_pivot.sv    Pivot reciprocal queues and growth monitor
// -----------------------------------------------------------------------------

module top_pivot (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             flush,
  output logic             empty,

  input  logic             order_push,
  input  logic [1:0]       order_lane,
  input  logic [8:0]       order_column,
  output logic             order_full,

  input  logic [3:0]       tx_valid,
  input  logic [3:0][63:0] tx_data,
  output logic [3:0]       tx_credit,

  input  logic [3:0]       max_valid,
  input  logic [3:0][62:0] max_data,
  output logic [3:0]       max_credit,

  output logic [3:0]       rx_valid,
  output logic             rx_seq,
  output logic [63:0]      rx_data,
  input  logic [3:0]       rx_take,

  input  logic [5:0]       growth_shift,
  output logic             repivot_request,
  output logic [8:0]       repivot_column
);

  // ---------------------------------------------------------------------------
  // Pivot order and input queues
  // ---------------------------------------------------------------------------

  logic [10:0]      order_head;
  logic             order_empty;
  logic [1:0]       head_lane;
  logic [8:0]       head_column;
  logic [3:0]       input_empty;
  logic [3:0][63:0] input_head;
  logic [3:0]       input_pop;
  logic [63:0]      pivot_value;
  logic             start;
  logic             recip_busy;
  logic             recip_ready;
  logic             recip_finishing;
  logic             recip_done;
  logic [63:0]      recip_result;
  logic [2:0]       output_count;
  logic             output_room;
  logic             magnitude_full;

  top_fifo #(.WIDTH(11), .DEPTH(8)) u_order (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (order_push),
    .push_data ({order_lane, order_column}),
    .pop       (start),
    .head      (order_head),
    .empty     (order_empty),
    .full      (order_full),
    .count     ()
  );

  assign head_lane   = order_head[10:9];
  assign head_column = order_head[8:0];

  for (genvar l = 0; l < 4; l++) begin : g_input
    top_fifo #(.WIDTH(64), .DEPTH(2)) u_queue (
      .clk       (clk),
      .rst_n     (rst_n),
      .push      (tx_valid[l]),
      .push_data (tx_data[l]),
      .pop       (input_pop[l]),
      .head      (input_head[l]),
      .empty     (input_empty[l]),
      .full      (),
      .count     ()
    );

    assign input_pop[l] = start && (head_lane == l);
  end

  assign pivot_value = input_head[head_lane];

  // Never more results than the queue can hold, counting the one that the
  // reciprocal unit finishes in the cycle of a start
  assign output_room = ({1'b0, output_count} + {3'd0, recip_done} + {3'd0, recip_finishing}) < 4'd4;
  assign start       = !order_empty && !input_empty[head_lane] && recip_ready &&
                       output_room && !magnitude_full;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tx_credit <= 4'd0;
    end else begin
      tx_credit <= input_pop;
    end
  end

  top_recip u_recip (
    .clk       (clk),
    .rst_n     (rst_n),
    .start     (start),
    .divisor   (pivot_value),
    .busy      (recip_busy),
    .ready     (recip_ready),
    .finishing (recip_finishing),
    .done      (recip_done),
    .result    (recip_result)
  );

  // ---------------------------------------------------------------------------
  // Reciprocal queue, head offered to every lane
  // ---------------------------------------------------------------------------

  logic        output_empty;
  logic        output_pop;
  logic        all_taken;
  logic [2:0]  output_after;

  top_fifo #(.WIDTH(64), .DEPTH(4)) u_output (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (recip_done),
    .push_data (recip_result),
    .pop       (output_pop),
    .head      (rx_data),
    .empty     (output_empty),
    .full      (),
    .count     (output_count)
  );

  // A flush drops reciprocals that no lane took without toggling the sequence
  // bit, because the lanes still expect that bit on the next head.
  assign all_taken    = (rx_valid & ~rx_take) == 4'd0;
  assign output_pop   = !output_empty && (all_taken || flush);
  assign output_after = output_count + {2'd0, recip_done} - {2'd0, output_pop};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rx_valid <= 4'd0;
      rx_seq   <= 1'b0;
    end else begin
      if (output_pop) begin
        rx_valid <= (output_after != 3'd0) ? 4'hF : 4'h0;
        if (all_taken) begin
          rx_seq <= !rx_seq;
        end
      end else if (output_empty && recip_done) begin
        rx_valid <= 4'hF;
      end else begin
        rx_valid <= rx_valid & ~rx_take;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Growth monitor
  // ---------------------------------------------------------------------------

  logic [72:0]      magnitude_head;
  logic             magnitude_empty;
  logic             pivot_bad;
  logic [3:0]       max_empty;
  logic [3:0][62:0] max_head;
  logic [3:0]       max_pop;
  logic             compare;

  assign pivot_bad = (pivot_value[62:52] == 11'd0) ||
                     (pivot_value[62:52] == 11'h7FF && pivot_value[51:0] != 52'd0);

  top_fifo #(.WIDTH(73), .DEPTH(4)) u_magnitude (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (start),
    .push_data ({pivot_bad, head_column, pivot_value[62:0]}),
    .pop       (compare || flush),
    .head      (magnitude_head),
    .empty     (magnitude_empty),
    .full      (magnitude_full),
    .count     ()
  );

  for (genvar l = 0; l < 4; l++) begin : g_max
    top_fifo #(.WIDTH(63), .DEPTH(4)) u_queue (
      .clk       (clk),
      .rst_n     (rst_n),
      .push      (max_valid[l]),
      .push_data (max_data[l]),
      .pop       (max_pop[l]),
      .head      (max_head[l]),
      .empty     (max_empty[l]),
      .full      (),
      .count     ()
    );

    assign max_pop[l] = compare || (flush && !max_empty[l]);
  end

  assign compare = !flush && !magnitude_empty && (max_empty == 4'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      max_credit <= 4'd0;
    end else begin
      max_credit <= max_pop;
    end
  end

  // Compare in three stages: pair maxima and scaled pivot, column maximum, test
  logic        pair_valid;
  logic        pair_bad;
  logic [8:0]  pair_column;
  logic [63:0] pair_scaled;
  logic [62:0] pair_max_low;
  logic [62:0] pair_max_high;
  logic        column_valid;
  logic        column_bad;
  logic [8:0]  column_index;
  logic [63:0] column_scaled;
  logic [62:0] column_max;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pair_valid      <= 1'b0;
      column_valid    <= 1'b0;
      repivot_request <= 1'b0;
    end else begin
      pair_valid      <= compare;
      column_valid    <= pair_valid;
      repivot_request <= column_valid &&
                         (column_bad || (!column_scaled[63] && column_scaled[62:0] < column_max));
    end
  end

  always_ff @(posedge clk) begin
    pair_bad      <= magnitude_head[72];
    pair_column   <= magnitude_head[71:63];
    pair_scaled   <= {1'b0, magnitude_head[62:0]} + {6'd0, growth_shift, 52'd0};
    pair_max_low  <= (max_head[0] > max_head[1]) ? max_head[0] : max_head[1];
    pair_max_high <= (max_head[2] > max_head[3]) ? max_head[2] : max_head[3];
    column_bad    <= pair_bad;
    column_index  <= pair_column;
    column_scaled <= pair_scaled;
    column_max    <= (pair_max_low > pair_max_high) ? pair_max_low : pair_max_high;
    repivot_column <= column_index;
  end

  assign empty = order_empty && (input_empty == 4'hF) && !recip_busy && !recip_done &&
                 output_empty && magnitude_empty && (max_empty == 4'hF) &&
                 !pair_valid && !column_valid;

endmodule
