// ============================================================================
// acc_strip.sv
// One record strip with its datapath slice
// ============================================================================

module acc_strip #(
  parameter int EXT_DIRS = 8,
  parameter int STRIP    = 0
) (
  input  logic        clk,
  input  logic        rst_n,

  // Port command for the next edge
  input  logic        port_men,
  input  logic        port_wen,
  input  logic        port_ren,
  input  logic [8:0]  port_addr,

  // Operation in its issue cycle
  input  logic        issue_new,
  input  logic        issue_run,
  input  logic        issue_merge,
  input  logic        issue_close,
  input  logic        issue_forward,
  input  logic [63:0] contribution,

  // Close beat
  input  logic        beat_select,
  output logic [63:0] beat_word,

  // BIST bus
  input  logic        bist_en,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [8:0]  bist_addr,
  input  logic        bist_wdata,
  input  logic        bist_cmp,
  input  logic        bist_expect,
  output logic        bist_fail
);

  // ==========================================================================
  // Field map
  // ==========================================================================

  function automatic int extent_count();
    int count;
    count = 0;
    for (int e = 0; e < 2 * EXT_DIRS; e++)
      if (bfe_pkg::ext_strip(e) == STRIP)
        count++;
    return count;
  endfunction

  function automatic int first_extent();
    for (int e = 0; e < 2 * EXT_DIRS; e++)
      if (bfe_pkg::ext_strip(e) == STRIP)
        return e;
    return 0;
  endfunction

  localparam int MOMENT_W = (STRIP < bfe_pkg::MOM_N) ? bfe_pkg::mom_width(STRIP) : 0;
  localparam int EXTENTS  = extent_count();
  localparam int FIRST    = first_extent();
  localparam int WIDTH    = MOMENT_W + bfe_pkg::EXT_W * EXTENTS;

  // ==========================================================================
  // Record macro
  // ==========================================================================

  logic [63:0]      din;
  logic [63:0]      dout_q;
  logic [WIDTH-1:0] write_word;
  logic [WIDTH-1:0] combined;
  logic             merge_4;

  // The merge sum goes to the port in the cycle it is formed.
  assign din = merge_4 ? 64'(combined) : 64'(write_word);

  sram_512x64 u_rec (
    .clk         (clk),
    .rst_n       (rst_n),
    .men         (port_men),
    .wen         (port_wen),
    .ren         (port_ren),
    .addr        (port_addr),
    .din         (din),
    .dout_q      (dout_q),
    .bist_en     (bist_en),
    .bist_men    (bist_men),
    .bist_wen    (bist_wen),
    .bist_ren    (bist_ren),
    .bist_addr   (bist_addr),
    .bist_wdata  (bist_wdata),
    .bist_cmp    (bist_cmp),
    .bist_expect (bist_expect),
    .bist_fail   (bist_fail)
  );

  // ==========================================================================
  // Operation stages
  // ==========================================================================

  logic new_1;
  logic run_1;
  logic merge_1;
  logic close_1;
  logic forward_1;
  logic new_2;
  logic run_2;
  logic merge_2;
  logic close_2;
  logic forward_2;
  logic merge_3;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      new_1     <= 1'b0;
      run_1     <= 1'b0;
      merge_1   <= 1'b0;
      close_1   <= 1'b0;
      forward_1 <= 1'b0;
      new_2     <= 1'b0;
      run_2     <= 1'b0;
      merge_2   <= 1'b0;
      close_2   <= 1'b0;
      forward_2 <= 1'b0;
      merge_3   <= 1'b0;
      merge_4   <= 1'b0;
    end else begin
      new_1     <= issue_new;
      run_1     <= issue_run;
      merge_1   <= issue_merge;
      close_1   <= issue_close;
      forward_1 <= issue_forward;
      new_2     <= new_1;
      run_2     <= run_1;
      merge_2   <= merge_1;
      close_2   <= close_1;
      forward_2 <= forward_1;
      merge_3   <= merge_2;
      merge_4   <= merge_3;
    end
  end

  // ==========================================================================
  // Datapath
  // ==========================================================================

  logic [WIDTH-1:0] increment;
  logic [WIDTH-1:0] held_word;
  logic [WIDTH-1:0] read_word;
  logic [WIDTH-1:0] left;
  logic [WIDTH-1:0] right;

  assign read_word = dout_q[WIDTH-1:0];

  // The distribution register changes at the next NEW or RUN issue, which
  // can come before this one has used it, so the strip keeps its own copy.
  // The copy is taken in the issue cycle, when the register has just loaded.
  logic copy_clock;

  clock_gate u_gate_copy (
    .clk    (clk),
    .enable (issue_new | issue_run),
    .gclk   (copy_clock)
  );

  always_ff @(posedge copy_clock) begin
    increment <= contribution[WIDTH-1:0];
  end

  // A record still in flight is taken from the write register. In the last
  // cycle of a merge the write register holds record A and the port returns
  // record B.
  assign left  = (forward_2 | merge_4) ? write_word : read_word;
  assign right = merge_4 ? read_word : increment;

  // Moment add
  if (MOMENT_W > 0) begin : g_moment
    logic [MOMENT_W:0] sum;

    assign sum                    = {1'b0, left[MOMENT_W-1:0]} + {1'b0, right[MOMENT_W-1:0]};
    assign combined[MOMENT_W-1:0] = sum[MOMENT_W-1:0];

    always @(posedge clk) begin
      if (rst_n) begin
        a_moment_width : assert (!(run_2 | merge_4) || !sum[MOMENT_W]);
      end
    end
  end

  // Extent minimum and maximum
  for (genvar j = 0; j < EXTENTS; j++) begin : g_extent
    localparam int LSB     = MOMENT_W + bfe_pkg::EXT_W * j;
    localparam bit MAXIMUM = ((FIRST + j) % 2) == 1;

    logic [11:0] left_extent;
    logic [11:0] right_extent;
    logic        take_left;

    assign left_extent  = left[LSB +: 12];
    assign right_extent = right[LSB +: 12];
    assign take_left    = MAXIMUM ? (left_extent > right_extent) : (left_extent < right_extent);

    assign combined[LSB +: 12] = take_left ? left_extent : right_extent;
  end

  // Write register and close word
  logic write_clock;
  logic hold_clock;

  clock_gate u_gate_write (
    .clk    (clk),
    .enable (new_2 | run_2 | merge_4 | merge_2),
    .gclk   (write_clock)
  );

  clock_gate u_gate_hold (
    .clk    (clk),
    .enable (close_2),
    .gclk   (hold_clock)
  );

  always_ff @(posedge write_clock) begin
    if (new_2)
      write_word <= increment;
    else if (run_2 | merge_4)
      write_word <= combined;
    else
      write_word <= left;
  end

  always_ff @(posedge hold_clock) begin
    held_word <= left;
  end

  assign beat_word = beat_select ? 64'(held_word) : 64'd0;

  // Bits above the last field are never written
  if (WIDTH < 64) begin : g_spare
    logic unused_spare;

    assign unused_spare = ^{dout_q[63:WIDTH], contribution[63:WIDTH]};
  end

endmodule
