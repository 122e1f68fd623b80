// ============================================================================
// moment_gen.sv
// Run power sums, moment terms and projections
// ============================================================================

module moment_gen #(
  parameter int EXT_DIRS = 8
) (
  input  logic                   clk,
  input  logic                   rst_n,

  // Runs from the labeler
  input  logic                   mg_valid,
  output logic                   mg_ready,
  input  logic [10:0]            mg_start,
  input  logic [10:0]            mg_end,
  input  logic [9:0]             mg_row,

  // Contributions to the bank
  output logic                   ctb_valid,
  input  logic                   ctb_pop,
  output logic [395:0]           ctb_mom,
  output logic [24*EXT_DIRS-1:0] ctb_ext
);

  localparam int          CREDITS     = 8;
  localparam int          BUFFER      = 3;
  localparam logic [29:0] INVERSE_3   = 30'h2AAAAAAB;

  // ==========================================================================
  // Credits
  // ==========================================================================

  // A run holds a credit from acceptance until the bank pops it. The five
  // pipeline stages and a three-entry run buffer hold the eight runs, so the
  // buffer never overflows.
  logic       accept;
  logic [3:0] committed;

  assign accept   = mg_valid & mg_ready;
  assign mg_ready = (committed != 4'(CREDITS));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      committed <= '0;
    else if (accept & ~ctb_pop)
      committed <= committed + 4'd1;
    else if (ctb_pop & ~accept)
      committed <= committed - 4'd1;
  end

  // ==========================================================================
  // Run buffer
  // ==========================================================================

  logic [10:0] buffer_start [BUFFER];
  logic [10:0] buffer_end   [BUFFER];
  logic [9:0]  buffer_row   [BUFFER];
  logic [1:0]  buffer_write;
  logic [1:0]  buffer_read;
  logic [1:0]  buffered;
  logic        buffer_pop;
  logic [10:0] start_0;
  logic [10:0] end_0;
  logic [9:0]  row_0;

  always_ff @(posedge clk) begin
    if (accept) begin
      buffer_start[buffer_write] <= mg_start;
      buffer_end[buffer_write]   <= mg_end;
      buffer_row[buffer_write]   <= mg_row;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer_write <= '0;
      buffer_read  <= '0;
      buffered     <= '0;
    end else begin
      if (accept)
        buffer_write <= (buffer_write == 2'(BUFFER - 1)) ? 2'd0 : buffer_write + 2'd1;
      if (buffer_pop)
        buffer_read <= (buffer_read == 2'(BUFFER - 1)) ? 2'd0 : buffer_read + 2'd1;
      if (accept & ~buffer_pop)
        buffered <= buffered + 2'd1;
      else if (buffer_pop & ~accept)
        buffered <= buffered - 2'd1;
    end
  end

  assign start_0 = buffer_start[buffer_read];
  assign end_0   = buffer_end[buffer_read];
  assign row_0   = buffer_row[buffer_read];

  // ==========================================================================
  // Pipeline
  // ==========================================================================

  // Stage k takes new data when it is empty or its content moves on. Stage 5
  // is the output register that the bank pops.
  logic [5:1] valid;
  logic [5:1] take;

  assign take[5]    = ~valid[5] | ctb_pop;
  assign take[4]    = ~valid[4] | take[5];
  assign take[3]    = ~valid[3] | take[4];
  assign take[2]    = ~valid[2] | take[3];
  assign take[1]    = ~valid[1] | take[2];
  assign buffer_pop = take[1] & (buffered != 2'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      valid <= '0;
    else begin
      if (take[1])
        valid[1] <= (buffered != 2'd0);
      if (take[2])
        valid[2] <= valid[1];
      if (take[3])
        valid[3] <= valid[2];
      if (take[4])
        valid[4] <= valid[3];
      if (take[5])
        valid[5] <= valid[4];
    end
  end

  // Stage 1: e(e+1), s(s-1), pixel count
  logic [20:0] end_product_1;
  logic [20:0] start_product_1;
  logic [10:0] count_1;
  logic [10:0] start_1;
  logic [10:0] end_1;
  logic [9:0]  row_1;

  always_ff @(posedge clk) begin
    if (buffer_pop) begin
      end_product_1   <= 21'(end_0) * 21'(end_0) + 21'(end_0);
      start_product_1 <= 21'(start_0) * 21'(start_0) - 21'(start_0);
      count_1         <= end_0 - start_0 + 11'd1;
      start_1         <= start_0;
      end_1           <= end_0;
      row_1           <= row_0;
    end
  end

  // Stage 2: 6 F2 at both ends, S1, F1(e) + F1(s-1), y S0
  logic [20:0] product_difference;
  logic [21:0] product_total;
  logic [11:0] start_odd;
  logic [31:0] end_cube_2;
  logic [31:0] start_cube_2;
  logic [19:0] sum1_2;
  logic [20:0] f1_total_2;
  logic [20:0] m01_2;
  logic [10:0] start_2;
  logic [10:0] end_2;
  logic [9:0]  row_2;

  assign product_difference = end_product_1 - start_product_1;
  assign product_total      = 22'(end_product_1) + 22'(start_product_1);

  // For s = 0 the start product is zero, so the wrapped 2s - 1 does not matter.
  assign start_odd = {start_1, 1'b1} - 12'd2;

  always_ff @(posedge clk) begin
    if (take[2] & valid[1]) begin
      end_cube_2   <= 32'(end_product_1) * 32'({end_1, 1'b1});
      start_cube_2 <= 32'(start_product_1) * 32'(start_odd);
      sum1_2       <= 20'(product_difference >> 1);
      f1_total_2   <= 21'(product_total >> 1);
      m01_2        <= 21'(row_1) * 21'(count_1);
      start_2      <= start_1;
      end_2        <= end_1;
      row_2        <= row_1;
    end
  end

  // Stage 3: 3 S2, y S1, y^2 S0, S3 in two halves
  logic [31:0] cube_difference;
  logic [29:0] sum2_triple_3;
  logic [29:0] m11_3;
  logic [30:0] m02_3;
  logic [30:0] m30_low_3;
  logic [30:0] m30_high_3;
  logic [19:0] sum1_3;
  logic [20:0] m01_3;
  logic [10:0] start_3;
  logic [10:0] end_3;
  logic [9:0]  row_3;

  assign cube_difference = end_cube_2 - start_cube_2;

  always_ff @(posedge clk) begin
    if (take[3] & valid[2]) begin
      sum2_triple_3 <= 30'(cube_difference >> 1);
      m11_3         <= 30'(row_2) * 30'(sum1_2);
      m02_3         <= 31'(row_2) * 31'(m01_2);
      m30_low_3     <= 31'(f1_total_2) * 31'(sum1_2[9:0]);
      m30_high_3    <= 31'(f1_total_2) * 31'(sum1_2[19:10]);
      sum1_3        <= sum1_2;
      m01_3         <= m01_2;
      start_3       <= start_2;
      end_3         <= end_2;
      row_3         <= row_2;
    end
  end

  // Stage 4: S2, S3, y^2 S1, y^3 S0
  logic [29:0] sum2_4;
  logic [39:0] m30_4;
  logic [39:0] m12_4;
  logic [40:0] m03_4;
  logic [19:0] sum1_4;
  logic [20:0] m01_4;
  logic [29:0] m11_4;
  logic [30:0] m02_4;
  logic [10:0] start_4;
  logic [10:0] end_4;
  logic [9:0]  row_4;

  always_ff @(posedge clk) begin
    if (take[4] & valid[3]) begin
      // 3 S2 is an exact multiple of 3, so multiplying by the inverse of 3
      // modulo 2^30 divides it without a divider.
      sum2_4  <= sum2_triple_3 * INVERSE_3;
      m30_4   <= 40'(m30_low_3) + 40'({m30_high_3, 10'd0});
      m12_4   <= 40'(row_3) * 40'(m11_3);
      m03_4   <= 41'(row_3) * 41'(m02_3);
      sum1_4  <= sum1_3;
      m01_4   <= m01_3;
      m11_4   <= m11_3;
      m02_4   <= m02_3;
      start_4 <= start_3;
      end_4   <= end_3;
      row_4   <= row_3;
    end
  end

  // ==========================================================================
  // Output register
  // ==========================================================================

  // Moments are held at the widths one run can reach. m00 and the extents
  // are formed from the run itself at the output.
  typedef struct packed {
    logic [40:0] m03;
    logic [39:0] m12;
    logic [39:0] m21;
    logic [39:0] m30;
    logic [30:0] m02;
    logic [29:0] m11;
    logic [29:0] m20;
    logic [20:0] m01;
    logic [19:0] m10;
    logic [9:0]  row;
    logic [10:0] run_end;
    logic [10:0] run_start;
  } output_t;

  output_t head;

  // Stage 5: y S2
  always_ff @(posedge clk) begin
    if (take[5] & valid[4]) begin
      head.m03       <= m03_4;
      head.m12       <= m12_4;
      head.m21       <= 40'(row_4) * 40'(sum2_4);
      head.m30       <= m30_4;
      head.m02       <= m02_4;
      head.m11       <= m11_4;
      head.m20       <= sum2_4;
      head.m01       <= m01_4;
      head.m10       <= sum1_4;
      head.row       <= row_4;
      head.run_end   <= end_4;
      head.run_start <= start_4;
    end
  end

  assign ctb_valid = valid[5];

  // ==========================================================================
  // Moment fields
  // ==========================================================================

  logic [10:0] head_count;

  assign head_count = head.run_end - head.run_start + 11'd1;

  assign ctb_mom = {
    49'(head.m03),
    49'(head.m12),
    49'(head.m21),
    50'(head.m30),
    39'(head.m02),
    39'(head.m11),
    40'(head.m20),
    30'(head.m01),
    30'(head.m10),
    21'(head_count)
  };

  // ==========================================================================
  // Extents
  // ==========================================================================

  // Index d in 0..EXT_DIRS/2 whose cosine equals value, or -1
  function automatic int cosine_index(input int value);
    for (int d = 0; d <= EXT_DIRS / 2; d++)
      if (bfe_pkg::proj_c(EXT_DIRS, d) == value)
        return d;
    return -1;
  endfunction

  // Every cosine and sine of the table is one of the cosines of the first
  // quadrant, so only those multiples of x and y are formed.
  logic [23:0] start_multiple [EXT_DIRS/2 + 1];
  logic [23:0] end_multiple   [EXT_DIRS/2 + 1];
  logic [23:0] row_multiple   [EXT_DIRS/2 + 1];

  for (genvar d = 0; d <= EXT_DIRS / 2; d++) begin : g_multiple
    localparam int COS = bfe_pkg::proj_c(EXT_DIRS, d);

    assign start_multiple[d] = 24'(head.run_start) * 24'(COS);
    assign end_multiple[d]   = 24'(head.run_end) * 24'(COS);
    assign row_multiple[d]   = 24'(head.row) * 24'(COS);
  end

  for (genvar k = 0; k < EXT_DIRS; k++) begin : g_direction
    localparam int COS       = bfe_pkg::proj_c(EXT_DIRS, k);
    localparam int SIN       = bfe_pkg::proj_s(EXT_DIRS, k);
    localparam int OFFSET    = bfe_pkg::proj_off(EXT_DIRS, k);
    localparam int X_INDEX   = cosine_index((COS < 0) ? -COS : COS);
    localparam int Y_INDEX   = cosine_index(SIN);

    logic signed [26:0] start_x;
    logic signed [26:0] end_x;
    logic signed [26:0] row_term;
    logic signed [26:0] start_term;
    logic signed [26:0] end_term;
    logic [11:0]        start_projection;
    logic [11:0]        end_projection;

    if (X_INDEX >= 0 && COS >= 0) begin : g_x_shared
      assign start_x = $signed(27'(start_multiple[X_INDEX]));
      assign end_x   = $signed(27'(end_multiple[X_INDEX]));
    end else if (X_INDEX >= 0) begin : g_x_negated
      assign start_x = -$signed(27'(start_multiple[X_INDEX]));
      assign end_x   = -$signed(27'(end_multiple[X_INDEX]));
    end else begin : g_x_own
      assign start_x = $signed(27'(head.run_start)) * 27'(COS);
      assign end_x   = $signed(27'(head.run_end)) * 27'(COS);
    end

    // The offset goes in above the binary point, so one shift gives
    // floor((x C + y S) / 2048) + OFF.
    if (Y_INDEX >= 0) begin : g_y_shared
      assign row_term = $signed(27'(row_multiple[Y_INDEX])) + 27'(OFFSET * 2048);
    end else begin : g_y_own
      assign row_term = $signed(27'(head.row)) * 27'(SIN) + 27'(OFFSET * 2048);
    end

    assign start_term       = start_x + row_term;
    assign end_term         = end_x + row_term;
    assign start_projection = 12'(start_term >>> 11);
    assign end_projection   = 12'(end_term >>> 11);

    if (COS >= 0) begin : g_rising
      assign ctb_ext[24*k +: 12]      = start_projection;
      assign ctb_ext[24*k + 12 +: 12] = end_projection;
    end else begin : g_falling
      assign ctb_ext[24*k +: 12]      = end_projection;
      assign ctb_ext[24*k + 12 +: 12] = start_projection;
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (rst_n) begin
      a_run_order   : assert (!accept || ((mg_start <= mg_end) && (mg_end <= 11'd1279)));
      a_buffer_room : assert (!accept || (buffered != 2'(BUFFER)) || buffer_pop);
      a_pop_valid   : assert (!ctb_pop || ctb_valid);
    end
  end

endmodule
