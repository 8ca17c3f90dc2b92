// -----------------------------------------------------------------------------
// top_sequencer.sv    Operation fetch, check and broadcast
// -----------------------------------------------------------------------------

module top_sequencer (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             start,
  input  logic             finish,

  output logic             fetch_enable,
  output logic [9:0]       fetch_word,
  output logic [1:0]       fetch_macro,
  input  logic [255:0]     fetch_data,

  output logic             op_valid,
  output logic [29:0]      op_data,
  input  logic [3:0]       op_credit,

  output logic             order_push,
  output logic [1:0]       order_lane,
  output logic [8:0]       order_column,
  input  logic             order_full,

  output logic             running,
  output logic             parity_error,
  output logic             program_error,
  output logic [12:0]      error_address
);

  localparam logic [2:0] OP_END   = 3'd0;
  localparam logic [2:0] OP_PIVOT = 3'd3;
  localparam logic [2:0] OP_SCALE = 3'd5;

  typedef enum logic [1:0] {
    IDLE,
    FETCH,
    CLOSE,
    WAIT
  } state_t;

  state_t      state;

  // ---------------------------------------------------------------------------
  // Word fetch
  // ---------------------------------------------------------------------------

  // Consecutive words sit in consecutive macros, so the next word is read into
  // its own macro while the current one still holds its output.
  logic [13:0] pc;
  logic [10:0] next_word;
  logic        current_ready;
  logic        next_ready;
  logic        current_pending;
  logic        next_pending;
  logic        take_op;
  logic        last_in_word;
  logic [255:0] current_data;
  logic [31:0] fetched_op;

  assign last_in_word = (pc[2:0] == 3'd7);
  assign next_word    = {1'b0, pc[12:3]} + 11'd1;
  assign fetch_macro  = pc[4:3];
  assign current_data = fetch_data;
  assign fetched_op   = current_data[32*pc[2:0] +: 32];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_enable    <= 1'b0;
      fetch_word      <= 10'd0;
      current_ready   <= 1'b0;
      next_ready      <= 1'b0;
      current_pending <= 1'b0;
      next_pending    <= 1'b0;
    end else if (state == IDLE) begin
      fetch_enable    <= start;
      fetch_word      <= 10'd0;
      current_ready   <= 1'b0;
      next_ready      <= 1'b0;
      current_pending <= start;
      next_pending    <= 1'b0;
    end else begin
      fetch_enable <= 1'b0;
      if (current_pending) begin
        current_pending <= 1'b0;
        current_ready   <= 1'b1;
      end
      if (next_pending) begin
        next_pending <= 1'b0;
        next_ready   <= 1'b1;
      end

      // Prefetch the next word once the current one has arrived
      if (current_ready && !next_ready && !next_pending && !next_word[10] &&
          !(take_op && last_in_word)) begin
        fetch_enable <= 1'b1;
        fetch_word   <= next_word[9:0];
        next_pending <= 1'b1;
      end

      if (take_op && last_in_word) begin
        current_ready   <= next_ready;
        current_pending <= next_pending;
        next_ready      <= 1'b0;
        next_pending    <= 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Operation register
  // ---------------------------------------------------------------------------

  logic        held_valid;
  logic [31:0] held_op;
  logic [12:0] held_address;
  logic        issue;
  logic        stop;

  assign take_op = (state == FETCH) && current_ready && !stop &&
                   (!held_valid || issue);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pc         <= 14'd0;
      held_valid <= 1'b0;
    end else if (state == IDLE) begin
      pc         <= 14'd0;
      held_valid <= 1'b0;
    end else if (take_op) begin
      pc         <= pc + 14'd1;
      held_valid <= 1'b1;
    end else if (issue || stop) begin
      held_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (take_op) begin
      held_op      <= fetched_op;
      held_address <= pc[12:0];
    end
  end

  // ---------------------------------------------------------------------------
  // Checks and issue
  // ---------------------------------------------------------------------------

  logic [2:0]  opcode;
  logic        address_parity;
  logic        parity_ok;
  logic        reserved;
  logic        pivot_blocked;
  logic        over_limit;
  logic        credits_ok;
  logic [2:0]  pivots_open;
  logic [3:0][3:0] credits;
  logic [3:0]  spent;
  logic        fault;
  logic        send;

  assign opcode         = held_op[29:27];
  assign address_parity = ^held_address;
  assign parity_ok      = (held_op[30] == (^(held_op[28:0] & 29'h1555_5555) ^ address_parity)) &&
                          (held_op[31] == (^(held_op[29:0] & 30'h2AAA_AAAA) ^ address_parity));
  assign reserved       = (opcode == 3'd6) || (opcode == 3'd7);
  assign over_limit     = (opcode == OP_PIVOT) && (pivots_open == 3'd4);
  assign pivot_blocked  = (opcode == OP_PIVOT) && order_full;
  assign fault          = !parity_ok || reserved || over_limit;
  assign credits_ok     = (credits[0] != 4'd0) && (credits[1] != 4'd0) &&
                          (credits[2] != 4'd0) && (credits[3] != 4'd0);

  // A faulty operation is dropped and the end operation goes out in its place
  assign stop  = (state == FETCH) && held_valid && fault;
  assign issue = (state == FETCH) && held_valid && !fault && credits_ok && !pivot_blocked;

  for (genvar l = 0; l < 4; l++) begin : g_credit
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        credits[l] <= 4'd8;
      end else begin
        credits[l] <= credits[l] + {3'd0, op_credit[l]} - {3'd0, spent[l]};
      end
    end
  end

  assign send  = issue || (state == CLOSE && credits_ok);
  assign spent = send ? 4'hF : 4'h0;

  // Broadcast register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state         <= IDLE;
      op_valid      <= 1'b0;
      op_data       <= 30'd0;
      order_push    <= 1'b0;
      pivots_open   <= 3'd0;
      parity_error  <= 1'b0;
      program_error <= 1'b0;
      error_address <= 13'd0;
    end else begin
      op_valid      <= 1'b0;
      order_push    <= 1'b0;
      parity_error  <= 1'b0;
      program_error <= 1'b0;
      case (state)
        IDLE: begin
          pivots_open <= 3'd0;
          if (start) begin
            state <= FETCH;
          end
        end
        FETCH: begin
          if (stop) begin
            state         <= CLOSE;
            parity_error  <= !parity_ok;
            program_error <= parity_ok;
            error_address <= held_address;
          end else if (issue) begin
            op_valid <= 1'b1;
            op_data  <= held_op[29:0];
            if (opcode == OP_PIVOT) begin
              order_push  <= 1'b1;
              pivots_open <= pivots_open + 3'd1;
            end else if (opcode == OP_SCALE && pivots_open != 3'd0) begin
              pivots_open <= pivots_open - 3'd1;
            end
            if (opcode == OP_END) begin
              state <= WAIT;
            end else if (held_address == 13'h1FFF) begin
              state <= CLOSE;
            end
          end
        end
        CLOSE: begin
          if (credits_ok) begin
            op_valid <= 1'b1;
            op_data  <= 30'd0;
            state    <= WAIT;
          end
        end
        default: begin
          if (finish) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  assign order_lane   = op_data[16:15];
  assign order_column = op_data[25:17];
  assign running      = (state != IDLE);

endmodule
