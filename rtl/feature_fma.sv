// ============================================================================
// feature_fma.sv
// Pipelined FP32 fused multiply-add with integer multiply path
// ============================================================================

module feature_fma (
  input  logic               clk,
  input  logic               rst_n,

  // Issue
  input  logic [1:0]         kind,
  input  logic [31:0]        op_a,
  input  logic [31:0]        op_b,
  input  logic [31:0]        op_c,
  input  logic               neg_product,
  input  logic               neg_addend,
  input  logic [3:0]         dest,
  input  logic [1:0]         capture,
  input  logic               int_valid,
  input  logic [29:0]        int_a,
  input  logic signed [24:0] int_b,

  // Integer product, three cycles after issue
  output logic signed [54:0] product,

  // Injected sums, read three cycles after issue
  input  logic [75:0]        conv_sum,
  input  logic               conv_sticky,
  input  logic signed [11:0] conv_exp,
  input  logic [47:0]        recip_quotient,
  input  logic               recip_sticky,

  // Bit length of a converted integer, five cycles after issue
  output logic [1:0]         bitlen_capture,
  output logic signed [11:0] bitlen,
  output logic               bitlen_zero,

  // Result, written at the end of the seventh cycle after issue
  output logic               result_valid,
  output logic [3:0]         result_dest,
  output logic [31:0]        result
);

  localparam logic [1:0] FK_CONV  = 2'd2;
  localparam logic [1:0] FK_RECIP = 2'd3;

  localparam logic signed [11:0] RECIP_EXP = -12'sd47;

  // --------------------------------------------------------------------------
  // Issue registers
  // --------------------------------------------------------------------------

  logic        a_zero;
  logic        b_zero;
  logic [29:0] mul_a;
  logic [24:0] mul_b;

  assign a_zero = (op_a[30:23] == 8'd0);
  assign b_zero = (op_b[30:23] == 8'd0);

  always_ff @(posedge clk) begin
    if (int_valid) begin
      mul_a <= int_a;
      mul_b <= int_b;
    end else begin
      mul_a <= {6'd0, ~a_zero, op_a[22:0]};
      mul_b <= {1'b0, ~b_zero, op_b[22:0]};
    end
  end

  feature_mul u_mul (
    .clk     (clk),
    .a       (mul_a),
    .b       (mul_b),
    .product (product)
  );

  logic [1:0]  s1_kind;
  logic [3:0]  s1_dest;
  logic [1:0]  s1_capture;
  logic        s1_prod_sign;
  logic        s1_prod_zero;
  logic [8:0]  s1_exp_sum;
  logic        s1_add_sign;
  logic        s1_add_zero;
  logic [7:0]  s1_add_exp;
  logic [23:0] s1_add_mant;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_kind    <= 2'd0;
      s1_capture <= 2'd0;
    end else begin
      s1_kind    <= kind;
      s1_capture <= capture;
    end
  end

  always_ff @(posedge clk) begin
    s1_dest      <= dest;
    s1_prod_sign <= op_a[31] ^ op_b[31] ^ neg_product;
    s1_prod_zero <= a_zero | b_zero;
    s1_exp_sum   <= {1'b0, op_a[30:23]} + {1'b0, op_b[30:23]};
    s1_add_sign  <= op_c[31] ^ neg_addend;
    s1_add_zero  <= (op_c[30:23] == 8'd0);
    s1_add_exp   <= op_c[30:23];
    s1_add_mant  <= {1'b1, op_c[22:0]};
  end

  // --------------------------------------------------------------------------
  // M1: exponent difference and anchor
  // --------------------------------------------------------------------------

  // The addend starts at window bits [73:50] and moves right by shift; the
  // product sits at [47:0]. When the addend is above that range, or the
  // product is zero, the window is anchored on the addend instead.
  logic signed [11:0] shift;
  logic               anchor_addend;
  logic [6:0]         align;

  assign shift         = $signed({3'd0, s1_exp_sum}) - $signed({4'd0, s1_add_exp}) - 12'sd100;
  assign anchor_addend = s1_prod_zero | (shift < 0);

  always_comb begin
    if (anchor_addend)
      align = 7'd0;
    else if (shift > 12'sd74)
      align = 7'd74;
    else
      align = shift[6:0];
  end

  logic [1:0]         s2_kind;
  logic [3:0]         s2_dest;
  logic [1:0]         s2_capture;
  logic [6:0]         s2_align;
  logic [23:0]        s2_add_mant;
  logic               s2_add_zero;
  logic               s2_eff_sub;
  logic               s2_drop_product;
  logic               s2_product_lost;
  logic               s2_prod_sign;
  logic signed [11:0] s2_exp_lsb;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s2_kind    <= 2'd0;
      s2_capture <= 2'd0;
    end else begin
      s2_kind    <= s1_kind;
      s2_capture <= s1_capture;
    end
  end

  always_ff @(posedge clk) begin
    s2_dest         <= s1_dest;
    s2_align        <= align;
    s2_add_mant     <= s1_add_mant;
    s2_add_zero     <= s1_add_zero;
    s2_eff_sub      <= (s1_prod_sign ^ s1_add_sign) & ~s1_add_zero;
    s2_drop_product <= anchor_addend;
    s2_product_lost <= anchor_addend & ~s1_prod_zero;
    s2_prod_sign    <= s1_prod_sign;
    if (anchor_addend)
      s2_exp_lsb <= $signed({4'd0, s1_add_exp}) - 12'sd200;
    else
      s2_exp_lsb <= $signed({3'd0, s1_exp_sum}) - 12'sd300;
  end

  // --------------------------------------------------------------------------
  // M2: addend alignment
  // --------------------------------------------------------------------------

  logic [73:0] aligned;
  logic [23:0] lost_mask;
  logic        addend_lost;

  assign aligned     = s2_add_zero ? 74'd0 : ({s2_add_mant, 50'd0} >> s2_align);
  assign lost_mask   = (s2_align > 7'd50) ? ~(24'hFFFFFF << (s2_align - 7'd50)) : 24'd0;
  assign addend_lost = ~s2_add_zero & (|(s2_add_mant & lost_mask));

  logic [1:0]         s3_kind;
  logic [3:0]         s3_dest;
  logic [1:0]         s3_capture;
  logic [73:0]        s3_aligned;
  logic               s3_addend_lost;
  logic               s3_eff_sub;
  logic               s3_drop_product;
  logic               s3_product_lost;
  logic               s3_prod_sign;
  logic signed [11:0] s3_exp_lsb;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s3_kind    <= 2'd0;
      s3_capture <= 2'd0;
    end else begin
      s3_kind    <= s2_kind;
      s3_capture <= s2_capture;
    end
  end

  always_ff @(posedge clk) begin
    s3_dest         <= s2_dest;
    s3_aligned      <= aligned;
    s3_addend_lost  <= addend_lost;
    s3_eff_sub      <= s2_eff_sub;
    s3_drop_product <= s2_drop_product;
    s3_product_lost <= s2_product_lost;
    s3_prod_sign    <= s2_prod_sign;
    s3_exp_lsb      <= s2_exp_lsb;
  end

  // --------------------------------------------------------------------------
  // A: signed sum relative to the product sign
  // --------------------------------------------------------------------------

  // The sum is the floor of the exact value on the window grid; sticky marks a
  // nonzero remainder. A subtracted addend with lost bits therefore takes no
  // carry-in.
  logic [75:0] product_term;
  logic [75:0] addend_term;
  logic [75:0] fma_sum;

  assign product_term = s3_drop_product ? 76'd0 : {28'd0, product[47:0]};
  assign addend_term  = s3_eff_sub ? ~{2'b00, s3_aligned} : {2'b00, s3_aligned};
  assign fma_sum      = product_term + addend_term + {75'd0, s3_eff_sub & ~s3_addend_lost};

  logic               s4_valid;
  logic [3:0]         s4_dest;
  logic [1:0]         s4_capture;
  logic [75:0]        s4_sum;
  logic               s4_sticky;
  logic               s4_sign;
  logic signed [11:0] s4_exp_lsb;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s4_valid   <= 1'b0;
      s4_capture <= 2'd0;
    end else begin
      s4_valid   <= (s3_kind != 2'd0);
      s4_capture <= s3_capture;
    end
  end

  always_ff @(posedge clk) begin
    s4_dest <= s3_dest;
    case (s3_kind)
      FK_CONV: begin
        s4_sum     <= conv_sum;
        s4_sticky  <= conv_sticky;
        s4_sign    <= 1'b0;
        s4_exp_lsb <= conv_exp;
      end
      FK_RECIP: begin
        s4_sum     <= {28'd0, recip_quotient};
        s4_sticky  <= recip_sticky;
        s4_sign    <= 1'b0;
        s4_exp_lsb <= RECIP_EXP;
      end
      default: begin
        s4_sum     <= fma_sum;
        s4_sticky  <= s3_product_lost | s3_addend_lost;
        s4_sign    <= s3_prod_sign;
        s4_exp_lsb <= s3_exp_lsb;
      end
    endcase
  end

  // --------------------------------------------------------------------------
  // N0: magnitude and leading zeros
  // --------------------------------------------------------------------------

  // A negative floor with no remainder is negated exactly; with a remainder
  // the one's complement is already the floor of the magnitude.
  logic        negative;
  logic [74:0] magnitude;
  logic [6:0]  leading;

  assign negative  = s4_sum[75];
  assign magnitude = negative ? (~s4_sum[74:0] + {74'd0, ~s4_sticky}) : s4_sum[74:0];

  always_comb begin
    leading = 7'd75;
    for (int i = 0; i < 75; i++) begin
      if (magnitude[i])
        leading = 7'(74 - i);
    end
  end

  logic               s5_valid;
  logic [3:0]         s5_dest;
  logic [1:0]         s5_capture;
  logic [74:0]        s5_magnitude;
  logic [6:0]         s5_leading;
  logic               s5_sticky;
  logic               s5_sign;
  logic               s5_zero;
  logic signed [11:0] s5_exp_lsb;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s5_valid   <= 1'b0;
      s5_capture <= 2'd0;
    end else begin
      s5_valid   <= s4_valid;
      s5_capture <= s4_capture;
    end
  end

  always_ff @(posedge clk) begin
    s5_dest      <= s4_dest;
    s5_magnitude <= magnitude;
    s5_leading   <= leading;
    s5_sticky    <= s4_sticky;
    s5_sign      <= s4_sign ^ negative;
    s5_zero      <= (magnitude == 75'd0);
    s5_exp_lsb   <= s4_exp_lsb;
  end

  assign bitlen_capture = s5_capture;
  assign bitlen         = s5_exp_lsb + 12'sd75 - $signed({5'd0, s5_leading});
  assign bitlen_zero    = s5_zero;

  // --------------------------------------------------------------------------
  // N1: normalization
  // --------------------------------------------------------------------------

  logic [74:0] normalized;

  assign normalized = s5_magnitude << s5_leading;

  logic               s6_valid;
  logic [3:0]         s6_dest;
  logic [23:0]        s6_mantissa;
  logic               s6_guard;
  logic               s6_sticky;
  logic               s6_sign;
  logic               s6_zero;
  logic signed [11:0] s6_exp;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      s6_valid <= 1'b0;
    else
      s6_valid <= s5_valid;
  end

  always_ff @(posedge clk) begin
    s6_dest     <= s5_dest;
    s6_mantissa <= normalized[74:51];
    s6_guard    <= normalized[50];
    s6_sticky   <= (|normalized[49:0]) | s5_sticky;
    s6_sign     <= s5_sign;
    s6_zero     <= s5_zero;
    s6_exp      <= s5_exp_lsb + 12'sd74 - $signed({5'd0, s5_leading}) + 12'sd127;
  end

  // --------------------------------------------------------------------------
  // R: round to nearest even, flush and saturate
  // --------------------------------------------------------------------------

  logic               round_up;
  logic [24:0]        rounded;
  logic signed [11:0] biased;

  assign round_up = s6_guard & (s6_sticky | s6_mantissa[0]);
  assign rounded  = {1'b0, s6_mantissa} + {24'd0, round_up};
  assign biased   = s6_exp + {11'd0, rounded[24]};

  always_comb begin
    if (s6_zero || biased <= 12'sd0)
      result = 32'd0;
    else if (biased >= 12'sd255)
      result = {s6_sign, 31'h7F7FFFFF};
    else
      result = {s6_sign, biased[7:0], rounded[24] ? rounded[23:1] : rounded[22:0]};
  end

  assign result_valid = s6_valid;
  assign result_dest  = s6_dest;

endmodule
