// ============================================================================
// labeler_match.sv
// Previous-row fetch and overlap scan of current runs
// ============================================================================

module labeler_match (
  input  logic        clk,
  input  logic        rst_n,

  // Run queue head
  input  logic        run_valid,
  input  logic [1:0]  run_kind,
  input  logic [10:0] run_start,
  input  logic [10:0] run_end,
  output logic        run_pop,

  // Previous row buffer
  input  logic [9:0]  prev_count,
  input  logic        restart,
  output logic        prev_read,
  output logic [8:0]  prev_addr,
  input  logic [31:0] prev_data,
  output logic        fetch_idle,

  // Linked lookup of the head label
  output logic [8:0]  look_label,
  input  logic        look_linked,

  // Items to the union stage
  input  logic        item_space,
  output logic        item_push,
  output logic [1:0]  item_kind,
  output logic        item_first,
  output logic        item_last,
  output logic [10:0] item_start,
  output logic [10:0] item_end,
  output logic [8:0]  item_label,
  output logic        item_linked,
  output logic        busy
);

  import bfe_pkg::*;

  localparam logic [1:0] ITEM_PAIR  = 2'd0;
  localparam logic [1:0] ITEM_NEW   = 2'd1;
  localparam logic [1:0] ITEM_ROW   = 2'd2;
  localparam logic [1:0] ITEM_FRAME = 2'd3;
  localparam int         DEPTH      = 4;

  // --------------------------------------------------------------------------
  // Previous-run queue
  // --------------------------------------------------------------------------
  logic [10:0] prev_start      [DEPTH];
  logic [11:0] prev_end_plus   [DEPTH];
  logic [8:0]  prev_label      [DEPTH];
  logic [2:0]  prev_held;
  logic [9:0]  fetch_pointer;
  logic        fetch_stage1;
  logic        fetch_stage2;
  logic        blocked;
  logic        fetch_done;
  logic [2:0]  in_flight;
  logic [1:0]  pops;
  logic [2:0]  kept;

  assign in_flight  = {2'b00, fetch_stage1} + {2'b00, fetch_stage2};
  assign fetch_idle = !fetch_stage1 && !fetch_stage2;
  assign fetch_done = (fetch_pointer == prev_count) && fetch_idle;
  assign prev_read  = !blocked && !restart && (fetch_pointer != prev_count)
                      && (prev_held + in_flight < 3'(DEPTH));
  assign prev_addr  = fetch_pointer[8:0];
  assign kept       = prev_held - {1'b0, pops};

  // Fetched entry, written behind the kept ones
  logic [10:0] fetch_start;
  logic [11:0] fetch_end_plus;
  logic [8:0]  fetch_label;

  assign fetch_start    = prev_data[19:9];
  assign fetch_end_plus = {1'b0, prev_data[30:20]} + 12'd1;
  assign fetch_label    = prev_data[8:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_stage1 <= 1'b0;
      fetch_stage2 <= 1'b0;
      prev_held    <= '0;
    end else if (restart) begin
      fetch_stage1 <= 1'b0;
      fetch_stage2 <= 1'b0;
      prev_held    <= '0;
    end else begin
      fetch_stage1 <= prev_read;
      fetch_stage2 <= fetch_stage1;
      prev_held    <= kept + {2'b00, fetch_stage2};
    end
  end

  logic fetch_clock;

  // The gates also open during reset, so that a reset that is already low
  // at start-up is taken at a clock edge
  clock_gate u_gate_fetch (
    .clk    (clk),
    .enable (!rst_n || restart || prev_read),
    .gclk   (fetch_clock)
  );

  always_ff @(posedge fetch_clock or negedge rst_n) begin
    if (!rst_n)
      fetch_pointer <= '0;
    else if (restart)
      fetch_pointer <= '0;
    else
      fetch_pointer <= fetch_pointer + 10'd1;
  end

  // An entry is clocked when the queue shifts into it by the scan's pops or
  // the fetch fills it
  for (genvar i = 0; i < DEPTH; i++) begin : g_prev
    logic        shift_in;
    logic        fetch_fill;
    logic        entry_clock;
    logic [10:0] shift_start;
    logic [11:0] shift_end_plus;
    logic [8:0]  shift_label;
    logic [10:0] start_value;
    logic [11:0] end_plus_value;
    logic [8:0]  label_value;

    if (i + 2 < DEPTH) begin : g_shift
      assign shift_in       = (pops == 2'd1) || (pops == 2'd2);
      assign shift_start    = (pops == 2'd1) ? prev_start[i + 1] : prev_start[i + 2];
      assign shift_end_plus = (pops == 2'd1) ? prev_end_plus[i + 1] : prev_end_plus[i + 2];
      assign shift_label    = (pops == 2'd1) ? prev_label[i + 1] : prev_label[i + 2];
    end else if (i + 1 < DEPTH) begin : g_shift_one
      assign shift_in       = (pops == 2'd1);
      assign shift_start    = prev_start[i + 1];
      assign shift_end_plus = prev_end_plus[i + 1];
      assign shift_label    = prev_label[i + 1];
    end else begin : g_tail
      assign shift_in       = 1'b0;
      assign shift_start    = fetch_start;
      assign shift_end_plus = fetch_end_plus;
      assign shift_label    = fetch_label;
    end

    // The fetch fills the entry at kept, compared as prev_held - i == pops so
    // that the late pops come last
    assign fetch_fill = fetch_stage2 && ((prev_held - 3'(i)) == {1'b0, pops});

    clock_gate u_gate (
      .clk    (clk),
      .enable (!rst_n || (!restart && (shift_in || fetch_fill))),
      .gclk   (entry_clock)
    );

    always_ff @(posedge entry_clock or negedge rst_n) begin
      if (!rst_n) begin
        start_value    <= '0;
        end_plus_value <= '0;
        label_value    <= '0;
      end else if (fetch_fill) begin
        start_value    <= fetch_start;
        end_plus_value <= fetch_end_plus;
        label_value    <= fetch_label;
      end else begin
        start_value    <= shift_start;
        end_plus_value <= shift_end_plus;
        label_value    <= shift_label;
      end
    end

    assign prev_start[i]    = start_value;
    assign prev_end_plus[i] = end_plus_value;
    assign prev_label[i]    = label_value;
  end

  // --------------------------------------------------------------------------
  // Current run
  // --------------------------------------------------------------------------
  logic        run_held;
  logic [10:0] cur_start;
  logic [10:0] cur_end;
  logic [11:0] cur_end_plus;
  logic        cur_overlap;
  logic        consume;

  logic        head0;
  logic        head1;
  logic        left0;
  logic        left1;
  logic        right0;
  logic        right1;
  logic        beyond0;

  assign head0   = (prev_held != 3'd0);
  assign head1   = (prev_held > 3'd1);
  assign left0   = prev_end_plus[0] < {1'b0, cur_start};
  assign left1   = prev_end_plus[1] < {1'b0, cur_start};
  assign right0  = {1'b0, prev_start[0]} > cur_end_plus;
  assign right1  = {1'b0, prev_start[1]} > cur_end_plus;
  assign beyond0 = prev_end_plus[0] > cur_end_plus;

  assign look_label = prev_label[0];
  assign busy       = run_held || blocked;

  // Overlap scan, one item per cycle. A previous run that ends past the
  // current run also ends the current run's scan, and one that ends inside it
  // is last when the next previous run lies to the right.
  always_comb begin
    pops        = 2'd0;
    consume     = 1'b0;
    item_push   = 1'b0;
    item_kind   = ITEM_PAIR;
    item_first  = !cur_overlap;
    item_last   = 1'b0;
    item_start  = cur_start;
    item_end    = cur_end;
    item_label  = prev_label[0];
    item_linked = look_linked;
    run_pop     = 1'b0;

    if (run_held && !blocked) begin
      if (head0 && left0) begin
        pops = (head1 && left1) ? 2'd2 : 2'd1;
      end else if (head0 && !right0) begin
        if (item_space) begin
          if (beyond0) begin
            item_push = 1'b1;
            item_last = 1'b1;
            consume   = 1'b1;
          end else if (head1) begin
            item_push = 1'b1;
            item_last = right1;
            consume   = right1;
            pops      = 2'd1;
          end else if (fetch_done) begin
            item_push = 1'b1;
            item_last = 1'b1;
            consume   = 1'b1;
            pops      = 2'd1;
          end
        end
      end else if (head0 || fetch_done) begin
        if (item_space) begin
          item_push   = 1'b1;
          item_kind   = ITEM_NEW;
          item_first  = 1'b1;
          item_last   = 1'b1;
          item_linked = 1'b0;
          consume     = 1'b1;
        end
      end
    end

    // Next run, or the row or frame marker once every run is scanned
    if (!blocked && run_valid) begin
      if (run_kind == TOK_RUN) begin
        if (!run_held || consume)
          run_pop = 1'b1;
      end else if (!run_held && item_space) begin
        run_pop     = 1'b1;
        item_push   = 1'b1;
        item_kind   = (run_kind == TOK_FRAME_END) ? ITEM_FRAME : ITEM_ROW;
        item_first  = 1'b1;
        item_last   = 1'b1;
        item_start  = run_start;
        item_end    = run_end;
        item_linked = 1'b0;
      end
    end
  end

  logic run_load;
  logic run_clock;

  assign run_load = run_pop && (run_kind == TOK_RUN);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_held    <= 1'b0;
      cur_overlap <= 1'b0;
      blocked     <= 1'b0;
    end else begin
      if (run_load) begin
        run_held    <= 1'b1;
        cur_overlap <= 1'b0;
      end else if (consume) begin
        run_held    <= 1'b0;
        cur_overlap <= 1'b0;
      end else if (item_push) begin
        cur_overlap <= 1'b1;
      end

      if (restart)
        blocked <= 1'b0;
      else if (run_pop && run_kind != TOK_RUN)
        blocked <= 1'b1;
    end
  end

  clock_gate u_gate_run (
    .clk    (clk),
    .enable (!rst_n || run_load),
    .gclk   (run_clock)
  );

  always_ff @(posedge run_clock or negedge rst_n) begin
    if (!rst_n) begin
      cur_start    <= '0;
      cur_end      <= '0;
      cur_end_plus <= '0;
    end else begin
      cur_start    <= run_start;
      cur_end      <= run_end;
      cur_end_plus <= {1'b0, run_end} + 12'd1;
    end
  end

  always @(posedge clk) begin
    if (rst_n) begin
      a_entry_spare  : assert (!fetch_stage2 || !prev_data[31]);
      a_marker_alone : assert (!(run_pop && run_kind != TOK_RUN) || !run_held);
      a_new_alone    : assert (!(item_push && item_kind == ITEM_NEW) || !cur_overlap);
    end
  end

endmodule
