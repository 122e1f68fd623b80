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

  localparam int CREDITS = 8;
  localparam int QUEUE   = 5;

  // ==========================================================================
  // Step control
  // ==========================================================================

  // A run passes step A and step B, two cycles each, and every multiplier
  // serves phase 0 and phase 1 of a step. The head takes the first half of
  // a result at the end of phase 0 of step B and the rest one cycle later,
  // so phase 0 of a run in step B waits until the head is free.
  logic phase;
  logic run_a;
  logic run_b;
  logic head_valid;
  logic idle;
  logic step_end;
  logic proceed;
  logic load_first;
  logic load_second;
  logic load_a;
  logic queue_pop;
  logic [2:0] queued;

  assign idle        = ~run_a & ~run_b;
  assign step_end    = phase | idle;
  assign proceed     = ~run_b | ~head_valid | ctb_pop;
  assign load_first  = ~phase & run_b & proceed;
  assign load_second = phase & run_b;
  assign queue_pop   = step_end & (queued != 3'd0);
  assign load_a      = queue_pop;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase      <= 1'b0;
      run_a      <= 1'b0;
      run_b      <= 1'b0;
      head_valid <= 1'b0;
    end else begin
      phase <= ~phase & ~idle & proceed;
      if (step_end) begin
        run_a <= (queued != 3'd0);
        run_b <= run_a;
      end
      if (load_second)
        head_valid <= 1'b1;
      else if (ctb_pop)
        head_valid <= 1'b0;
    end
  end

  assign ctb_valid = head_valid;

  // ==========================================================================
  // Credits and run queue
  // ==========================================================================

  // A run holds a credit from acceptance until the bank pops it. The queue,
  // steps A and B and the head hold the eight runs. While step B hands its
  // run to the head, that run sits in both, so the queue alone also gates
  // acceptance.
  logic       accept;
  logic [3:0] committed;
  logic [2:0] queue_write;
  logic [2:0] queue_read;

  assign mg_ready = (committed != 4'(CREDITS)) & ((queued != 3'(QUEUE)) | queue_pop);
  assign accept   = mg_valid & mg_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      committed <= '0;
    else if (accept & ~ctb_pop)
      committed <= committed + 4'd1;
    else if (ctb_pop & ~accept)
      committed <= committed - 4'd1;
  end

  logic [10:0] queue_start [QUEUE];
  logic [10:0] queue_end   [QUEUE];
  logic [9:0]  queue_row   [QUEUE];

  for (genvar i = 0; i < QUEUE; i++) begin : g_queue
    logic        entry_clock;
    logic [10:0] start_value;
    logic [10:0] end_value;
    logic [9:0]  row_value;

    clock_gate u_gate (
      .clk    (clk),
      .enable (accept && (queue_write == 3'(i))),
      .gclk   (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      start_value <= mg_start;
      end_value   <= mg_end;
      row_value   <= mg_row;
    end

    assign queue_start[i] = start_value;
    assign queue_end[i]   = end_value;
    assign queue_row[i]   = row_value;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_write <= '0;
      queue_read  <= '0;
      queued      <= '0;
    end else begin
      if (accept)
        queue_write <= (queue_write == 3'(QUEUE - 1)) ? 3'd0 : queue_write + 3'd1;
      if (queue_pop)
        queue_read <= (queue_read == 3'(QUEUE - 1)) ? 3'd0 : queue_read + 3'd1;
      if (accept & ~queue_pop)
        queued <= queued + 3'd1;
      else if (queue_pop & ~accept)
        queued <= queued - 3'd1;
    end
  end

  logic [10:0] next_start;
  logic [10:0] next_end;
  logic [9:0]  next_row;

  always_comb begin
    next_start = queue_start[0];
    next_end   = queue_end[0];
    next_row   = queue_row[0];
    for (int i = 1; i < QUEUE; i++) begin
      if (queue_read == 3'(i)) begin
        next_start = queue_start[i];
        next_end   = queue_end[i];
        next_row   = queue_row[i];
      end
    end
  end

  // ==========================================================================
  // Step A
  // ==========================================================================

  logic [10:0] start_a;
  logic [10:0] end_a;
  logic [9:0]  row_a;
  logic        step_a_clock;

  clock_gate u_gate_step_a (
    .clk    (clk),
    .enable (load_a),
    .gclk   (step_a_clock)
  );

  always_ff @(posedge step_a_clock) begin
    start_a <= next_start;
    end_a   <= next_end;
    row_a   <= next_row;
  end

  // Pixel count n and a = floor((n + 1) / 3), which is the third of whichever
  // of n - 1, n and n + 1 is a multiple of 3. v is n - 1, n or n + 1, the
  // two of them that a does not divide.
  logic [10:0] count_a;
  logic [11:0] count_plus;
  logic [8:0]  third;
  logic [1:0]  residue;
  logic [10:0] neighbour;

  assign count_a    = end_a - start_a + 11'd1;
  assign count_plus = 12'(count_a) + 12'd1;
  assign third      = 9'(count_plus / 12'd3);
  assign residue    = 2'(count_plus % 12'd3);
  assign neighbour  = count_a + 11'(residue) - 11'd1;

  // x (x + 1) for x = e in phase 0 and x = s - 1 in phase 1, which is
  // s (s - 1). At s = 0 the decrement stops at 0, giving the same 0.
  logic [10:0] start_prior;
  logic [10:0] square_in;
  logic [20:0] pronic;

  assign start_prior = start_a - 11'(start_a != 11'd0);
  assign square_in   = phase ? start_prior : end_a;
  assign pronic      = 21'(square_in) * 21'(square_in) + 21'(square_in);

  // Small multiplier: y n in phase 0, a v in phase 1
  logic [9:0]  small_left;
  logic [10:0] small_right;
  logic [20:0] small_product;
  logic [20:0] end_product_0;
  logic [20:0] m01_0;
  logic [8:0]  third_0;
  logic [10:0] neighbour_0;
  logic        exact_0;

  assign small_left    = phase ? 10'(third_0) : row_a;
  assign small_right   = phase ? neighbour_0 : count_a;
  assign small_product = 21'(small_left) * 21'(small_right);

  // Phase 0 results, read in phase 1 and in phase 0 of step B
  logic phase_0_clock;

  clock_gate u_gate_phase_0 (
    .clk    (clk),
    .enable (~phase & proceed & run_a),
    .gclk   (phase_0_clock)
  );

  always_ff @(posedge phase_0_clock) begin
    end_product_0 <= pronic;
    m01_0         <= small_product;
    third_0       <= third;
    neighbour_0   <= neighbour;
    exact_0       <= (residue == 2'd1);
  end

  // Phase 1: 2 S1, 2 T and the factor D of 2 S2
  logic [21:0] product_total;
  logic [20:0] product_difference;
  logic [21:0] sum2_factor;

  assign product_total      = 22'(end_product_0) + 22'(pronic);
  assign product_difference = end_product_0 - pronic;

  // 2 S2 = n (2 T - a v) + a when 3 divides n, and n (2 T - a v) otherwise,
  // with T = F1(e) + F1(s-1). Only n + 1 is ever divided by 3.
  assign sum2_factor = product_total - 22'(small_product);

  // ==========================================================================
  // Shared wide multiplier
  // ==========================================================================

  // Phase 0: n D of the run in step B. Phase 1: y (y n) of the run in step A.
  logic [10:0] count_b;
  logic [21:0] sum2_factor_b;
  logic [8:0]  sum2_extra_b;
  logic [10:0] wide_left;
  logic [21:0] wide_right;
  logic [8:0]  wide_extra;
  logic [30:0] wide_product;

  assign wide_left    = phase ? 11'(row_a) : count_b;
  assign wide_right   = phase ? 22'(m01_0) : sum2_factor_b;
  assign wide_extra   = phase ? 9'd0 : sum2_extra_b;
  assign wide_product = 31'(wide_left) * 31'(wide_right) + 31'(wide_extra);

  // ==========================================================================
  // Step B
  // ==========================================================================

  logic [10:0] start_b;
  logic [10:0] end_b;
  logic [9:0]  row_b;
  logic [19:0] m10_b;
  logic [20:0] f1_total_b;
  logic        step_b_load;
  logic        step_b_clock;

  assign step_b_load = phase & run_a;

  clock_gate u_gate_step_b (
    .clk    (clk),
    .enable (step_b_load),
    .gclk   (step_b_clock)
  );

  always_ff @(posedge step_b_clock) begin
    start_b       <= start_a;
    end_b         <= end_a;
    row_b         <= row_a;
    count_b       <= count_a;
    m10_b         <= 20'(product_difference >> 1);
    f1_total_b    <= 21'(product_total >> 1);
    sum2_factor_b <= sum2_factor;
    sum2_extra_b  <= exact_0 ? third_0 : 9'd0;
  end

  // ==========================================================================
  // Head register
  // ==========================================================================

  logic [10:0] head_m00;
  logic [19:0] head_m10;
  logic [20:0] head_m01;
  logic [29:0] head_m20;
  logic [29:0] head_m11;
  logic [30:0] head_m02;
  logic [39:0] head_m30;
  logic [9:0]  head_m30_low;
  logic [29:0] head_m30_high;
  logic [39:0] head_m21;
  logic [39:0] head_m12;
  logic [40:0] head_m03;

  // The wide multiplier delivers y2n at the end of step A and 2 S2 at the
  // end of phase 0 of step B, so one register feeds the row cube product
  // without a select.
  logic [30:0] cube_operand;
  logic        cube_clock;

  clock_gate u_gate_cube (
    .clk    (clk),
    .enable (step_b_load | load_first),
    .gclk   (cube_clock)
  );

  always_ff @(posedge cube_clock) begin
    cube_operand <= wide_product;
  end

  // Row products: y y2n then y 2 S2, y S1 then y (y S1)
  logic [40:0] row_cube;
  logic [39:0] row_square;

  assign row_cube   = 41'(row_b) * 41'(cube_operand);
  assign row_square = 40'(row_b) * 40'(phase ? head_m11 : 30'(m10_b));

  // S3 = S1 T in two halves of S1, the upper one added onto the lower
  logic [9:0]  cube_digit;
  logic [29:0] cube_carry;
  logic [30:0] cube_product;

  assign cube_digit   = phase ? m10_b[19:10] : m10_b[9:0];
  assign cube_carry   = phase ? head_m30[39:10] : 30'd0;
  assign cube_product = 31'(f1_total_b) * 31'(cube_digit) + 31'(cube_carry);

  // The lower ten bits of m30 come with the first half only, the rest of it
  // is written in both halves
  logic first_clock;
  logic second_clock;
  logic m30_clock;

  clock_gate u_gate_first (
    .clk    (clk),
    .enable (load_first),
    .gclk   (first_clock)
  );

  clock_gate u_gate_second (
    .clk    (clk),
    .enable (load_second),
    .gclk   (second_clock)
  );

  clock_gate u_gate_m30 (
    .clk    (clk),
    .enable (load_first | load_second),
    .gclk   (m30_clock)
  );

  always_ff @(posedge first_clock) begin
    head_m00     <= count_b;
    head_m10     <= m10_b;
    head_m01     <= m01_0;
    head_m02     <= cube_operand;
    head_m11     <= row_square[29:0];
    head_m03     <= row_cube;
    head_m30_low <= cube_product[9:0];
  end

  always_ff @(posedge second_clock) begin
    head_m20 <= cube_operand[30:1];
    head_m21 <= row_cube[40:1];
    head_m12 <= row_square;
  end

  always_ff @(posedge m30_clock) begin
    if (load_second)
      head_m30_high <= cube_product[29:0];
    else
      head_m30_high <= 30'(cube_product[30:10]);
  end

  assign head_m30 = {head_m30_high, head_m30_low};

  assign ctb_mom = {
    49'(head_m03),
    49'(head_m12),
    49'(head_m21),
    50'(head_m30),
    39'(head_m02),
    39'(head_m11),
    40'(head_m20),
    30'(head_m01),
    30'(head_m10),
    21'(head_m00)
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

  // Projections of s in phase 0 and of e in phase 1. Every cosine and sine
  // is one of the cosines of the first quadrant, so only those multiples of
  // x and y are formed.
  logic [10:0] project_x;
  logic [23:0] x_multiple   [EXT_DIRS/2 + 1];
  logic [23:0] row_multiple [EXT_DIRS/2 + 1];

  assign project_x = phase ? end_b : start_b;

  for (genvar d = 0; d <= EXT_DIRS / 2; d++) begin : g_multiple
    localparam int COS = bfe_pkg::proj_c(EXT_DIRS, d);

    assign x_multiple[d]   = 24'(project_x) * 24'(COS);
    assign row_multiple[d] = 24'(row_b) * 24'(COS);
  end

  for (genvar k = 0; k < EXT_DIRS; k++) begin : g_direction
    localparam int COS     = bfe_pkg::proj_c(EXT_DIRS, k);
    localparam int SIN     = bfe_pkg::proj_s(EXT_DIRS, k);
    localparam int OFFSET  = bfe_pkg::proj_off(EXT_DIRS, k);
    localparam int X_INDEX = cosine_index((COS < 0) ? -COS : COS);
    localparam int Y_INDEX = cosine_index(SIN);

    logic signed [26:0] x_term;
    logic signed [26:0] row_term;
    logic signed [26:0] term;
    logic [11:0]        projection;
    logic [11:0]        start_projection;
    logic [11:0]        end_projection;

    if (X_INDEX >= 0 && COS >= 0) begin : g_x_shared
      assign x_term = $signed(27'(x_multiple[X_INDEX]));
    end else if (X_INDEX >= 0) begin : g_x_negated
      assign x_term = -$signed(27'(x_multiple[X_INDEX]));
    end else begin : g_x_own
      assign x_term = $signed(27'(project_x)) * 27'(COS);
    end

    // The offset goes in above the binary point, so one shift gives
    // floor((x C + y S) / 2048) + OFF.
    if (Y_INDEX >= 0) begin : g_y_shared
      assign row_term = $signed(27'(row_multiple[Y_INDEX])) + 27'(OFFSET * 2048);
    end else begin : g_y_own
      assign row_term = $signed(27'(row_b)) * 27'(SIN) + 27'(OFFSET * 2048);
    end

    assign term       = x_term + row_term;
    assign projection = 12'(term >>> 11);

    always_ff @(posedge first_clock) begin
      start_projection <= projection;
    end

    // The vertical direction does not depend on x, so one register serves
    // both ends.
    if (COS == 0) begin : g_vertical
      assign end_projection = start_projection;
    end else begin : g_sloped
      always_ff @(posedge second_clock) begin
        end_projection <= projection;
      end
    end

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

  always @(posedge clk) begin
    if (rst_n) begin
      a_run_order  : assert (!accept || ((mg_start <= mg_end) && (mg_end <= 11'd1279)));
      a_queue_room : assert (!accept || (queued != 3'(QUEUE)) || queue_pop);
      a_pop_valid  : assert (!ctb_pop || ctb_valid);
      a_head_order : assert (!load_second || !head_valid);
    end
  end

endmodule
