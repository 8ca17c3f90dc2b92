// -----------------------------------------------------------------------------
// lane_fms.sv    FP64 fused multiply-subtract pipeline
// -----------------------------------------------------------------------------
module lane_fms (
  input  logic        clk,
  input  logic [63:0] a,
  input  logic [63:0] b,
  input  logic [63:0] c,
  input  logic        bypass,
  output logic [63:0] result
);

  localparam logic [63:0] CANONICAL_NAN = 64'h7FF8_0000_0000_0000;

  // ---------------------------------------------------------------------------
  // Zero counting
  // ---------------------------------------------------------------------------
  function automatic logic [8:0] leading_zeros(input logic [255:0] x);
    logic       valid [256];
    logic [8:0] count [256];
    for (int i = 0; i < 256; i++) begin
      valid[i] = x[255-i];
      count[i] = '0;
    end
    for (int k = 0; k < 8; k++) begin
      for (int j = 0; j < (256 >> (k + 1)); j++) begin
        count[j] = valid[2*j] ? count[2*j] : (count[2*j+1] | (9'd1 << k));
        valid[j] = valid[2*j] | valid[2*j+1];
      end
    end
    return valid[0] ? count[0] : 9'd256;
  endfunction

  function automatic logic [255:0] reverse_161(input logic [160:0] x);
    logic [255:0] y;
    y = '0;
    for (int i = 0; i < 161; i++)
      y[255-i] = x[i];
    return y;
  endfunction

  // ---------------------------------------------------------------------------
  // M1: unpack, partial products, carry-save tree
  // ---------------------------------------------------------------------------
  logic        sign_a, sign_b, sign_c, sign_p;
  logic [10:0] exp_a, exp_b, exp_c;
  logic        zero_a, zero_b, zero_c;
  logic        inf_a, inf_b, inf_c;
  logic        nan_a, nan_b, nan_c;
  logic [52:0] mant_a, mant_b, mant_c;

  assign sign_a = a[63];
  assign sign_b = b[63];
  assign sign_c = c[63];
  assign sign_p = ~(sign_a ^ sign_b);
  assign exp_a  = a[62:52];
  assign exp_b  = b[62:52];
  assign exp_c  = c[62:52];
  assign zero_a = (exp_a == 11'd0);
  assign zero_b = (exp_b == 11'd0);
  assign zero_c = (exp_c == 11'd0);
  assign inf_a  = (exp_a == 11'h7FF) && (a[51:0] == 52'd0);
  assign inf_b  = (exp_b == 11'h7FF) && (b[51:0] == 52'd0);
  assign inf_c  = (exp_c == 11'h7FF) && (c[51:0] == 52'd0);
  assign nan_a  = (exp_a == 11'h7FF) && (a[51:0] != 52'd0);
  assign nan_b  = (exp_b == 11'h7FF) && (b[51:0] != 52'd0);
  assign nan_c  = (exp_c == 11'h7FF) && (c[51:0] != 52'd0);
  assign mant_a = {1'b1, a[51:0]};
  assign mant_b = {1'b1, b[51:0]};
  assign mant_c = zero_c ? 53'd0 : {1'b1, c[51:0]};

  // special cases
  logic inf_p;
  logic m1_nan, m1_inf, m1_inf_sign;

  assign inf_p       = inf_a | inf_b;
  assign m1_nan      = nan_a | nan_b | nan_c | (inf_a & zero_b) | (inf_b & zero_a)
                     | (inf_p & inf_c & (sign_c ^ sign_p));
  assign m1_inf      = inf_p | inf_c;
  assign m1_inf_sign = inf_p ? sign_p : sign_c;

  // addend position relative to the product, frame bit 0 = product bit 0
  logic signed [13:0] place;
  logic               clamped;
  logic signed [13:0] distance;
  logic [7:0]         m1_shift;
  logic signed [13:0] m1_exp_top;

  assign place      = $signed({3'b0, exp_c}) - $signed({3'b0, exp_a}) - $signed({3'b0, exp_b}) + 14'sd1075;
  assign clamped    = ~zero_c && (place > 14'sd108);
  assign distance   = 14'sd108 - place;
  assign m1_shift   = clamped ? 8'd0 : ((distance > 14'sd255) ? 8'd255 : distance[7:0]);
  assign m1_exp_top = clamped ? $signed({3'b0, exp_c})
                              : $signed({3'b0, exp_a}) + $signed({3'b0, exp_b}) - 14'sd967;

  // radix-4 Booth partial products
  // Negative rows are inverted with their +1 in a separate correction row, and
  // the sign extension of all rows is replaced by one constant row. The rows
  // are 162 bits wide, so the carry-save product can join the addend in M2
  // without a carry-propagate step of its own.
  localparam int          BOOTH_ROWS = 27;
  localparam int          TREE_IN    = BOOTH_ROWS + 2;
  localparam logic [161:0] SIGN_CONSTANT = 162'h3fffffffffffffaaaaaaaaaaaaac0000000000000;

  function automatic int tree_rows(input int level);
    int rows;
    rows = TREE_IN;
    for (int l = 0; l < level; l++)
      rows = 2 * (rows / 3) + rows % 3;
    return rows;
  endfunction

  localparam int TREE_LEVELS = 7;

  logic [161:0] tree [TREE_LEVELS+1][TREE_IN];
  logic [55:0]  booth_bits;
  logic [161:0] booth_correction;

  assign booth_bits = {2'b00, mant_b, 1'b0};

  for (genvar i = 0; i < BOOTH_ROWS; i++) begin : g_booth
    logic        negative, single, double;
    logic [53:0] multiple;
    logic [54:0] row;
    assign negative = booth_bits[2*i+2] & ~(booth_bits[2*i+1] & booth_bits[2*i]);
    assign single   = booth_bits[2*i+1] ^ booth_bits[2*i];
    assign double   = (booth_bits[2*i+2] & ~booth_bits[2*i+1] & ~booth_bits[2*i])
                    | (~booth_bits[2*i+2] & booth_bits[2*i+1] & booth_bits[2*i]);
    assign multiple = ({54{single}} & {1'b0, mant_a}) | ({54{double}} & {mant_a, 1'b0});
    assign row      = {~negative, multiple ^ {54{negative}}};
    assign tree[0][i] = {107'd0, row} << (2 * i);
    assign booth_correction[2*i]   = negative;
    assign booth_correction[2*i+1] = 1'b0;
  end

  assign booth_correction[161:54] = '0;
  assign tree[0][BOOTH_ROWS]      = booth_correction;
  assign tree[0][BOOTH_ROWS+1]    = SIGN_CONSTANT;

  // carry-save reduction to two rows
  for (genvar l = 0; l < TREE_LEVELS; l++) begin : g_level
    localparam int ROWS   = tree_rows(l);
    localparam int GROUPS = ROWS / 3;
    for (genvar g = 0; g < GROUPS; g++) begin : g_csa
      logic [161:0] x, y, z;
      assign x = tree[l][3*g];
      assign y = tree[l][3*g+1];
      assign z = tree[l][3*g+2];
      assign tree[l+1][2*g]   = x ^ y ^ z;
      assign tree[l+1][2*g+1] = ((x & y) | (x & z) | (y & z)) << 1;
    end
    for (genvar r = 0; r < ROWS - 3 * GROUPS; r++) begin : g_pass
      assign tree[l+1][2*GROUPS+r] = tree[l][3*GROUPS+r];
    end
  end

  // M1 registers
  logic [161:0]       m2_row0, m2_row1, m2_row2;
  logic [52:0]        m2_mant_c;
  logic [7:0]         m2_shift;
  logic signed [13:0] m2_exp_top;
  logic               m2_sign_c, m2_sign_p;
  logic               m2_nan, m2_inf, m2_inf_sign;
  logic               m2_zero_p, m2_zero_c;
  logic               m2_bypass;
  logic [63:0]        m2_raw;

  always_ff @(posedge clk) begin
    m2_row0     <= tree[TREE_LEVELS][0];
    m2_row1     <= tree[TREE_LEVELS][1];
    m2_row2     <= tree[TREE_LEVELS][2];
    m2_mant_c   <= mant_c;
    m2_shift    <= m1_shift;
    m2_exp_top  <= m1_exp_top;
    m2_sign_c   <= sign_c;
    m2_sign_p   <= sign_p;
    m2_nan      <= m1_nan;
    m2_inf      <= m1_inf;
    m2_inf_sign <= m1_inf_sign;
    m2_zero_p   <= zero_a | zero_b;
    m2_zero_c   <= zero_c;
    m2_bypass   <= bypass;
    m2_raw      <= c;
  end

  // ---------------------------------------------------------------------------
  // M2: addend alignment, merge with the carry-save product
  // ---------------------------------------------------------------------------
  logic [161:0] m2_sum, m2_carry;
  logic [160:0] aligned;
  logic [161:0] addend;
  logic         m2_subtract;
  logic [8:0]   mant_c_zeros;
  logic         m2_sticky;

  assign m2_sum   = m2_row0 ^ m2_row1 ^ m2_row2;
  assign m2_carry = ((m2_row0 & m2_row1) | (m2_row0 & m2_row2) | (m2_row1 & m2_row2)) << 1;

  assign aligned      = {m2_mant_c, 108'd0} >> m2_shift;
  assign mant_c_zeros = leading_zeros({reverse_161({108'd0, m2_mant_c})});
  assign m2_sticky    = ~m2_zero_c && (m2_shift > 8'd108)
                     && ({1'b0, m2_shift - 8'd108} > mant_c_zeros);
  assign m2_subtract  = m2_sign_c ^ m2_sign_p;
  assign addend       = {1'b0, aligned} ^ {162{m2_subtract}};

  // M2 registers
  logic [161:0]       m3_sum, m3_carry;
  logic               m3_carry_in;
  logic               m3_sticky;
  logic               m3_subtract;
  logic signed [13:0] m3_exp_top;
  logic               m3_sign_c, m3_sign_p;
  logic               m3_nan, m3_inf, m3_inf_sign;
  logic               m3_zero_p, m3_zero_c;
  logic               m3_bypass;
  logic [63:0]        m3_raw;

  always_ff @(posedge clk) begin
    m3_sum      <= m2_sum ^ m2_carry ^ addend;
    m3_carry    <= ((m2_sum & m2_carry) | (m2_sum & addend) | (m2_carry & addend)) << 1;
    m3_carry_in <= m2_subtract & ~m2_sticky;
    m3_sticky   <= m2_sticky;
    m3_subtract <= m2_subtract;
    m3_exp_top  <= m2_exp_top;
    m3_sign_c   <= m2_sign_c;
    m3_sign_p   <= m2_sign_p;
    m3_nan      <= m2_nan;
    m3_inf      <= m2_inf;
    m3_inf_sign <= m2_inf_sign;
    m3_zero_p   <= m2_zero_p;
    m3_zero_c   <= m2_zero_c;
    m3_bypass   <= m2_bypass;
    m3_raw      <= m2_raw;
  end

  // ---------------------------------------------------------------------------
  // M3: 162-bit carry-propagate add
  // ---------------------------------------------------------------------------
  // An effective subtraction with addend bits shifted out subtracts one more
  // unit, so the frame holds the exact difference rounded down and the sticky
  // bit stands for the positive remainder.
  logic [161:0] sum;

  lane_adder #(
    .WIDTH (162)
  ) u_sum (
    .a        (m3_sum),
    .b        (m3_carry),
    .carry_in (m3_carry_in),
    .sum      (sum)
  );

  // M3 registers
  logic [161:0]       m4_sum;
  logic               m4_sticky;
  logic               m4_subtract;
  logic signed [13:0] m4_exp_top;
  logic               m4_sign_c, m4_sign_p;
  logic               m4_nan, m4_inf, m4_inf_sign;
  logic               m4_zero_p, m4_zero_c;
  logic               m4_bypass;
  logic [63:0]        m4_raw;

  always_ff @(posedge clk) begin
    m4_sum      <= sum;
    m4_sticky   <= m3_sticky;
    m4_subtract <= m3_subtract;
    m4_exp_top  <= m3_exp_top;
    m4_sign_c   <= m3_sign_c;
    m4_sign_p   <= m3_sign_p;
    m4_nan      <= m3_nan;
    m4_inf      <= m3_inf;
    m4_inf_sign <= m3_inf_sign;
    m4_zero_p   <= m3_zero_p;
    m4_zero_c   <= m3_zero_c;
    m4_bypass   <= m3_bypass;
    m4_raw      <= m3_raw;
  end

  // ---------------------------------------------------------------------------
  // M4: magnitude, leading and trailing zero counts
  // ---------------------------------------------------------------------------
  logic         negative;
  logic [160:0] magnitude;
  logic [8:0]   leading, trailing;

  assign negative  = m4_sum[161];

  lane_adder #(
    .WIDTH (161)
  ) u_negate (
    .a        (m4_sum[160:0] ^ {161{negative}}),
    .b        (161'd0),
    .carry_in (negative),
    .sum      (magnitude)
  );
  assign leading      = leading_zeros({magnitude, 95'd0});
  assign trailing     = leading_zeros(reverse_161(m4_sum[160:0]));

  // Coarse normalization by 64 or 128 from zero detection of the top bits,
  // beside the leading-zero count, so M5 only shifts by the low six bits.
  logic         top128_zero, top64_zero;
  logic [160:0] coarse;

  assign top128_zero = (magnitude[160:33] == 128'd0);
  assign top64_zero  = (magnitude[160:97] == 64'd0);
  assign coarse      = top128_zero ? (magnitude << 128) : (top64_zero ? (magnitude << 64) : magnitude);

  // results that bypass the rounding
  logic        exact_zero;
  logic        m4_special;
  logic [63:0] m4_special_value;

  assign exact_zero = (m4_sum[160:0] == 161'd0);

  always_comb begin
    m4_special       = 1'b1;
    m4_special_value = m4_raw;
    if (m4_bypass)
      m4_special_value = m4_raw;
    else if (m4_nan)
      m4_special_value = CANONICAL_NAN;
    else if (m4_inf)
      m4_special_value = {m4_inf_sign, 11'h7FF, 52'd0};
    else if (m4_zero_p && m4_zero_c)
      m4_special_value = {m4_sign_c & m4_sign_p, 63'd0};
    else if (m4_zero_p)
      m4_special_value = m4_raw;
    else if (exact_zero && !m4_sticky)
      m4_special_value = 64'd0;
    else
      m4_special = 1'b0;
  end

  // M4 registers
  logic [160:0]       m5_magnitude;
  logic [8:0]         m5_leading, m5_trailing;
  logic               m5_exact_zero;
  logic               m5_sign;
  logic               m5_sticky;
  logic signed [13:0] m5_exp_top;
  logic               m5_special;
  logic [63:0]        m5_special_value;

  always_ff @(posedge clk) begin
    m5_magnitude     <= coarse;
    m5_leading          <= leading;
    m5_trailing         <= trailing;
    m5_exact_zero    <= exact_zero;
    m5_sign          <= (m4_subtract && !negative) ? m4_sign_p : m4_sign_c;
    m5_sticky        <= m4_sticky;
    m5_exp_top       <= m4_exp_top;
    m5_special       <= m4_special;
    m5_special_value <= m4_special_value;
  end

  // ---------------------------------------------------------------------------
  // M5: normalize, round to nearest even, pack
  // ---------------------------------------------------------------------------
  logic [160:0]       normalized;
  logic [52:0]        window;
  logic               round_bit, sticky_bit, increment;
  logic [53:0]        rounded;
  logic               carry;
  logic signed [13:0] exp_base, exp_next;
  logic               overflow, underflow;
  logic [9:0]         below;
  logic [10:0]        exp_field;
  logic [63:0]        packed_value;

  assign normalized = m5_magnitude << m5_leading[5:0];
  assign window     = normalized[160:108];
  assign round_bit  = normalized[107];
  assign below      = {1'b0, m5_trailing} + {1'b0, m5_leading};
  assign sticky_bit = m5_sticky | (~m5_exact_zero & (below <= 10'd106));
  assign increment  = round_bit & (sticky_bit | window[0]);

  // window + 1 is formed beside the rounding decision and selected after it
  logic [53:0] window_plus;

  lane_adder #(
    .WIDTH (54)
  ) u_round (
    .a        ({1'b0, window}),
    .b        (54'd0),
    .carry_in (1'b1),
    .sum      (window_plus)
  );

  assign rounded = increment ? window_plus : {1'b0, window};

  // exponent limits for both outcomes of the rounding carry
  assign carry     = rounded[53];
  assign exp_base  = m5_exp_top - $signed({5'd0, m5_leading});
  assign exp_next  = exp_base + 14'sd1;
  assign overflow  = carry ? (exp_base >= 14'sd2046) : (exp_base >= 14'sd2047);
  assign underflow = carry ? (exp_base <= -14'sd1) : (exp_base <= 14'sd0);
  assign exp_field = carry ? exp_next[10:0] : exp_base[10:0];

  always_comb begin
    packed_value = {m5_sign, exp_field, rounded[51:0]};
    if (overflow)
      packed_value = {m5_sign, 11'h7FF, 52'd0};
    else if (underflow)
      packed_value = {m5_sign, 63'd0};
  end

  always_ff @(posedge clk) begin
    result <= m5_special ? m5_special_value : packed_value;
  end

endmodule
