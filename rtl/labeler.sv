// ============================================================================
// labeler.sv
// Run labeling with union-find and close detection
// ============================================================================

module labeler (
  input  logic        clk,
  input  logic        rst_n,

  // Run tokens
  input  logic        tok_valid,
  output logic        tok_ready,
  input  logic [1:0]  tok_kind,
  input  logic [10:0] tok_start,
  input  logic [10:0] tok_end,
  input  logic [9:0]  tok_row,
  input  logic [7:0]  tok_frame,

  // Runs to the moment generator
  output logic        mg_valid,
  input  logic        mg_ready,
  output logic [10:0] mg_start,
  output logic [10:0] mg_end,
  output logic [9:0]  mg_row,

  // Bank operations
  output logic        op_valid,
  input  logic        op_ready,
  output logic [1:0]  op_kind,
  output logic [8:0]  op_label_a,
  output logic [8:0]  op_label_b,
  input  logic        free_valid,
  input  logic [8:0]  free_label,

  // Close queue
  output logic        cq_valid,
  input  logic        cq_ready,
  output logic [8:0]  cq_label,
  output logic [9:0]  cq_row,
  output logic [7:0]  cq_frame,
  output logic        cq_last,

  // Events and status
  output logic        ev_row_ovf,
  output logic        ev_label_ovf,
  output logic        ev_dsc_stall,
  output logic        frame_busy,
  output logic        line_done,
  output logic [15:0] line_cycles,
  output logic        frame_done,

  // BIST
  input  logic        bist_en,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [8:0]  bist_addr,
  input  logic        bist_wdata,
  input  logic        bist_cmp,
  input  logic [2:0]  bist_expect,
  output logic [2:0]  bist_fail
);

  import bfe_pkg::*;

  localparam int RUN_DEPTH  = 4;
  localparam int MG_DEPTH   = 2;
  localparam int OP_DEPTH   = 8;
  localparam int ROW_LIMIT  = 512;

  // ==========================================================================
  // Token intake
  // ==========================================================================
  logic        accept;
  logic        is_run;
  logic        is_marker;
  logic        run_kept;
  logic        intake_hold;
  logic [9:0]  row_runs;
  logic        run_push;
  logic [23:0] run_push_data;
  logic [23:0] run_head;
  logic [2:0]  run_count;
  logic        run_pop;
  logic        mg_push;
  logic [31:0] mg_head;
  logic [1:0]  mg_count;
  logic        mg_take;

  // A FRAME_END that arrives inside a row is split into a ROW_END, queued at
  // once, and the FRAME_END itself, queued when that row end completes. The
  // vectors then see every frame end right after a row end.
  logic        row_open;
  logic        frame_pending;
  logic [9:0]  pending_row;
  logic [7:0]  pending_frame;
  logic        split_end;
  logic        late_frame_end;
  logic        swap;

  assign tok_ready      = !intake_hold && (run_count < 3'(RUN_DEPTH)) && (mg_count < 2'(MG_DEPTH));
  assign accept         = tok_valid && tok_ready;
  assign is_run         = (tok_kind == TOK_RUN);
  assign is_marker      = (tok_kind == TOK_ROW_END) || (tok_kind == TOK_FRAME_END);
  assign split_end      = accept && (tok_kind == TOK_FRAME_END) && row_open;
  assign late_frame_end = swap && frame_pending;
  assign run_kept       = (row_runs < 10'(ROW_LIMIT));
  assign run_push       = (accept && ((is_run && run_kept) || is_marker)) || late_frame_end;
  assign mg_push        = accept && is_run && run_kept;

  always_comb begin
    if (late_frame_end)
      run_push_data = {TOK_FRAME_END, 1'b0, pending_row, 3'b000, pending_frame};
    else if (is_run)
      run_push_data = {tok_kind, tok_start, tok_end};
    else if (split_end)
      run_push_data = {TOK_ROW_END, 1'b0, tok_row, 3'b000, tok_frame};
    else
      run_push_data = {tok_kind, 1'b0, tok_row, 3'b000, tok_frame};
  end

  labeler_fifo #(.WIDTH(24), .DEPTH(RUN_DEPTH)) u_runs (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (run_push),
    .push_data (run_push_data),
    .pop       (run_pop),
    .head      (run_head),
    .count     (run_count)
  );

  labeler_fifo #(.WIDTH(32), .DEPTH(MG_DEPTH)) u_moments (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (mg_push),
    .push_data ({tok_start, tok_end, tok_row}),
    .pop       (mg_take),
    .head      (mg_head),
    .count     (mg_count)
  );

  assign mg_valid = (mg_count != 2'd0);
  assign mg_start = mg_head[31:21];
  assign mg_end   = mg_head[20:10];
  assign mg_row   = mg_head[9:0];
  assign mg_take  = mg_valid && mg_ready;

  // ==========================================================================
  // Overlap scan and items
  // ==========================================================================
  logic        frame_mode;
  logic        cur_sel;
  logic [9:0]  prev_count;
  logic [9:0]  cur_count;
  logic        prev_read;
  logic [8:0]  prev_addr;
  logic [31:0] prev_data;
  logic [31:0] row0_dout;
  logic [31:0] row1_dout;
  logic        fetch_idle;
  logic [8:0]  look_label;
  logic        look_linked;
  logic        match_busy;

  logic        item_space;
  logic        item_push;
  logic [1:0]  item_kind;
  logic        item_first;
  logic        item_last;
  logic [10:0] item_start;
  logic [10:0] item_end;
  logic [8:0]  item_label;
  logic        item_linked;
  logic        items_empty;

  assign prev_data = cur_sel ? row0_dout : row1_dout;

  labeler_match u_match (
    .clk         (clk),
    .rst_n       (rst_n),
    .run_valid   (run_count != 3'd0),
    .run_kind    (run_head[23:22]),
    .run_start   (run_head[21:11]),
    .run_end     (run_head[10:0]),
    .run_pop     (run_pop),
    .prev_count  (prev_count),
    .restart     (swap),
    .prev_read   (prev_read),
    .prev_addr   (prev_addr),
    .prev_data   (prev_data),
    .fetch_idle  (fetch_idle),
    .look_label  (look_label),
    .look_linked (look_linked),
    .item_space  (item_space),
    .item_push   (item_push),
    .item_kind   (item_kind),
    .item_first  (item_first),
    .item_last   (item_last),
    .item_start  (item_start),
    .item_end    (item_end),
    .item_label  (item_label),
    .item_linked (item_linked),
    .busy        (match_busy)
  );

  // Parent table port, registered requests of the union stage
  logic        write_valid;
  logic [8:0]  write_label;
  logic [8:0]  write_parent;
  logic [3:0]  write_rank;
  logic [3:0]  write_root_rank;
  logic        write_root_rank_ok;
  logic        write_absorb;
  logic        write_new;
  logic        find_request;
  logic [8:0]  find_label;
  logic        fetch_request;
  logic [8:0]  fetch_label;
  logic        find_grant;
  logic        fetch_grant;
  logic        fetch_return;
  logic        find_return;
  logic [15:0] parent_dout;
  logic [8:0]  return_parent;
  logic [3:0]  return_rank;
  logic        return_parent_linked;
  logic        linked_b;
  logic        read1_valid;
  logic [8:0]  read1_label;
  logic        read1_find;
  logic        read2_valid;
  logic [8:0]  read2_label;
  logic        read2_find;

  logic        head_pop;
  logic [1:0]  head_kind;
  logic        head_first;
  logic        head_last;
  logic [10:0] head_start;
  logic [10:0] head_end;
  logic [8:0]  head_label;
  logic        head_linked;
  logic        head_parent_valid;
  logic [8:0]  head_parent;
  logic [3:0]  head_rank;
  logic        head_parent_linked;
  logic        head_root_rank_valid;
  logic [3:0]  head_root_rank;

  labeler_items #(.DEPTH(4)) u_items (
    .clk                  (clk),
    .rst_n                (rst_n),
    .push                 (item_push),
    .push_kind            (item_kind),
    .push_first           (item_first),
    .push_last            (item_last),
    .push_start           (item_start),
    .push_end             (item_end),
    .push_label           (item_label),
    .push_linked          (item_linked),
    .space                (item_space),
    .empty                (items_empty),
    .pop                  (head_pop),
    .head_kind            (head_kind),
    .head_first           (head_first),
    .head_last            (head_last),
    .head_start           (head_start),
    .head_end             (head_end),
    .head_label           (head_label),
    .head_linked          (head_linked),
    .head_parent_valid    (head_parent_valid),
    .head_parent          (head_parent),
    .head_rank            (head_rank),
    .head_parent_linked   (head_parent_linked),
    .head_root_rank_valid (head_root_rank_valid),
    .head_root_rank       (head_root_rank),
    .write_valid          (write_valid),
    .write_label          (write_label),
    .write_parent         (write_parent),
    .write_rank           (write_rank),
    .write_root_rank      (write_root_rank),
    .write_root_rank_ok   (write_root_rank_ok),
    .write_absorb         (write_absorb),
    .fetch_request        (fetch_request),
    .fetch_label          (fetch_label),
    .fetch_grant          (fetch_grant),
    .return_valid         (fetch_return),
    .return_label         (read2_label),
    .return_parent        (return_parent),
    .return_rank          (return_rank),
    .return_parent_linked (return_parent_linked)
  );

  // ==========================================================================
  // Union stage
  // ==========================================================================
  logic        label_valid;
  logic [8:0]  new_label;
  logic        labels_exhausted;
  logic        take;
  logic        carry_valid;
  logic [8:0]  carry_label;
  logic [8:0]  carry_source;
  logic        carry_force;
  logic        op_space;
  logic        op_push;
  logic [1:0]  op_push_kind;
  logic [8:0]  op_push_a;
  logic [8:0]  op_push_b;
  logic        row_write;
  logic [31:0] row_data;
  logic        marker;
  logic        marker_frame;
  logic [9:0]  marker_row;
  logic [7:0]  marker_frame_number;
  logic        union_busy;

  labeler_union u_union (
    .clk                  (clk),
    .rst_n                (rst_n),
    .head_valid           (!items_empty),
    .head_kind            (head_kind),
    .head_first           (head_first),
    .head_last            (head_last),
    .head_start           (head_start),
    .head_end             (head_end),
    .head_label           (head_label),
    .head_linked          (head_linked),
    .head_parent_valid    (head_parent_valid),
    .head_parent          (head_parent),
    .head_rank            (head_rank),
    .head_parent_linked   (head_parent_linked),
    .head_root_rank_valid (head_root_rank_valid),
    .head_root_rank       (head_root_rank),
    .pop                  (head_pop),
    .label_valid          (label_valid),
    .new_label            (new_label),
    .labels_exhausted     (labels_exhausted),
    .take                 (take),
    .write_valid          (write_valid),
    .write_label          (write_label),
    .write_parent         (write_parent),
    .write_rank           (write_rank),
    .write_root_rank      (write_root_rank),
    .write_root_rank_ok   (write_root_rank_ok),
    .write_absorb         (write_absorb),
    .write_new            (write_new),
    .carry_valid          (carry_valid),
    .carry_label          (carry_label),
    .carry_source         (carry_source),
    .carry_force          (carry_force),
    .find_request         (find_request),
    .find_label           (find_label),
    .find_grant           (find_grant),
    .find_return          (find_return),
    .return_parent        (return_parent),
    .return_rank          (return_rank),
    .return_parent_linked (return_parent_linked),
    .op_space             (op_space),
    .op_push              (op_push),
    .op_kind              (op_push_kind),
    .op_label_a           (op_push_a),
    .op_label_b           (op_push_b),
    .row_write            (row_write),
    .row_data             (row_data),
    .marker               (marker),
    .marker_frame         (marker_frame),
    .marker_row           (marker_row),
    .marker_frame_number  (marker_frame_number),
    .marker_done          (swap),
    .busy                 (union_busy),
    .label_overflow       (ev_label_ovf)
  );

  // ==========================================================================
  // Parent table
  // ==========================================================================
  logic        parent_men;
  logic [8:0]  parent_addr;

  // Writes first, then finds, then prefetch reads
  assign find_grant  = !write_valid && find_request;
  assign fetch_grant = !write_valid && !find_request && fetch_request;
  assign parent_men  = write_valid || find_request || fetch_request;
  assign parent_addr = write_valid  ? write_label :
                       find_request ? find_label  : fetch_label;

  sram_512x16 u_parent (
    .clk         (clk),
    .rst_n       (rst_n),
    .men         (parent_men),
    .wen         (write_valid),
    .ren         (!write_valid),
    .addr        (parent_addr),
    .din         ({3'b000, write_rank, write_parent}),
    .dout_q      (parent_dout),
    .bist_en     (bist_en),
    .bist_men    (bist_men),
    .bist_wen    (bist_wen),
    .bist_ren    (bist_ren),
    .bist_addr   (bist_addr),
    .bist_wdata  (bist_wdata),
    .bist_cmp    (bist_cmp),
    .bist_expect (bist_expect[2]),
    .bist_fail   (bist_fail[2])
  );

  // Reads in flight. Read data that a later write made stale finds no slot
  // waiting for it, because every write is applied to the items before a
  // return and a slot only asks again after that.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read1_valid  <= 1'b0;
      read1_label  <= '0;
      read1_find   <= 1'b0;
      read2_valid  <= 1'b0;
      read2_label  <= '0;
      read2_find   <= 1'b0;
    end else begin
      read1_valid  <= find_grant || fetch_grant;
      read1_label  <= parent_addr;
      read1_find   <= find_grant;
      read2_valid  <= read1_valid;
      read2_label  <= read1_label;
      read2_find   <= read1_find;
    end
  end

  assign return_parent        = parent_dout[8:0];
  assign return_rank          = parent_dout[12:9];
  assign fetch_return         = read2_valid && !read2_find;
  assign find_return          = read2_valid && read2_find;
  assign return_parent_linked = linked_b || (write_valid && write_absorb && write_label == return_parent);

  // ==========================================================================
  // Label state and allocation
  // ==========================================================================
  logic [15:0] free_groups;
  logic [15:0] free_select;
  logic [31:0] free_word;
  logic [15:0] close_groups;
  logic [15:0] close_select;
  logic [31:0] close_word;

  labeler_vectors u_vectors (
    .clk           (clk),
    .rst_n         (rst_n),
    .write_valid   (write_valid),
    .write_label   (write_label),
    .write_absorb  (write_absorb),
    .write_new     (write_new),
    .carry_valid   (carry_valid),
    .carry_label   (carry_label),
    .carry_source  (carry_source),
    .carry_force   (carry_force),
    .release_valid (free_valid),
    .release_label (free_label),
    .swap          (swap),
    .look_a        (look_label),
    .linked_a      (look_linked),
    .look_b        (return_parent),
    .linked_b      (linked_b),
    .free_groups   (free_groups),
    .free_select   (free_select),
    .free_word     (free_word),
    .close_groups  (close_groups),
    .close_select  (close_select),
    .close_word    (close_word),
    .check_valid   (cq_valid && cq_ready),
    .check_label   (cq_label)
  );

  labeler_alloc u_alloc (
    .clk         (clk),
    .rst_n       (rst_n),
    .free_groups (free_groups),
    .free_select (free_select),
    .free_word   (free_word),
    .refresh     (free_valid || swap),
    .take        (take),
    .label_valid (label_valid),
    .label       (new_label),
    .exhausted   (labels_exhausted)
  );

  // ==========================================================================
  // Bank operations
  // ==========================================================================
  logic [19:0] op_head;
  logic [3:0]  op_count;
  logic        op_take;
  logic [4:0]  credit;
  logic        op_needs_run;

  // The union stage pushes one cycle after its decision
  assign op_space = ({1'b0, op_count} + {4'd0, op_push}) < 5'(OP_DEPTH);

  labeler_fifo #(.WIDTH(20), .DEPTH(OP_DEPTH)) u_ops (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (op_push),
    .push_data ({op_push_kind, op_push_a, op_push_b}),
    .pop       (op_take),
    .head      (op_head),
    .count     (op_count)
  );

  // NEW, RUN and DROP pop a contribution, so each waits until its run has
  // gone to the moment generator
  assign op_kind      = op_head[19:18];
  assign op_label_a   = op_head[17:9];
  assign op_label_b   = op_head[8:0];
  assign op_needs_run = (op_kind != OP_MERGE);
  assign op_valid     = (op_count != 4'd0) && (!op_needs_run || credit != 5'd0);
  assign op_take      = op_valid && op_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      credit <= '0;
    else
      credit <= credit + 5'(mg_take) - 5'(op_take && op_needs_run);
  end

  // ==========================================================================
  // Row buffers
  // ==========================================================================
  sram_512x32 u_row0 (
    .clk         (clk),
    .rst_n       (rst_n),
    .men         (cur_sel ? prev_read : row_write),
    .wen         (!cur_sel && row_write),
    .ren         (cur_sel && prev_read),
    .addr        (cur_sel ? prev_addr : cur_count[8:0]),
    .din         (row_data),
    .dout_q      (row0_dout),
    .bist_en     (bist_en),
    .bist_men    (bist_men),
    .bist_wen    (bist_wen),
    .bist_ren    (bist_ren),
    .bist_addr   (bist_addr),
    .bist_wdata  (bist_wdata),
    .bist_cmp    (bist_cmp),
    .bist_expect (bist_expect[0]),
    .bist_fail   (bist_fail[0])
  );

  sram_512x32 u_row1 (
    .clk         (clk),
    .rst_n       (rst_n),
    .men         (cur_sel ? row_write : prev_read),
    .wen         (cur_sel && row_write),
    .ren         (!cur_sel && prev_read),
    .addr        (cur_sel ? cur_count[8:0] : prev_addr),
    .din         (row_data),
    .dout_q      (row1_dout),
    .bist_en     (bist_en),
    .bist_men    (bist_men),
    .bist_wen    (bist_wen),
    .bist_ren    (bist_ren),
    .bist_addr   (bist_addr),
    .bist_wdata  (bist_wdata),
    .bist_cmp    (bist_cmp),
    .bist_expect (bist_expect[1]),
    .bist_fail   (bist_fail[1])
  );

  // ==========================================================================
  // Row and frame end
  // ==========================================================================
  logic        row_end_active;
  logic        close_busy;

  labeler_close u_close (
    .clk          (clk),
    .rst_n        (rst_n),
    .start        (marker),
    .frame_end    (marker_frame),
    .row          (marker_row),
    .frame        (marker_frame_number),
    .ops_drained  (op_count == 4'd0),
    .busy         (close_busy),
    .close_groups (close_groups),
    .close_select (close_select),
    .close_word   (close_word),
    .cq_valid     (cq_valid),
    .cq_ready     (cq_ready),
    .cq_label     (cq_label),
    .cq_row       (cq_row),
    .cq_frame     (cq_frame),
    .cq_last      (cq_last),
    .stall_event  (ev_dsc_stall)
  );

  // The swap waits for the last closes and for the bank to take every
  // operation of the row
  assign swap = row_end_active && !close_busy && (op_count == 4'd0) && fetch_idle;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_end_active <= 1'b0;
      frame_mode     <= 1'b0;
      cur_sel        <= 1'b0;
      intake_hold    <= 1'b0;
      ev_row_ovf     <= 1'b0;
      row_open       <= 1'b0;
      frame_pending  <= 1'b0;
    end else begin
      if (split_end)
        frame_pending <= 1'b1;
      else if (late_frame_end)
        frame_pending <= 1'b0;

      if (swap)
        row_open <= 1'b0;
      else if (accept && is_run)
        row_open <= 1'b1;

      ev_row_ovf <= accept && is_run && (row_runs == 10'(ROW_LIMIT));

      if (marker) begin
        row_end_active <= 1'b1;
        frame_mode     <= marker_frame;
      end else if (swap) begin
        row_end_active <= 1'b0;
      end

      if (swap) begin
        cur_sel     <= !cur_sel;
        intake_hold <= frame_pending;
      end else if (accept && is_marker) begin
        intake_hold <= 1'b1;
      end
    end
  end

  // Row counters and the held frame end
  logic run_counted;
  logic pending_clock;
  logic prev_count_clock;
  logic cur_count_clock;
  logic row_runs_clock;

  assign run_counted = accept && is_run && (row_runs <= 10'(ROW_LIMIT));

  // The gates also open during reset, so that a reset that is already low
  // at start-up is taken at a clock edge
  clock_gate u_gate_pending (
    .clk    (clk),
    .enable (!rst_n || split_end),
    .gclk   (pending_clock)
  );

  clock_gate u_gate_prev_count (
    .clk    (clk),
    .enable (!rst_n || swap),
    .gclk   (prev_count_clock)
  );

  clock_gate u_gate_cur_count (
    .clk    (clk),
    .enable (!rst_n || swap || row_write),
    .gclk   (cur_count_clock)
  );

  clock_gate u_gate_row_runs (
    .clk    (clk),
    .enable (!rst_n || swap || run_counted),
    .gclk   (row_runs_clock)
  );

  always_ff @(posedge pending_clock or negedge rst_n) begin
    if (!rst_n) begin
      pending_row   <= '0;
      pending_frame <= '0;
    end else begin
      pending_row   <= tok_row;
      pending_frame <= tok_frame;
    end
  end

  always_ff @(posedge prev_count_clock or negedge rst_n) begin
    if (!rst_n)
      prev_count <= '0;
    else
      prev_count <= frame_mode ? 10'd0 : cur_count;
  end

  always_ff @(posedge cur_count_clock or negedge rst_n) begin
    if (!rst_n)
      cur_count <= '0;
    else if (swap)
      cur_count <= '0;
    else
      cur_count <= cur_count + 10'd1;
  end

  always_ff @(posedge row_runs_clock or negedge rst_n) begin
    if (!rst_n)
      row_runs <= '0;
    else if (swap)
      row_runs <= '0;
    else
      row_runs <= row_runs + 10'd1;
  end

  // ==========================================================================
  // Line cycles and frame status
  // ==========================================================================
  logic        row_active;
  logic [15:0] cycle_count;
  logic        pipe_busy;
  logic        row_start;

  // Cycles with no token offered and nothing in the pipeline are not counted
  assign pipe_busy = (run_count != 3'd0) || match_busy || !items_empty || union_busy || op_push
                     || (op_count != 4'd0) || (mg_count != 2'd0) || row_end_active;
  assign row_start = accept && (is_run || tok_kind == TOK_ROW_END) && !row_active;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_active <= 1'b0;
      line_done  <= 1'b0;
      frame_done <= 1'b0;
      frame_busy <= 1'b0;
    end else begin
      line_done  <= swap && !frame_mode;
      frame_done <= swap && frame_mode;

      if (swap)
        row_active <= 1'b0;
      else if (row_start)
        row_active <= 1'b1;

      if (swap && frame_mode)
        frame_busy <= 1'b0;
      else if (accept)
        frame_busy <= 1'b1;
    end
  end

  logic cycle_step;
  logic cycle_clock;
  logic line_cycles_clock;

  assign cycle_step = row_active && (pipe_busy || tok_valid) && (cycle_count != 16'hffff);

  clock_gate u_gate_cycles (
    .clk    (clk),
    .enable (!rst_n || swap || row_start || cycle_step),
    .gclk   (cycle_clock)
  );

  clock_gate u_gate_line_cycles (
    .clk    (clk),
    .enable (!rst_n || (swap && !frame_mode)),
    .gclk   (line_cycles_clock)
  );

  always_ff @(posedge cycle_clock or negedge rst_n) begin
    if (!rst_n)
      cycle_count <= '0;
    else if (swap)
      cycle_count <= '0;
    else if (row_start)
      cycle_count <= 16'd1;
    else
      cycle_count <= cycle_count + 16'd1;
  end

  always_ff @(posedge line_cycles_clock or negedge rst_n) begin
    if (!rst_n)
      line_cycles <= '0;
    else
      line_cycles <= (cycle_count == 16'hffff) ? cycle_count : cycle_count + 16'd1;
  end

  // Invariants
  always @(posedge clk) begin
    if (rst_n) begin
      a_row_room    : assert (!row_write || cur_count < 10'(ROW_LIMIT));
      a_swap_quiet  : assert (!swap || (!row_write && !op_push && !marker));
      a_op_room     : assert (!op_push || op_take || op_count < 4'(OP_DEPTH));
      a_credit_kept : assert (credit != 5'd31);
      a_entry_spare : assert (!read2_valid || parent_dout[15:13] == 3'b000);
    end
  end

endmodule
