// ============================================================================
// feature_imac.sv
// Limb multiply-accumulate for the exact central moments
// ============================================================================

module feature_imac (
  input  logic               clk,
  input  logic               rst_n,

  // Record fields
  input  logic [20:0]        m00,
  input  logic [29:0]        m10,
  input  logic [29:0]        m01,
  input  logic [39:0]        m20,
  input  logic [38:0]        m11,
  input  logic [38:0]        m02,
  input  logic [49:0]        m30,
  input  logic [48:0]        m21,
  input  logic [48:0]        m12,
  input  logic [48:0]        m03,

  // Issue
  input  logic [1:0]         kind,
  input  logic [2:0]         a_select,
  input  logic [5:0]         b_select,
  input  logic               b_negate,
  input  logic [2:0]         coef,
  input  logic [2:0]         write_select,
  input  logic [1:0]         write_column,
  output logic [29:0]        mul_a,
  output logic signed [24:0] mul_b,

  // Product, three cycles after issue
  input  logic signed [54:0] product,

  // Staged value for conversion and the orientation
  output logic [75:0]        conv_sum,
  output logic               conv_sticky,
  output logic signed [11:0] conv_exp,
  output logic [63:0]        staging_low
);

  localparam logic [1:0] IK_NONE   = 2'd0;
  localparam logic [1:0] IK_RETIRE = 2'd2;
  localparam logic [1:0] IK_START  = 2'd3;

  localparam logic [2:0] IA_X  = 3'd1;
  localparam logic [2:0] IA_Y  = 3'd2;
  localparam logic [2:0] IA_NL = 3'd3;
  localparam logic [2:0] IA_NH = 3'd4;

  localparam logic [2:0] IW_NONE  = 3'd0;
  localparam logic [2:0] IW_N2    = 3'd1;
  localparam logic [2:0] IW_STAGE = 3'd7;

  localparam int NUM_SOURCES = 38;

  // --------------------------------------------------------------------------
  // Scratch values
  // --------------------------------------------------------------------------

  // Index 1 is N^2 (42 bits); 2 to 6 are F20, E20, F02, E02 and M11 as 64-bit
  // two's complement, held as limb 0 and limbs 1 and 2.
  logic [23:0] square_low;
  logic [17:0] square_high;
  logic [23:0] scratch_low  [2:6];
  logic [39:0] scratch_high [2:6];
  logic [23:0] staging_limb [4];
  logic [95:0] staging;

  assign staging = {staging_limb[3], staging_limb[2], staging_limb[1], staging_limb[0]};

  // --------------------------------------------------------------------------
  // Operands
  // --------------------------------------------------------------------------

  always_comb begin
    case (a_select)
      IA_X:    mul_a = m10;
      IA_Y:    mul_a = m01;
      IA_NL:   mul_a = {6'd0, square_low};
      IA_NH:   mul_a = {12'd0, square_high};
      default: mul_a = {9'd0, m00};
    endcase
  end

  // Record limbs are unsigned; the top limb of a scratch value carries its sign
  logic [24:0] limbs [NUM_SOURCES];

  assign limbs[0]  = {4'd0, m00};
  assign limbs[1]  = {1'b0, m10[23:0]};
  assign limbs[2]  = {19'd0, m10[29:24]};
  assign limbs[3]  = {1'b0, m01[23:0]};
  assign limbs[4]  = {19'd0, m01[29:24]};
  assign limbs[5]  = {1'b0, m20[23:0]};
  assign limbs[6]  = {9'd0, m20[39:24]};
  assign limbs[7]  = {1'b0, m11[23:0]};
  assign limbs[8]  = {10'd0, m11[38:24]};
  assign limbs[9]  = {1'b0, m02[23:0]};
  assign limbs[10] = {10'd0, m02[38:24]};
  assign limbs[11] = {1'b0, m30[23:0]};
  assign limbs[12] = {1'b0, m30[47:24]};
  assign limbs[13] = {23'd0, m30[49:48]};
  assign limbs[14] = {1'b0, m21[23:0]};
  assign limbs[15] = {1'b0, m21[47:24]};
  assign limbs[16] = {24'd0, m21[48]};
  assign limbs[17] = {1'b0, m12[23:0]};
  assign limbs[18] = {1'b0, m12[47:24]};
  assign limbs[19] = {24'd0, m12[48]};
  assign limbs[20] = {1'b0, m03[23:0]};
  assign limbs[21] = {1'b0, m03[47:24]};
  assign limbs[22] = {24'd0, m03[48]};

  for (genvar v = 2; v <= 6; v++) begin : g_scratch_limbs
    assign limbs[3 * v + 17] = {1'b0, scratch_low[v]};
    assign limbs[3 * v + 18] = {1'b0, scratch_high[v][23:0]};
    assign limbs[3 * v + 19] = {{9{scratch_high[v][39]}}, scratch_high[v][39:24]};
  end

  logic [24:0] limb;

  always_comb begin
    limb = limbs[0];
    for (int i = 1; i < NUM_SOURCES; i++) begin
      if (b_select == 6'(i))
        limb = limbs[i];
    end
  end

  assign mul_b = b_negate ? -$signed(limb) : $signed(limb);

  // --------------------------------------------------------------------------
  // Control pipeline to the accumulate stage
  // --------------------------------------------------------------------------

  logic [1:0] kind_pipe   [1:3];
  logic [2:0] coef_pipe   [1:3];
  logic [2:0] select_pipe [1:3];
  logic [1:0] column_pipe [1:3];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 1; s <= 3; s++) begin
        kind_pipe[s]   <= IK_NONE;
        coef_pipe[s]   <= 3'd0;
        select_pipe[s] <= IW_NONE;
        column_pipe[s] <= 2'd0;
      end
    end else begin
      kind_pipe[1]   <= kind;
      coef_pipe[1]   <= coef;
      select_pipe[1] <= write_select;
      column_pipe[1] <= write_column;
      for (int s = 2; s <= 3; s++) begin
        kind_pipe[s]   <= kind_pipe[s - 1];
        coef_pipe[s]   <= coef_pipe[s - 1];
        select_pipe[s] <= select_pipe[s - 1];
        column_pipe[s] <= column_pipe[s - 1];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Accumulator
  // --------------------------------------------------------------------------

  // Coefficients 1, 2, 3 and 6 are one or two shifted copies of the product
  logic signed [63:0] acc;
  logic signed [63:0] acc_base;
  logic signed [63:0] wide_product;
  logic signed [63:0] term_first;
  logic signed [63:0] term_second;

  assign wide_product = 64'(product);

  always_comb begin
    case (kind_pipe[3])
      IK_START:  acc_base = 64'sd0;
      IK_RETIRE: acc_base = acc >>> 24;
      default:   acc_base = acc;
    endcase

    case (coef_pipe[3])
      3'd1:    term_first = wide_product;
      3'd2:    term_first = wide_product <<< 1;
      3'd3:    term_first = wide_product;
      3'd6:    term_first = wide_product <<< 1;
      default: term_first = 64'sd0;
    endcase

    case (coef_pipe[3])
      3'd3:    term_second = wide_product <<< 1;
      3'd6:    term_second = wide_product <<< 2;
      default: term_second = 64'sd0;
    endcase
  end

  logic acc_clock;

  clock_gate u_gate_acc (
    .clk    (clk),
    .enable (kind_pipe[3] != IK_NONE),
    .gclk   (acc_clock)
  );

  always_ff @(posedge acc_clock) begin
    acc <= acc_base + term_first + term_second;
  end

  // --------------------------------------------------------------------------
  // Limb writes
  // --------------------------------------------------------------------------

  // A retire writes the column's limb; the start of the next value writes the
  // remaining accumulator from its column upward.
  logic [95:0] write_bus;
  logic [3:0]  limb_enable;
  logic        writing;

  assign write_bus = {{32{acc[63]}}, acc} << (7'd24 * 7'(column_pipe[3]));
  assign writing   = ((kind_pipe[3] == IK_START) || (kind_pipe[3] == IK_RETIRE))
                     && (select_pipe[3] != IW_NONE);

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      if (kind_pipe[3] == IK_RETIRE)
        limb_enable[k] = writing && (column_pipe[3] == 2'(k));
      else
        limb_enable[k] = writing && (column_pipe[3] <= 2'(k));
    end
  end

  // Scratch values: N^2 and the five 64-bit values
  logic n2_low_clock;
  logic n2_high_clock;

  clock_gate u_gate_n2_low (
    .clk    (clk),
    .enable (limb_enable[0] && (select_pipe[3] == IW_N2)),
    .gclk   (n2_low_clock)
  );

  clock_gate u_gate_n2_high (
    .clk    (clk),
    .enable (limb_enable[1] && (select_pipe[3] == IW_N2)),
    .gclk   (n2_high_clock)
  );

  always_ff @(posedge n2_low_clock) begin
    square_low <= write_bus[23:0];
  end

  always_ff @(posedge n2_high_clock) begin
    square_high <= write_bus[41:24];
  end

  // Scratch values never retire their upper limbs, so limbs 1 and 2 share a gate
  for (genvar v = 2; v <= 6; v++) begin : g_scratch
    logic        low_clock;
    logic        high_clock;
    logic [23:0] low_value;
    logic [39:0] high_value;

    clock_gate u_gate_low (
      .clk    (clk),
      .enable (limb_enable[0] && (select_pipe[3] == 3'(v))),
      .gclk   (low_clock)
    );

    clock_gate u_gate_high (
      .clk    (clk),
      .enable (limb_enable[1] && (select_pipe[3] == 3'(v))),
      .gclk   (high_clock)
    );

    always_ff @(posedge low_clock) begin
      low_value <= write_bus[23:0];
    end

    always_ff @(posedge high_clock) begin
      high_value <= write_bus[63:24];
    end

    assign scratch_low[v]  = low_value;
    assign scratch_high[v] = high_value;
  end

  // Staging register, four limbs
  for (genvar k = 0; k < 4; k++) begin : g_staging
    logic        limb_clock;
    logic [23:0] value;

    clock_gate u_gate (
      .clk    (clk),
      .enable (limb_enable[k] && (select_pipe[3] == IW_STAGE)),
      .gclk   (limb_clock)
    );

    always_ff @(posedge limb_clock) begin
      value <= write_bus[24 * k +: 24];
    end

    assign staging_limb[k] = value;
  end

  // --------------------------------------------------------------------------
  // Conversion window
  // --------------------------------------------------------------------------

  // Values up to 72 bits convert exactly; a longer one keeps its top three
  // limbs and folds the lowest into the sticky bit.
  logic fits;

  assign fits        = (staging[95:71] == '0) || (staging[95:71] == '1);
  assign conv_sum    = fits ? {{4{staging[71]}}, staging[71:0]} : {{4{staging[95]}}, staging[95:24]};
  assign conv_sticky = ~fits && (staging[23:0] != 24'd0);
  assign conv_exp    = fits ? 12'sd0 : 12'sd24;
  assign staging_low = staging[63:0];

endmodule
