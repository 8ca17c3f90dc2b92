// -----------------------------------------------------------------------------
// top_regs.sv    Core registers, operation SRAM and pattern access
// -----------------------------------------------------------------------------

module top_regs (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              live,

  input  logic              req,
  input  logic              req_write,
  input  logic [15:0]       req_address,
  input  logic [31:0]       req_wdata,
  output logic              ack,
  output logic              ack_error,
  output logic [31:0]       ack_rdata,

  input  logic              busy,
  input  logic              done_event,
  input  logic              parity_error,
  input  logic              program_error,
  input  logic [12:0]       error_address,
  input  logic              repivot_request,
  input  logic [8:0]        repivot_column,
  input  logic [31:0]       cycles,

  output logic              enable,
  output logic              irq_level,
  output logic [5:0]        growth_shift,
  output logic              start_write,
  output logic              op_access,

  input  logic              fetch_select,
  input  logic              fetch_enable,
  input  logic [9:0]        fetch_word,
  input  logic [1:0]        fetch_macro,
  output logic [255:0]      read_word,
  output logic [3:0]        mem_enable,
  output logic              mem_write,
  output logic [7:0]        mem_address,
  output logic [255:0]      mem_wdata,
  input  logic [3:0][255:0] mem_rdata,

  output logic              pattern_valid,
  output logic [1:0]        pattern_lane,
  output logic [1:0]        pattern_kind,
  output logic [7:0]        pattern_word,
  output logic [63:0]       pattern_data
);

  localparam logic [31:0] ID_VALUE = 32'h54A0_0001;

  typedef enum logic [2:0] {
    IDLE,
    READ_ISSUE,
    READ_DATA,
    WRITE_ISSUE,
    WRITE_DATA,
    COMMIT,
    RESPOND
  } state_t;

  state_t      state;
  logic [15:0] address;
  logic [31:0] wdata;
  logic        writing;

  // ---------------------------------------------------------------------------
  // Registers
  // ---------------------------------------------------------------------------

  logic        irq_enable;
  logic        parity_bypass;
  logic        status_done;
  logic        status_parity;
  logic        status_repivot;
  logic        status_program;
  logic [12:0] error_latch;
  logic [8:0]  repivot_latch;
  logic [31:0] staging;
  logic [31:0] register_value;

  always_comb begin
    case (address[4:2])
      3'd0:    register_value = {28'd0, parity_bypass, irq_enable, 1'b0, enable};
      3'd1:    register_value = {27'd0, status_program, status_repivot, status_parity,
                                 status_done, busy};
      3'd2:    register_value = {19'd0, error_latch};
      3'd3:    register_value = {23'd0, repivot_latch};
      3'd4:    register_value = {26'd0, growth_shift};
      3'd5:    register_value = cycles;
      3'd6:    register_value = ID_VALUE;
      default: register_value = 32'd0;
    endcase
  end

  // ---------------------------------------------------------------------------
  // Address decode
  // ---------------------------------------------------------------------------

  logic [12:0] op_index;
  logic        repivot_clear;
  logic        is_pattern;
  logic        is_register;
  logic        op_parity_ok;
  logic        address_parity;
  logic [31:0] merged_op;

  assign op_index       = address[14:2];
  assign is_pattern     = address[15:14] == 2'b10;
  assign is_register    = address[15:14] == 2'b11 && address[13:5] == 9'd0 && address[4:2] != 3'd7;
  assign address_parity = ^op_index;
  assign op_parity_ok   = (wdata[30] == (^(wdata[28:0] & 29'h1555_5555) ^ address_parity)) &&
                          (wdata[31] == (^(wdata[29:0] & 30'h2AAA_AAAA) ^ address_parity));
  assign read_word      = mem_rdata[fetch_select ? fetch_macro : op_index[4:3]];

  // Merge the new operation into the held read word for the write-back.
  // Each slot is selected with a constant part-select, because Yosys drops
  // a variable part-select that overwrites part of a combinational word.
  for (genvar slot = 0; slot < 8; slot++) begin : g_merge
    assign mem_wdata[32*slot +: 32] = (op_index[2:0] == 3'(slot)) ? wdata : read_word[32*slot +: 32];
  end

  assign merged_op = read_word[32*op_index[2:0] +: 32];

  // ---------------------------------------------------------------------------
  // Access sequence
  // ---------------------------------------------------------------------------

  // Every effect of an access is committed at the edge that raises ack, and
  // only while the core reset is not pending, so an access that the reset
  // cuts short has no effect and is answered with SLVERR.
  logic       reg_enable;
  logic       reg_write;
  logic [1:0] reg_macro;
  logic [7:0] reg_address;

  assign op_access     = (state != IDLE) && (state != RESPOND);
  assign repivot_clear = (state == COMMIT) && live && is_register && writing &&
                         address[4:2] == 3'd1 && wdata[3];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state          <= IDLE;
      ack            <= 1'b0;
      ack_error      <= 1'b0;
      reg_enable     <= 1'b0;
      reg_write      <= 1'b0;
      pattern_valid  <= 1'b0;
      start_write    <= 1'b0;
      enable         <= 1'b0;
      irq_enable     <= 1'b0;
      parity_bypass  <= 1'b0;
      growth_shift   <= 6'd4;
      status_done    <= 1'b0;
      status_parity  <= 1'b0;
      status_repivot <= 1'b0;
      status_program <= 1'b0;
      error_latch    <= 13'd0;
      repivot_latch  <= 9'd0;
      staging        <= 32'd0;
      irq_level      <= 1'b0;
    end else begin
      reg_enable    <= 1'b0;
      reg_write     <= 1'b0;
      pattern_valid <= 1'b0;
      start_write   <= 1'b0;

      // Status events
      if (done_event) begin
        status_done <= 1'b1;
      end
      if (parity_error) begin
        status_parity <= 1'b1;
        error_latch   <= error_address;
      end
      if (program_error) begin
        status_program <= 1'b1;
        error_latch    <= error_address;
      end
      if (repivot_request) begin
        status_repivot <= 1'b1;
      end
      if (repivot_request && (!status_repivot || repivot_clear)) begin
        repivot_latch <= repivot_column;
      end

      case (state)
        IDLE: begin
          if (req && !ack && live) begin
            address <= req_address;
            wdata   <= req_wdata;
            writing <= req_write;
            if (req_address[15:14] != 2'b11 && busy) begin
              ack       <= 1'b1;
              ack_error <= 1'b1;
              state     <= RESPOND;
            end else if (!req_address[15]) begin
              reg_enable  <= 1'b1;
              reg_macro   <= req_address[6:5];
              reg_address <= req_address[14:7];
              state       <= req_write ? WRITE_ISSUE : READ_ISSUE;
            end else begin
              state <= COMMIT;
            end
          end
        end
        READ_ISSUE: begin
          if (live) begin
            state <= READ_DATA;
          end
        end
        READ_DATA: begin
          if (live) begin
            ack       <= 1'b1;
            ack_error <= 1'b0;
            ack_rdata <= merged_op;
            state     <= RESPOND;
          end
        end
        WRITE_ISSUE: begin
          if (live) begin
            state <= WRITE_DATA;
          end
        end
        WRITE_DATA: begin
          if (live) begin
            ack   <= 1'b1;
            state <= RESPOND;
            if (op_parity_ok || parity_bypass) begin
              ack_error  <= 1'b0;
              reg_enable <= 1'b1;
              reg_write  <= 1'b1;
            end else begin
              ack_error <= 1'b1;
            end
          end
        end
        COMMIT: begin
          if (live) begin
            ack       <= 1'b1;
            ack_error <= 1'b0;
            ack_rdata <= 32'd0;
            state     <= RESPOND;
            if (is_pattern) begin
              if (!writing) begin
                ack_error <= 1'b1;
              end else if (!address[2]) begin
                staging <= wdata;
              end else begin
                pattern_valid <= 1'b1;
              end
            end else if (!is_register) begin
              ack_error <= 1'b1;
            end else if (!writing) begin
              ack_rdata <= register_value;
            end else begin
              case (address[4:2])
                3'd0: begin
                  enable        <= wdata[0];
                  start_write   <= wdata[1] && !busy;
                  irq_enable    <= wdata[2];
                  parity_bypass <= wdata[3];
                end
                3'd1: begin
                  if (wdata[1]) begin
                    status_done <= done_event;
                  end
                  if (wdata[2]) begin
                    status_parity <= parity_error;
                  end
                  if (wdata[3]) begin
                    status_repivot <= repivot_request;
                  end
                  if (wdata[4]) begin
                    status_program <= program_error;
                  end
                end
                3'd4: begin
                  growth_shift <= wdata[5:0];
                end
                default: begin
                end
              endcase
            end
          end
        end
        default: begin
          if (!req) begin
            ack   <= 1'b0;
            state <= IDLE;
          end
        end
      endcase

      irq_level <= status_repivot && irq_enable;
    end
  end

  always_ff @(posedge clk) begin
    if (state == COMMIT) begin
      pattern_lane <= address[13:12];
      pattern_kind <= address[11] ? 2'd2 : 2'd1;
      pattern_word <= address[10:3];
      pattern_data <= {wdata, staging};
    end
  end

  // ---------------------------------------------------------------------------
  // SRAM ports
  // ---------------------------------------------------------------------------

  // The sequencer owns the macros while a factorization runs
  always_comb begin
    if (fetch_select) begin
      mem_enable  = fetch_enable ? (4'd1 << fetch_word[1:0]) : 4'd0;
      mem_write   = 1'b0;
      mem_address = fetch_word[9:2];
    end else begin
      mem_enable  = reg_enable ? (4'd1 << reg_macro) : 4'd0;
      mem_write   = reg_write;
      mem_address = reg_address;
    end
  end

endmodule
