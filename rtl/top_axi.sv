// -----------------------------------------------------------------------------
// top_axi.sv    AXI4-Lite slave and request to the core
// -----------------------------------------------------------------------------

module top_axi (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        early_n,

  input  logic        awvalid,
  output logic        awready,
  input  logic [15:0] awaddr,
  input  logic        wvalid,
  output logic        wready,
  input  logic [31:0] wdata,
  input  logic [3:0]  wstrb,
  output logic        bvalid,
  input  logic        bready,
  output logic [1:0]  bresp,
  input  logic        arvalid,
  output logic        arready,
  input  logic [15:0] araddr,
  output logic        rvalid,
  input  logic        rready,
  output logic [31:0] rdata,
  output logic [1:0]  rresp,

  output logic        req,
  output logic        req_write,
  output logic [15:0] req_address,
  output logic [31:0] req_wdata,
  input  logic        ack,
  input  logic        ack_error,
  input  logic [31:0] ack_rdata,
  input  logic        core_live,

  input  logic        irq_level,
  output logic        irq_repivot
);

  localparam logic [1:0] OKAY   = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  typedef enum logic [1:0] {
    IDLE,
    REQUEST,
    RESPOND
  } state_t;

  state_t      state;
  state_t      state_next;
  logic        aw_held;
  logic        w_held;
  logic        ar_held;
  logic        aw_held_next;
  logic        w_held_next;
  logic        ar_held_next;
  logic [15:0] write_address;
  logic [15:0] read_address;
  logic [31:0] write_data;
  logic [3:0]  write_strobe;
  logic        write_local_error;
  logic        read_local_error;
  logic        response_write;
  logic        finish_write;
  logic        finish_read;
  logic        reset_seen;

  // Unmapped space, pattern reads and partial writes never reach the core
  assign write_local_error = (write_strobe != 4'hF) ||
                             (write_address[15:14] == 2'b11 && write_address[13:0] >= 14'h001C);
  assign read_local_error  = (read_address[15:14] == 2'b10) ||
                             (read_address[15:14] == 2'b11 && read_address[13:0] >= 14'h001C);

  assign finish_write = (state == RESPOND) && response_write && bready;
  assign finish_read  = (state == RESPOND) && !response_write && rready;

  // ---------------------------------------------------------------------------
  // Next state
  // ---------------------------------------------------------------------------

  always_comb begin
    state_next   = state;
    aw_held_next = aw_held || (awvalid && awready);
    w_held_next  = w_held || (wvalid && wready);
    ar_held_next = ar_held || (arvalid && arready);
    case (state)
      IDLE: begin
        // A request waits until the core has dropped the previous ack
        if (aw_held && w_held) begin
          if (write_local_error || reset_seen) begin
            state_next = RESPOND;
          end else if (!ack) begin
            state_next = REQUEST;
          end
        end else if (ar_held && !aw_held && !w_held) begin
          if (read_local_error || reset_seen) begin
            state_next = RESPOND;
          end else if (!ack) begin
            state_next = REQUEST;
          end
        end
      end
      REQUEST: begin
        if (ack || !core_live || reset_seen) begin
          state_next = RESPOND;
        end
      end
      default: begin
        if (finish_write) begin
          state_next   = IDLE;
          aw_held_next = 1'b0;
          w_held_next  = 1'b0;
        end else if (finish_read) begin
          state_next   = IDLE;
          ar_held_next = 1'b0;
        end
      end
    endcase
  end

  // ---------------------------------------------------------------------------
  // Transaction registers
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state          <= IDLE;
      aw_held        <= 1'b0;
      w_held         <= 1'b0;
      ar_held        <= 1'b0;
      req            <= 1'b0;
      response_write <= 1'b0;
      reset_seen     <= 1'b0;
    end else begin
      state   <= state_next;
      aw_held <= aw_held_next;
      w_held  <= w_held_next;
      ar_held <= ar_held_next;
      if (state == IDLE && state_next == REQUEST) begin
        req            <= 1'b1;
        req_write      <= aw_held && w_held;
        req_address    <= (aw_held && w_held) ? write_address : read_address;
        req_wdata      <= write_data;
      end else if (state == REQUEST && state_next == RESPOND) begin
        req <= 1'b0;
      end
      if (state == IDLE && state_next != IDLE) begin
        response_write <= aw_held && w_held;
      end

      // A transaction that overlaps a core reset anywhere from its address
      // handshake on is answered with SLVERR and never reaches the core.
      if (state_next == IDLE && !aw_held_next && !w_held_next && !ar_held_next) begin
        reset_seen <= 1'b0;
      end else if (!core_live) begin
        reset_seen <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (awvalid && awready) begin
      write_address <= awaddr;
    end
    if (wvalid && wready) begin
      write_data   <= wdata;
      write_strobe <= wstrb;
    end
    if (arvalid && arready) begin
      read_address <= araddr;
    end
  end

  // ---------------------------------------------------------------------------
  // Handshake outputs
  // ---------------------------------------------------------------------------

  // A new transaction is taken only in IDLE, one at a time. A write that
  // arrives together with a read is served first.
  always_ff @(posedge clk) begin
    if (!rst_n || !early_n) begin
      awready     <= 1'b0;
      wready      <= 1'b0;
      arready     <= 1'b0;
      bvalid      <= 1'b0;
      rvalid      <= 1'b0;
      irq_repivot <= 1'b0;
    end else begin
      awready     <= (state_next == IDLE) && !aw_held_next && !ar_held_next;
      wready      <= (state_next == IDLE) && !w_held_next && !ar_held_next;
      arready     <= (state_next == IDLE) && !ar_held_next && !aw_held_next && !w_held_next;
      irq_repivot <= irq_level;
      if (state != RESPOND && state_next == RESPOND) begin
        if (state == IDLE ? (aw_held && w_held) : req_write) begin
          bvalid <= 1'b1;
        end else begin
          rvalid <= 1'b1;
        end
      end else begin
        if (bready) begin
          bvalid <= 1'b0;
        end
        if (rready) begin
          rvalid <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !early_n) begin
      bresp <= OKAY;
      rresp <= OKAY;
      rdata <= 32'd0;
    end else if (state != RESPOND && state_next == RESPOND) begin
      if (state == IDLE) begin
        bresp <= SLVERR;
        rresp <= SLVERR;
        rdata <= 32'd0;
      end else if (ack) begin
        bresp <= ack_error ? SLVERR : OKAY;
        rresp <= ack_error ? SLVERR : OKAY;
        rdata <= ack_error ? 32'd0 : ack_rdata;
      end else begin
        bresp <= SLVERR;
        rresp <= SLVERR;
        rdata <= 32'd0;
      end
    end
  end

endmodule
