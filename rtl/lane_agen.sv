// -----------------------------------------------------------------------------
// lane_agen.sv    Column lookup, entry dispatch and slot read
// -----------------------------------------------------------------------------
module lane_agen (
  input  logic         clk,
  input  logic         reset,

  // operation queue
  input  logic         queue_valid,
  input  logic [29:0]  queue_op,
  output logic         queue_pop,

  // load port
  input  logic         load_valid,
  input  logic [1:0]   load_kind,
  input  logic [10:0]  load_addr,
  input  logic [63:0]  load_data,

  // pattern SRAM pins
  output logic         slot_ce,
  output logic         slot_we,
  output logic [7:0]   slot_addr,
  output logic [63:0]  slot_wdata,
  input  logic [63:0]  slot_rdata,
  output logic         table_ce,
  output logic         table_we,
  output logic [7:0]   table_addr,
  output logic [63:0]  table_wdata,
  input  logic [63:0]  table_rdata,

  // value read data and write-buffer forward
  input  logic [511:0] value_rdata,
  input  logic         wbuf_hit,
  input  logic [63:0]  wbuf_data,
  output logic         read_next_valid,
  output logic [10:0]  read_next_addr,
  output logic         ag_read_valid,
  output logic [10:0]  ag_addr,
  output logic [7:0]   avoid_banks,

  // resources
  input  logic         stall,
  input  logic         fwd_space,
  input  logic         wbuf_space,
  input  logic         factor_space,
  input  logic         max_avail,
  input  logic         xb_avail,
  input  logic         pivot_avail,
  input  logic [3:0]   rx_avail,
  input  logic [255:0] rx_data,
  input  logic         recip_avail,
  input  logic [63:0]  recip_data,
  input  logic [1:0]   bank_busy,
  input  logic         pipe_hazard,
  output logic [8:0]   hazard_column,
  output logic         fwd_reserve,
  output logic         wbuf_reserve,
  output logic         factor_reserve,
  output logic         max_reserve,
  output logic         xb_reserve,
  output logic         pivot_reserve,
  output logic         take_mult,
  output logic [1:0]   take_source,
  output logic         take_recip,
  output logic         gather_start,
  output logic         gather_bank,

  // towards the accumulator read stage
  output logic         ra_in_valid,
  output logic [7:0]   ra_in_kind,
  output logic         ra_in_first,
  output logic         ra_in_last,
  output logic         ra_in_upper,
  output logic         ra_in_bank,
  output logic [8:0]   ra_in_column,
  output logic [10:0]  ra_in_entry,
  output logic [6:0]   ra_in_slot,
  output logic [63:0]  ra_in_bval,
  output logic [63:0]  ra_in_value,
  output logic [6:0]   acc_raddr,
  output logic [1:0]   acc_ren,

  output logic         front_idle
);

  // token kinds, one-hot
  localparam int K_GATHER = 0;
  localparam int K_UPDATE = 1;
  localparam int K_DRAIN  = 2;
  localparam int K_SCALE  = 3;
  localparam int K_XSEND  = 4;
  localparam int K_PSEND  = 5;
  localparam int K_END    = 6;
  localparam int K_MARK   = 7;

  localparam logic [2:0] OP_END    = 3'd0;
  localparam logic [2:0] OP_GATHER = 3'd1;
  localparam logic [2:0] OP_UPDATE = 3'd2;
  localparam logic [2:0] OP_PIVOT  = 3'd3;
  localparam logic [2:0] OP_DRAIN  = 3'd4;
  localparam logic [2:0] OP_SCALE  = 3'd5;

  localparam int READY_DEPTH = 4;

  // ---------------------------------------------------------------------------
  // Column-table lookup
  // ---------------------------------------------------------------------------
  logic        lookup1_valid, lookup2_valid;
  logic [29:0] lookup1_op, lookup2_op;
  logic [2:0]  ready_count;
  logic [2:0]  occupancy;
  logic        retire;
  logic        load_slot, load_table;

  // The pop does not wait for this cycle's retire, to keep the dispatch decision
  // off the queue pointers. One more ready entry covers the lost cycle.
  assign occupancy  = ready_count + {2'b0, lookup1_valid} + {2'b0, lookup2_valid};
  assign queue_pop  = queue_valid && (occupancy < 3'(READY_DEPTH));
  assign load_slot  = load_valid && (load_kind == 2'd1);
  assign load_table = load_valid && (load_kind == 2'd2);

  always_ff @(posedge clk) begin
    if (reset) begin
      table_ce      <= 1'b0;
      table_we      <= 1'b0;
      lookup1_valid <= 1'b0;
      lookup2_valid <= 1'b0;
    end else begin
      table_ce      <= queue_pop || load_table;
      table_we      <= load_table;
      lookup1_valid <= queue_pop;
      lookup2_valid <= lookup1_valid;
    end
  end

  always_ff @(posedge clk) begin
    table_addr  <= load_table ? load_addr[7:0] : queue_op[25:18];
    table_wdata <= load_data;
    lookup1_op  <= queue_op;
    lookup2_op  <= lookup1_op;
  end

  // table word decode
  logic [31:0] table_half;
  logic [10:0] table_start;
  logic [7:0]  table_upper, table_lower;
  logic [10:0] decoded_first;
  logic [8:0]  decoded_count;

  assign table_half  = lookup2_op[17] ? table_rdata[63:32] : table_rdata[31:0];
  assign table_start = table_half[10:0];
  assign table_upper = table_half[18:11];
  assign table_lower = table_half[26:19];

  always_comb begin
    decoded_first = table_start;
    decoded_count = 9'd0;
    case (lookup2_op[29:27])
      OP_GATHER, OP_DRAIN: begin
        decoded_count = {1'b0, table_upper} + {1'b0, table_lower};
      end
      OP_UPDATE, OP_SCALE: begin
        decoded_first = table_start + {3'd0, table_upper};
        decoded_count = {1'b0, table_lower};
      end
      default: ;
    endcase
  end

  // ---------------------------------------------------------------------------
  // Ready operations
  // ---------------------------------------------------------------------------
  logic [29:0] ready_op    [READY_DEPTH];
  logic [10:0] ready_first [READY_DEPTH];
  logic [8:0]  ready_total [READY_DEPTH];
  logic [7:0]  ready_upper [READY_DEPTH];
  logic [2:0]  write_slot;

  assign write_slot = ready_count - {2'b0, retire};

  always_ff @(posedge clk) begin
    if (retire) begin
      for (int i = 0; i < READY_DEPTH - 1; i++) begin
        ready_op[i]    <= ready_op[i+1];
        ready_first[i] <= ready_first[i+1];
        ready_total[i] <= ready_total[i+1];
        ready_upper[i] <= ready_upper[i+1];
      end
    end
    if (lookup2_valid) begin
      ready_op[write_slot[1:0]]    <= lookup2_op;
      ready_first[write_slot[1:0]] <= decoded_first;
      ready_total[write_slot[1:0]] <= decoded_count;
      ready_upper[write_slot[1:0]] <= table_upper;
    end
  end

  always_ff @(posedge clk) begin
    if (reset)
      ready_count <= 3'd0;
    else
      ready_count <= ready_count - {2'b0, retire} + {2'b0, lookup2_valid};
  end

  // ---------------------------------------------------------------------------
  // Current operation
  // ---------------------------------------------------------------------------
  logic        current_valid;
  logic [29:0] current_op;
  logic [2:0]  opcode;
  logic        op_bank;
  logic [8:0]  op_column;
  logic [1:0]  op_source;
  logic [6:0]  op_slot;
  logic        is_source;
  logic [8:0]  dispatched;
  logic        started, sent, have_operand;
  logic [63:0] held_operand;
  logic        remaining, final_entry;

  assign current_valid = (ready_count != 3'd0);
  assign current_op    = ready_op[0];
  assign opcode        = current_op[29:27];
  assign op_bank       = current_op[26];
  assign op_column     = current_op[25:17];
  assign op_source     = current_op[16:15];
  assign op_slot       = current_op[14:8];
  assign is_source     = (current_op[1:0] == op_source);
  assign remaining     = (dispatched != ready_total[0]);
  assign final_entry   = (dispatched + 9'd1 == ready_total[0]);
  assign hazard_column = op_column;

  // in-flight value writers of this column
  logic hazard;

  // candidate token
  logic        can_dispatch, fire;
  logic [7:0]  token_kind;
  logic        token_upper;
  logic [10:0] token_entry;
  logic [63:0] token_bval;
  logic        token_reads;
  logic        token_reads_value;
  logic        operand_now;
  logic [63:0] operand_value;
  logic        need_send;
  logic        start_now;

  assign token_entry   = ready_first[0] + {2'd0, dispatched};
  assign token_upper   = ({1'b0, dispatched[7:0]} < {1'b0, ready_upper[0]}) && !dispatched[8];
  assign need_send     = is_source && !sent;
  assign take_source   = op_source;
  assign gather_bank   = op_bank;

  always_comb begin
    can_dispatch      = 1'b0;
    retire         = 1'b0;
    token_kind     = '0;
    token_bval     = 64'd0;
    take_mult      = 1'b0;
    take_recip     = 1'b0;
    start_now      = 1'b0;
    operand_now    = have_operand;
    operand_value  = held_operand;
    fwd_reserve    = 1'b0;
    wbuf_reserve   = 1'b0;
    factor_reserve = 1'b0;
    max_reserve    = 1'b0;
    xb_reserve     = 1'b0;
    pivot_reserve  = 1'b0;
    gather_start   = 1'b0;
    fire           = 1'b0;

    if (current_valid) begin
      case (opcode)
        OP_END: begin
          token_kind[K_END] = 1'b1;
          can_dispatch         = factor_space;
          fire              = can_dispatch && !stall;
          factor_reserve    = fire;
          retire            = fire;
        end

        OP_GATHER: begin
          token_kind[K_GATHER] = 1'b1;
          gather_start         = !started && !bank_busy[op_bank];
          start_now            = started || !bank_busy[op_bank];
          can_dispatch            = start_now && remaining && fwd_space;
          fire                 = can_dispatch && !stall;
          fwd_reserve          = fire;
          retire               = start_now && (!remaining || (fire && final_entry));
        end

        OP_UPDATE: begin
          if (need_send) begin
            token_kind[K_XSEND] = 1'b1;
            can_dispatch           = xb_avail;
            fire                = can_dispatch && !stall;
            xb_reserve          = fire;
          end else begin
            token_kind[K_UPDATE] = 1'b1;
            take_mult            = !have_operand && rx_avail[op_source];
            operand_now          = have_operand || rx_avail[op_source];
            operand_value        = have_operand ? held_operand : rx_data[64*op_source +: 64];
            token_bval           = operand_value;
            can_dispatch            = operand_now && remaining && fwd_space && (started || !hazard);
            fire                 = can_dispatch && !stall;
            fwd_reserve          = fire;
            retire               = operand_now && (!remaining || (fire && final_entry));
          end
        end

        OP_PIVOT: begin
          if (is_source) begin
            token_kind[K_PSEND] = 1'b1;
            can_dispatch           = pivot_avail;
            fire                = can_dispatch && !stall;
            pivot_reserve       = fire;
            retire              = fire;
          end else begin
            retire = 1'b1;
          end
        end

        OP_DRAIN: begin
          max_reserve = !started && max_avail;
          start_now   = started || max_avail;
          if (ready_total[0] == 9'd0) begin
            token_kind[K_MARK] = 1'b1;
            can_dispatch          = start_now;
            fire               = can_dispatch && !stall;
            retire             = fire;
          end else begin
            token_kind[K_DRAIN] = 1'b1;
            can_dispatch           = start_now && remaining && wbuf_space && (factor_space || !token_upper);
            fire                = can_dispatch && !stall;
            wbuf_reserve        = fire;
            factor_reserve      = fire && token_upper;
            retire              = fire && final_entry;
          end
        end

        OP_SCALE: begin
          token_kind[K_SCALE] = 1'b1;
          take_recip          = !have_operand && recip_avail;
          operand_now         = have_operand || recip_avail;
          operand_value       = have_operand ? held_operand : recip_data;
          token_bval          = {~operand_value[63], operand_value[62:0]};
          can_dispatch           = operand_now && remaining && wbuf_space && factor_space && (started || !hazard);
          fire                = can_dispatch && !stall;
          wbuf_reserve        = fire;
          factor_reserve      = fire;
          retire              = operand_now && (!remaining || (fire && final_entry));
        end

        default: begin
          retire = 1'b1;
        end
      endcase
    end
  end

  assign token_reads       = token_kind[K_GATHER] | token_kind[K_UPDATE] | token_kind[K_DRAIN] | token_kind[K_SCALE];
  assign token_reads_value = token_kind[K_GATHER] | token_kind[K_UPDATE] | token_kind[K_SCALE];

  always_ff @(posedge clk) begin
    if (reset || retire) begin
      dispatched       <= 9'd0;
      started      <= 1'b0;
      sent         <= 1'b0;
      have_operand <= 1'b0;
    end else begin
      if (fire && (token_kind[K_GATHER] | token_kind[K_UPDATE] | token_kind[K_DRAIN] | token_kind[K_SCALE]))
        dispatched <= dispatched + 9'd1;
      if (gather_start || max_reserve || (fire && (token_kind[K_UPDATE] | token_kind[K_SCALE])))
        started <= 1'b1;
      if (fire && token_kind[K_XSEND])
        sent <= 1'b1;
      if (take_mult || take_recip)
        have_operand <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (take_mult || take_recip)
      held_operand <= operand_value;
  end

  // ---------------------------------------------------------------------------
  // AG: addresses at the SRAM pins
  // ---------------------------------------------------------------------------
  logic        ag_valid;
  logic [7:0]  ag_kind;
  logic        ag_first, ag_last, ag_upper, ag_bank;
  logic [8:0]  ag_column;
  logic [10:0] ag_entry;
  logic [6:0]  ag_slot;
  logic [63:0] ag_bval;
  logic        ag_reads, ag_reads_value;

  // A multiplier or pivot read needs no SRAM, so it goes straight to the
  // accumulator read stage when nothing older is still in front of it.
  logic direct_candidate, direct;
  logic rv_valid, skid_valid;

  assign direct_candidate = current_valid && (token_kind[K_XSEND] | token_kind[K_PSEND])
                         && !ag_valid && !rv_valid && !skid_valid;
  assign direct           = fire && direct_candidate;

  always_ff @(posedge clk) begin
    if (reset)
      ag_valid <= 1'b0;
    else if (!stall)
      ag_valid <= fire && !direct;
  end

  always_ff @(posedge clk) begin
    if (!stall) begin
      ag_kind        <= token_kind;
      ag_first       <= (dispatched == 9'd0);
      ag_last        <= final_entry || token_kind[K_MARK];
      ag_upper       <= token_upper;
      ag_bank        <= op_bank;
      ag_column      <= op_column;
      ag_entry       <= token_entry;
      ag_slot        <= op_slot;
      ag_bval        <= token_bval;
      ag_reads       <= token_reads;
      ag_reads_value <= token_reads_value;
    end
  end

  assign ag_read_valid   = ag_valid && ag_reads_value;
  assign ag_addr         = ag_entry;
  assign read_next_valid = stall ? (ag_valid && ag_reads_value) : (fire && token_reads_value);
  assign read_next_addr  = stall ? ag_entry : token_entry;

  // The write buffer keeps off the bank of the held entry and of the candidate,
  // so its choice does not wait for the stall and dispatch decisions.
  always_comb begin
    avoid_banks = 8'd0;
    if (ag_valid && ag_reads_value)
      avoid_banks[ag_entry[2:0]] = 1'b1;
    if (current_valid && token_reads_value)
      avoid_banks[token_entry[2:0]] = 1'b1;
  end

  // slot SRAM pins
  logic slot_next;

  assign slot_next = stall ? (ag_valid && ag_reads) : (fire && token_reads);

  always_ff @(posedge clk) begin
    if (reset) begin
      slot_ce <= 1'b0;
      slot_we <= 1'b0;
    end else begin
      slot_ce <= slot_next || load_slot;
      slot_we <= load_slot;
    end
  end

  always_ff @(posedge clk) begin
    slot_addr  <= load_slot ? load_addr[7:0] : read_next_addr[10:3];
    slot_wdata <= load_data;
  end

  // ---------------------------------------------------------------------------
  // RV: value and slot read, skid register during a stall
  // ---------------------------------------------------------------------------
  logic [7:0]  rv_kind;
  logic        rv_first, rv_last, rv_upper, rv_bank;
  logic [8:0]  rv_column;
  logic [10:0] rv_entry;
  logic [6:0]  rv_op_slot;
  logic [63:0] rv_bval;
  logic [6:0]  rv_slot;
  logic [63:0] rv_value;

  always_ff @(posedge clk) begin
    if (reset)
      rv_valid <= 1'b0;
    else
      rv_valid <= ag_valid && !stall;
  end

  always_ff @(posedge clk) begin
    if (!stall) begin
      rv_kind    <= ag_kind;
      rv_first   <= ag_first;
      rv_last    <= ag_last;
      rv_upper   <= ag_upper;
      rv_bank    <= ag_bank;
      rv_column  <= ag_column;
      rv_entry   <= ag_entry;
      rv_op_slot <= ag_slot;
      rv_bval    <= ag_bval;
    end
  end

  logic [63:0] slot_word;
  logic [63:0] value_word;

  assign slot_word  = slot_rdata >> {rv_entry[2:0], 3'b000};
  assign value_word = value_rdata[64*rv_entry[2:0] +: 64];
  assign rv_slot    = (rv_kind[K_XSEND] | rv_kind[K_PSEND]) ? rv_op_slot : slot_word[6:0];
  assign rv_value   = wbuf_hit ? wbuf_data : value_word;

  logic [7:0]  skid_kind;
  logic        skid_first, skid_last, skid_upper, skid_bank;
  logic [8:0]  skid_column;
  logic [10:0] skid_entry;
  logic [6:0]  skid_slot;
  logic [63:0] skid_bval;
  logic [63:0] skid_value;

  always_ff @(posedge clk) begin
    if (reset)
      skid_valid <= 1'b0;
    else if (!stall)
      skid_valid <= 1'b0;
    else if (rv_valid)
      skid_valid <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (stall && rv_valid) begin
      skid_kind   <= rv_kind;
      skid_first  <= rv_first;
      skid_last   <= rv_last;
      skid_upper  <= rv_upper;
      skid_bank   <= rv_bank;
      skid_column <= rv_column;
      skid_entry  <= rv_entry;
      skid_slot   <= rv_slot;
      skid_bval   <= rv_bval;
      skid_value  <= rv_value;
    end
  end

  logic front_busy;

  assign front_busy   = skid_valid || rv_valid;
  assign ra_in_valid  = front_busy || direct;
  assign ra_in_kind   = skid_valid ? skid_kind   : (rv_valid ? rv_kind   : token_kind);
  assign ra_in_first  = skid_valid ? skid_first  : rv_first;
  assign ra_in_last   = skid_valid ? skid_last   : rv_last;
  assign ra_in_upper  = skid_valid ? skid_upper  : rv_upper;
  assign ra_in_bank   = skid_valid ? skid_bank   : (rv_valid ? rv_bank   : op_bank);
  assign ra_in_column = skid_valid ? skid_column : (rv_valid ? rv_column : op_column);
  assign ra_in_entry  = skid_valid ? skid_entry  : rv_entry;
  assign ra_in_slot   = skid_valid ? skid_slot   : (rv_valid ? rv_slot   : op_slot);
  assign ra_in_bval   = skid_valid ? skid_bval   : rv_bval;
  assign ra_in_value  = skid_valid ? skid_value  : rv_value;

  // accumulator read address straight from the slot read
  logic reads_acc;
  logic read_enable;

  assign reads_acc   = ra_in_kind[K_UPDATE] | ra_in_kind[K_DRAIN] | ra_in_kind[K_XSEND] | ra_in_kind[K_PSEND];
  assign read_enable = (front_busy && reads_acc) || direct_candidate;
  assign acc_raddr   = ra_in_slot;
  assign acc_ren[0]  = read_enable && !ra_in_bank;
  assign acc_ren[1]  = read_enable && ra_in_bank;

  // ---------------------------------------------------------------------------
  // Value-writer hazard in the front stages
  // ---------------------------------------------------------------------------
  logic ag_writer, rv_writer, skid_writer;

  assign ag_writer   = ag_valid && (ag_kind[K_DRAIN] | ag_kind[K_SCALE]) && (ag_column == op_column);
  assign rv_writer   = rv_valid && (rv_kind[K_DRAIN] | rv_kind[K_SCALE]) && (rv_column == op_column);
  assign skid_writer = skid_valid && (skid_kind[K_DRAIN] | skid_kind[K_SCALE]) && (skid_column == op_column);
  assign hazard      = ag_writer || rv_writer || skid_writer || pipe_hazard;

  assign front_idle = (ready_count == 3'd0) && !lookup1_valid && !lookup2_valid
                   && !ag_valid && !rv_valid && !skid_valid;

endmodule
