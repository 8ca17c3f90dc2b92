// -----------------------------------------------------------------------------
// top_control.sv    Factorization start, busy and cycle count
// -----------------------------------------------------------------------------

module top_control (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        start_write,
  input  logic        last_accepted,
  input  logic        values_empty,
  input  logic        op_access,
  output logic        start,

  input  logic        run_end,
  input  logic        pivot_empty,
  input  logic [3:0]  lanes_idle,
  output logic        finish,
  output logic        flush,

  output logic        busy,
  output logic        done_event,
  output logic [31:0] cycles
);

  typedef enum logic [1:0] {
    IDLE,
    PENDING,
    RUN,
    CLEANUP
  } state_t;

  state_t      state;
  logic [3:0]  idle_seen;
  logic [31:0] count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      idle_seen <= 4'd0;
    end else begin
      idle_seen <= lanes_idle;
    end
  end

  // A start waits until the last buffered value has gone to its lane and no
  // operation SRAM access is in progress.
  assign start  = (state == PENDING) && values_empty && !op_access;
  assign finish = (state == CLEANUP) && pivot_empty && (idle_seen == 4'hF);
  assign flush  = (state == CLEANUP);
  assign busy   = (state != IDLE);

  // The running count reaches CYCLES only when BUSY clears, so a read while
  // BUSY returns the figure of the factorization before.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state      <= IDLE;
      done_event <= 1'b0;
      count      <= 32'd0;
      cycles     <= 32'd0;
    end else begin
      done_event <= 1'b0;
      case (state)
        IDLE: begin
          if (start_write || last_accepted) begin
            state <= PENDING;
          end
        end
        PENDING: begin
          if (start) begin
            state <= RUN;
            count <= 32'd0;
          end
        end
        RUN: begin
          if (run_end) begin
            state      <= CLEANUP;
            done_event <= 1'b1;
          end else begin
            count <= count + 32'd1;
          end
        end
        default: begin
          if (finish) begin
            state  <= IDLE;
            cycles <= count;
          end
        end
      endcase
    end
  end

endmodule
