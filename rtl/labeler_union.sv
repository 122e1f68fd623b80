// ============================================================================
// labeler_union.sv
// Union by rank, label allocation and run write-back
// ============================================================================

module labeler_union (
  input  logic        clk,
  input  logic        rst_n,

  // Head item
  input  logic        head_valid,
  input  logic [1:0]  head_kind,
  input  logic        head_first,
  input  logic        head_last,
  input  logic [10:0] head_start,
  input  logic [10:0] head_end,
  input  logic [8:0]  head_label,
  input  logic        head_linked,
  input  logic        head_parent_valid,
  input  logic [8:0]  head_parent,
  input  logic [3:0]  head_rank,
  input  logic        head_parent_linked,
  input  logic        head_root_rank_valid,
  input  logic [3:0]  head_root_rank,
  output logic        pop,

  // Label allocator
  input  logic        label_valid,
  input  logic [8:0]  new_label,
  input  logic        labels_exhausted,
  output logic        take,

  // Parent table write, registered
  output logic        write_valid,
  output logic [8:0]  write_label,
  output logic [8:0]  write_parent,
  output logic [3:0]  write_rank,
  output logic [3:0]  write_root_rank,
  output logic        write_root_rank_ok,
  output logic        write_absorb,
  output logic        write_new,

  // seen_cur update, registered
  output logic        carry_valid,
  output logic [8:0]  carry_label,
  output logic [8:0]  carry_source,
  output logic        carry_force,

  // Find reads
  output logic        find_request,
  output logic [8:0]  find_label,
  input  logic        find_grant,
  input  logic        find_return,
  input  logic [8:0]  return_parent,
  input  logic [3:0]  return_rank,
  input  logic        return_parent_linked,

  // Bank operations, registered
  input  logic        op_space,
  output logic        op_push,
  output logic [1:0]  op_kind,
  output logic [8:0]  op_label_a,
  output logic [8:0]  op_label_b,

  // Current row buffer, registered
  output logic        row_write,
  output logic [31:0] row_data,

  // Row and frame end
  output logic        marker,
  output logic        marker_frame,
  output logic [9:0]  marker_row,
  output logic [7:0]  marker_frame_number,
  input  logic        marker_done,
  output logic        busy,
  output logic        label_overflow
);

  import bfe_pkg::*;

  localparam logic [1:0] ITEM_PAIR  = 2'd0;
  localparam logic [1:0] ITEM_NEW   = 2'd1;
  localparam logic [1:0] ITEM_FRAME = 2'd3;

  typedef enum logic [2:0] {
    UNION_RUN,
    UNION_FINISH,
    UNION_HOP_ISSUE,
    UNION_HOP_WAIT,
    UNION_ROOT_ISSUE,
    UNION_ROOT_WAIT,
    UNION_MARK
  } union_state_t;

  union_state_t state;
  union_state_t state_next;

  // Run being labelled
  logic [8:0]  s_label;
  logic [3:0]  s_rank;
  logic        s_rank_ok;
  logic        s_dirty;
  logic [10:0] run_start;
  logic [10:0] run_end;
  logic        s_rank_ok_next;
  logic        s_dirty_next;
  logic        label_load;
  logic        run_load;

  // Find beyond the prefetched entries
  logic [8:0]  find_cur;
  logic [8:0]  find_root;
  logic [3:0]  find_own_rank;
  logic        find_need_rank;
  logic        find_load;
  logic        root_load;
  logic [3:0]  find_own_rank_next;
  logic        find_need_rank_next;

  // Registered requests
  logic        write_valid_d;
  logic [8:0]  write_label_d;
  logic [8:0]  write_parent_d;
  logic [3:0]  write_rank_d;
  logic [3:0]  write_root_rank_d;
  logic        write_root_rank_ok_d;
  logic        write_absorb_d;
  logic        write_new_d;
  logic        op_push_d;
  logic [1:0]  op_kind_d;
  logic [8:0]  op_label_a_d;
  logic [8:0]  op_label_b_d;
  logic        row_write_d;
  logic [31:0] row_data_d;
  logic        carry_valid_d;
  logic [8:0]  carry_label_d;
  logic [8:0]  carry_source_d;
  logic        carry_force_d;
  logic        label_overflow_d;

  // Root of the head item
  logic        need_parent;
  logic        deep;
  logic [8:0]  root;
  logic        root_rank_ok;
  logic [3:0]  root_rank;
  logic        both_ends;
  logic        same_root;
  logic        root_wins;
  logic        rank_tie;
  logic [8:0]  survivor;
  logic [8:0]  loser;
  logic [3:0]  loser_rank;
  logic [3:0]  merged_rank;

  assign need_parent  = head_linked && !head_parent_valid;
  assign deep         = head_linked && head_parent_valid && head_parent_linked;
  assign root         = head_linked ? head_parent : head_label;
  assign root_rank_ok = head_linked ? head_root_rank_valid : head_parent_valid;
  assign root_rank    = head_linked ? head_root_rank : head_rank;
  assign both_ends    = head_first && head_last;
  assign same_root    = (root == s_label);

  // Union by rank, ties keep the run's own label
  assign root_wins    = (root_rank > s_rank);
  assign rank_tie     = (root_rank == s_rank);
  assign survivor     = root_wins ? root : s_label;
  assign loser        = root_wins ? s_label : root;
  assign loser_rank   = root_wins ? s_rank : root_rank;
  assign merged_rank  = root_wins ? root_rank : (s_rank + {3'b000, rank_tie});

  assign busy         = (state != UNION_RUN);

  always_comb begin
    state_next          = state;
    s_rank_ok_next      = s_rank_ok;
    s_dirty_next        = s_dirty;
    label_load          = 1'b0;
    run_load            = 1'b0;
    find_load           = 1'b0;
    root_load           = 1'b0;
    find_own_rank_next  = find_own_rank;
    find_need_rank_next = find_need_rank;

    pop          = 1'b0;
    take         = 1'b0;
    op_push_d    = 1'b0;
    op_kind_d    = OP_RUN;
    op_label_a_d = s_label;
    op_label_b_d = '0;
    row_write_d  = 1'b0;
    row_data_d   = {1'b0, run_end, run_start, s_label};
    find_request = 1'b0;
    find_label   = find_cur;
    marker       = 1'b0;

    write_valid_d        = 1'b0;
    write_label_d        = s_label;
    write_parent_d       = s_label;
    write_rank_d         = s_rank;
    write_root_rank_d    = s_rank;
    write_root_rank_ok_d = 1'b1;
    write_absorb_d       = 1'b0;
    write_new_d          = 1'b0;
    carry_valid_d        = 1'b0;
    carry_label_d        = s_label;
    carry_source_d       = s_label;
    carry_force_d        = 1'b1;
    label_overflow_d     = 1'b0;

    case (state)
      // ----------------------------------------------------------------------
      // Items
      // ----------------------------------------------------------------------
      UNION_RUN: begin
        if (head_valid) begin
          case (head_kind)
            ITEM_PAIR: begin
              if (need_parent) begin
                // wait for the prefetched entry
              end else if (deep) begin
                find_load           = 1'b1;
                find_own_rank_next  = head_rank;
                find_need_rank_next = !both_ends;
                state_next          = UNION_HOP_ISSUE;
              end else if (head_first) begin
                if ((head_last || root_rank_ok) && (!head_last || op_space)) begin
                  pop            = 1'b1;
                  label_load     = 1'b1;
                  run_load       = 1'b1;
                  s_rank_ok_next = root_rank_ok;
                  s_dirty_next   = 1'b0;
                  if (head_last) begin
                    op_push_d     = 1'b1;
                    op_label_a_d  = root;
                    row_write_d   = 1'b1;
                    row_data_d    = {1'b0, head_end, head_start, root};
                    carry_valid_d = 1'b1;
                    carry_label_d = root;
                  end
                end
              end else if (same_root) begin
                if (!head_last || op_space) begin
                  pop = 1'b1;
                  if (head_last) begin
                    op_push_d     = 1'b1;
                    row_write_d   = 1'b1;
                    carry_valid_d = 1'b1;
                    write_valid_d = s_dirty;
                    s_dirty_next  = 1'b0;
                  end
                end
              end else if (root_rank_ok && op_space) begin
                pop               = 1'b1;
                op_push_d         = 1'b1;
                op_kind_d         = OP_MERGE;
                op_label_a_d      = survivor;
                op_label_b_d      = loser;
                write_valid_d     = 1'b1;
                write_label_d     = loser;
                write_parent_d    = survivor;
                write_rank_d      = loser_rank;
                write_root_rank_d = merged_rank;
                write_absorb_d    = 1'b1;
                carry_valid_d     = 1'b1;
                carry_label_d     = survivor;
                carry_source_d    = loser;
                carry_force_d     = 1'b0;
                label_load        = 1'b1;
                s_dirty_next      = root_wins ? 1'b0 : (s_dirty | rank_tie);
                if (head_last)
                  state_next = UNION_FINISH;
              end
            end

            ITEM_NEW: begin
              if (op_space && label_valid) begin
                pop               = 1'b1;
                take              = 1'b1;
                op_push_d         = 1'b1;
                op_kind_d         = OP_NEW;
                op_label_a_d      = new_label;
                row_write_d       = 1'b1;
                row_data_d        = {1'b0, head_end, head_start, new_label};
                write_valid_d     = 1'b1;
                write_label_d     = new_label;
                write_parent_d    = new_label;
                write_rank_d      = '0;
                write_root_rank_d = '0;
                write_new_d       = 1'b1;
                carry_valid_d     = 1'b1;
                carry_label_d     = new_label;
              end else if (op_space && labels_exhausted) begin
                pop              = 1'b1;
                op_push_d        = 1'b1;
                op_kind_d        = OP_DROP;
                op_label_a_d     = '0;
                label_overflow_d = 1'b1;
              end
            end

            default: begin
              pop        = 1'b1;
              marker     = 1'b1;
              state_next = UNION_MARK;
            end
          endcase
        end
      end

      // ----------------------------------------------------------------------
      // Run write-back after a merge on the last item
      // ----------------------------------------------------------------------
      UNION_FINISH: begin
        if (op_space) begin
          op_push_d     = 1'b1;
          row_write_d   = 1'b1;
          carry_valid_d = 1'b1;
          write_valid_d = s_dirty;
          s_dirty_next  = 1'b0;
          state_next    = UNION_RUN;
        end
      end

      // ----------------------------------------------------------------------
      // Parent hops, two cycles each
      // ----------------------------------------------------------------------
      UNION_HOP_ISSUE: begin
        find_request = 1'b1;
        if (find_grant)
          state_next = UNION_HOP_WAIT;
      end

      UNION_HOP_WAIT: begin
        if (find_return) begin
          find_request  = 1'b1;
          find_label    = return_parent;
          find_load     = 1'b1;
          if (return_parent_linked) begin
            state_next = find_grant ? UNION_HOP_WAIT : UNION_HOP_ISSUE;
          end else if (find_need_rank) begin
            root_load      = 1'b1;
            state_next     = find_grant ? UNION_ROOT_WAIT : UNION_ROOT_ISSUE;
          end else begin
            // Path compression, which also resolves the head item
            find_request         = 1'b0;
            write_valid_d        = 1'b1;
            write_label_d        = head_label;
            write_parent_d       = return_parent;
            write_rank_d         = find_own_rank;
            write_root_rank_d    = '0;
            write_root_rank_ok_d = 1'b0;
            state_next           = UNION_RUN;
          end
        end
      end

      UNION_ROOT_ISSUE: begin
        find_request = 1'b1;
        if (find_grant)
          state_next = UNION_ROOT_WAIT;
      end

      UNION_ROOT_WAIT: begin
        if (find_return) begin
          write_valid_d     = 1'b1;
          write_label_d     = head_label;
          write_parent_d    = find_root;
          write_rank_d      = find_own_rank;
          write_root_rank_d = return_rank;
          state_next        = UNION_RUN;
        end
      end

      // ----------------------------------------------------------------------
      // Row or frame end in progress
      // ----------------------------------------------------------------------
      default: begin
        if (marker_done)
          state_next = UNION_RUN;
      end
    endcase
  end

  assign marker_frame        = (head_kind == ITEM_FRAME);
  assign marker_row          = head_start[9:0];
  assign marker_frame_number = head_end[7:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state              <= UNION_RUN;
      s_rank_ok          <= 1'b0;
      s_dirty            <= 1'b0;
      find_own_rank      <= '0;
      find_need_rank     <= 1'b0;
      write_valid        <= 1'b0;
      write_label        <= '0;
      write_parent       <= '0;
      write_rank         <= '0;
      write_root_rank    <= '0;
      write_root_rank_ok <= 1'b0;
      write_absorb       <= 1'b0;
      write_new          <= 1'b0;
      op_push            <= 1'b0;
      op_kind            <= OP_RUN;
      op_label_a         <= '0;
      op_label_b         <= '0;
      row_write          <= 1'b0;
      row_data           <= '0;
      carry_valid        <= 1'b0;
      carry_label        <= '0;
      carry_source       <= '0;
      carry_force        <= 1'b0;
      label_overflow     <= 1'b0;
    end else begin
      state              <= state_next;
      s_rank_ok          <= s_rank_ok_next;
      s_dirty            <= s_dirty_next;
      find_own_rank      <= find_own_rank_next;
      find_need_rank     <= find_need_rank_next;
      write_valid        <= write_valid_d;
      write_label        <= write_label_d;
      write_parent       <= write_parent_d;
      write_rank         <= write_rank_d;
      write_root_rank    <= write_root_rank_d;
      write_root_rank_ok <= write_root_rank_ok_d;
      write_absorb       <= write_absorb_d;
      write_new          <= write_new_d;
      op_push            <= op_push_d;
      op_kind            <= op_kind_d;
      op_label_a         <= op_label_a_d;
      op_label_b         <= op_label_b_d;
      row_write          <= row_write_d;
      row_data           <= row_data_d;
      carry_valid        <= carry_valid_d;
      carry_label        <= carry_label_d;
      carry_source       <= carry_source_d;
      carry_force        <= carry_force_d;
      label_overflow     <= label_overflow_d;
    end
  end

  // Run label, run extent and find labels. A first item takes its root, a
  // later one the survivor of the merge.
  logic label_clock;
  logic run_clock;
  logic find_clock;
  logic root_clock;

  // The gates also open during reset, so that a reset that is already low
  // at start-up is taken at a clock edge
  clock_gate u_gate_label (
    .clk    (clk),
    .enable (!rst_n || label_load),
    .gclk   (label_clock)
  );

  clock_gate u_gate_run (
    .clk    (clk),
    .enable (!rst_n || run_load),
    .gclk   (run_clock)
  );

  clock_gate u_gate_find (
    .clk    (clk),
    .enable (!rst_n || find_load),
    .gclk   (find_clock)
  );

  clock_gate u_gate_root (
    .clk    (clk),
    .enable (!rst_n || root_load),
    .gclk   (root_clock)
  );

  always_ff @(posedge label_clock or negedge rst_n) begin
    if (!rst_n) begin
      s_label <= '0;
      s_rank  <= '0;
    end else if (head_first) begin
      s_label <= root;
      s_rank  <= root_rank;
    end else begin
      s_label <= survivor;
      s_rank  <= merged_rank;
    end
  end

  always_ff @(posedge run_clock or negedge rst_n) begin
    if (!rst_n) begin
      run_start <= '0;
      run_end   <= '0;
    end else begin
      run_start <= head_start;
      run_end   <= head_end;
    end
  end

  always_ff @(posedge find_clock or negedge rst_n) begin
    if (!rst_n)
      find_cur <= '0;
    else if (state == UNION_HOP_WAIT)
      find_cur <= return_parent;
    else
      find_cur <= head_parent;
  end

  always_ff @(posedge root_clock or negedge rst_n) begin
    if (!rst_n)
      find_root <= '0;
    else
      find_root <= return_parent;
  end

  // Invariants
  logic merge_push;

  assign merge_push = op_push_d && (op_kind_d == OP_MERGE);

  always @(posedge clk) begin
    if (rst_n) begin
      a_merge_ranked : assert (!merge_push || (s_rank_ok && op_label_a_d != op_label_b_d));
      a_rank_bound   : assert (!merge_push || merged_rank < 4'd10);
    end
  end

endmodule
