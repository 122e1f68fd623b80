// ============================================================================
// labeler_items.sv
// Overlap item queue with parent-entry prefetch
// ============================================================================

module labeler_items #(
  parameter int DEPTH = 4
) (
  input  logic        clk,
  input  logic        rst_n,

  // New item from the overlap scan
  input  logic        push,
  input  logic [1:0]  push_kind,
  input  logic        push_first,
  input  logic        push_last,
  input  logic [10:0] push_start,
  input  logic [10:0] push_end,
  input  logic [8:0]  push_label,
  input  logic        push_linked,
  output logic        space,
  output logic        empty,

  // Head item, with this cycle's parent write applied
  input  logic        pop,
  output logic [1:0]  head_kind,
  output logic        head_first,
  output logic        head_last,
  output logic [10:0] head_start,
  output logic [10:0] head_end,
  output logic [8:0]  head_label,
  output logic        head_linked,
  output logic        head_parent_valid,
  output logic [8:0]  head_parent,
  output logic [3:0]  head_rank,
  output logic        head_parent_linked,
  output logic        head_root_rank_valid,
  output logic [3:0]  head_root_rank,

  // Parent table writes
  input  logic        write_valid,
  input  logic [8:0]  write_label,
  input  logic [8:0]  write_parent,
  input  logic [3:0]  write_rank,
  input  logic [3:0]  write_root_rank,
  input  logic        write_root_rank_ok,
  input  logic        write_absorb,

  // Prefetch reads and their data
  output logic        fetch_request,
  output logic [8:0]  fetch_label,
  input  logic        fetch_grant,
  input  logic        return_valid,
  input  logic [8:0]  return_label,
  input  logic [8:0]  return_parent,
  input  logic [3:0]  return_rank,
  input  logic        return_parent_linked
);

  localparam logic [1:0] ITEM_PAIR  = 2'd0;
  localparam logic [1:0] SLOT_IDLE  = 2'd0;
  localparam logic [1:0] SLOT_NEED  = 2'd1;
  localparam logic [1:0] SLOT_REQ   = 2'd2;
  localparam logic [1:0] SLOT_VALID = 2'd3;
  localparam int         COUNT_W    = $clog2(DEPTH + 1);
  localparam int         SLOTS      = DEPTH + 1;

  // Each item carries two parent-table slots: the entry of its own label and
  // the entry of that label's parent. Every parent write is applied to both,
  // so a slot never holds an entry older than the table.

  // --------------------------------------------------------------------------
  // Stored items
  // --------------------------------------------------------------------------
  logic [COUNT_W-1:0] count;
  logic [1:0]         kind          [DEPTH];
  logic               first         [DEPTH];
  logic               last          [DEPTH];
  logic [10:0]        run_start     [DEPTH];
  logic [10:0]        run_end       [DEPTH];
  logic [8:0]         label         [DEPTH];
  logic               linked        [DEPTH];
  logic [1:0]         own_state     [DEPTH];
  logic [8:0]         parent        [DEPTH];
  logic [3:0]         own_rank      [DEPTH];
  logic               parent_linked [DEPTH];
  logic [1:0]         up_state      [DEPTH];
  logic [3:0]         up_rank       [DEPTH];

  // Working copies: stored items, then the incoming one at index DEPTH
  logic [1:0]         w_kind          [SLOTS];
  logic               w_first         [SLOTS];
  logic               w_last          [SLOTS];
  logic [10:0]        w_start         [SLOTS];
  logic [10:0]        w_end           [SLOTS];
  logic [8:0]         w_label         [SLOTS];
  logic               w_linked        [SLOTS];
  logic [1:0]         w_own_state     [SLOTS];
  logic [8:0]         w_parent        [SLOTS];
  logic [3:0]         w_own_rank      [SLOTS];
  logic               w_parent_linked [SLOTS];
  logic [1:0]         w_up_state      [SLOTS];
  logic [3:0]         w_up_rank       [SLOTS];

  // Head view after the write
  logic [8:0]         s_parent;
  logic [3:0]         s_own_rank;
  logic               s_linked;
  logic [1:0]         s_own_state;
  logic               s_parent_linked;
  logic [1:0]         s_up_state;
  logic [3:0]         s_up_rank;

  logic [COUNT_W-1:0] kept;

  assign space = (count < COUNT_W'(DEPTH));
  assign empty = (count == '0);
  assign kept  = count - COUNT_W'(pop);

  // --------------------------------------------------------------------------
  // Prefetch request, oldest open slot first
  // --------------------------------------------------------------------------
  always_comb begin
    fetch_request = 1'b0;
    fetch_label   = '0;
    for (int i = DEPTH - 1; i >= 0; i--) begin
      if (COUNT_W'(i) < count && up_state[i] == SLOT_NEED) begin
        fetch_request = 1'b1;
        fetch_label   = parent[i];
      end
      if (COUNT_W'(i) < count && own_state[i] == SLOT_NEED) begin
        fetch_request = 1'b1;
        fetch_label   = label[i];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Slot updates
  // --------------------------------------------------------------------------
  always_comb begin
    logic hit_label;
    logic hit_parent;
    logic fill_own;
    logic fill_up;
    logic both_ends;

    s_linked        = 1'b0;
    s_own_state     = SLOT_IDLE;
    s_parent        = '0;
    s_own_rank      = '0;
    s_parent_linked = 1'b0;
    s_up_state      = SLOT_IDLE;
    s_up_rank       = '0;

    // Stored items
    for (int i = 0; i < DEPTH; i++) begin
      w_kind[i]          = kind[i];
      w_first[i]         = first[i];
      w_last[i]          = last[i];
      w_start[i]         = run_start[i];
      w_end[i]           = run_end[i];
      w_label[i]         = label[i];
      w_linked[i]        = linked[i];
      w_own_state[i]     = own_state[i];
      w_parent[i]        = parent[i];
      w_own_rank[i]      = own_rank[i];
      w_parent_linked[i] = parent_linked[i];
      w_up_state[i]      = up_state[i];
      w_up_rank[i]       = up_rank[i];
    end

    // Incoming item, sharing the slots of an equal-label tail item
    w_kind[DEPTH]          = push_kind;
    w_first[DEPTH]         = push_first;
    w_last[DEPTH]          = push_last;
    w_start[DEPTH]         = push_start;
    w_end[DEPTH]           = push_end;
    w_label[DEPTH]         = push_label;
    w_linked[DEPTH]        = push_linked;
    w_own_state[DEPTH]     = SLOT_IDLE;
    w_parent[DEPTH]        = push_label;
    w_own_rank[DEPTH]      = '0;
    w_parent_linked[DEPTH] = 1'b0;
    w_up_state[DEPTH]      = SLOT_IDLE;
    w_up_rank[DEPTH]       = '0;
    for (int i = 0; i < DEPTH; i++) begin
      if (count == COUNT_W'(i + 1) && kind[i] == ITEM_PAIR && push_kind == ITEM_PAIR
          && label[i] == push_label) begin
        w_linked[DEPTH]        = push_linked | linked[i];
        w_own_state[DEPTH]     = own_state[i];
        w_parent[DEPTH]        = parent[i];
        w_own_rank[DEPTH]      = own_rank[i];
        w_parent_linked[DEPTH] = parent_linked[i];
        w_up_state[DEPTH]      = up_state[i];
        w_up_rank[DEPTH]       = up_rank[i];
      end
    end

    for (int i = 0; i < SLOTS; i++) begin
      // Parent write
      hit_label  = write_valid && w_kind[i] == ITEM_PAIR && w_label[i] == write_label;
      hit_parent = write_valid && w_kind[i] == ITEM_PAIR && !hit_label
                   && w_own_state[i] == SLOT_VALID && w_parent[i] == write_label;
      if (hit_label) begin
        w_linked[i]        = w_linked[i] | write_absorb;
        w_own_state[i]     = SLOT_VALID;
        w_parent[i]        = write_parent;
        w_own_rank[i]      = write_rank;
        w_parent_linked[i] = 1'b0;
        w_up_state[i]      = write_root_rank_ok ? SLOT_VALID : SLOT_IDLE;
        w_up_rank[i]       = write_root_rank;
      end else if (hit_parent) begin
        w_up_state[i]      = SLOT_VALID;
        w_up_rank[i]       = write_rank;
        w_parent_linked[i] = w_parent_linked[i] | write_absorb;
      end

      if (i == 0) begin
        s_linked        = w_linked[0];
        s_own_state     = w_own_state[0];
        s_parent        = w_parent[0];
        s_own_rank      = w_own_rank[0];
        s_parent_linked = w_parent_linked[0];
        s_up_state      = w_up_state[0];
        s_up_rank       = w_up_rank[0];
      end

      // Read data
      fill_own = return_valid && w_own_state[i] == SLOT_REQ && w_label[i] == return_label;
      fill_up  = return_valid && !fill_own && w_own_state[i] == SLOT_VALID
                 && w_up_state[i] == SLOT_REQ && w_parent[i] == return_label;
      if (fill_own) begin
        w_own_state[i]     = SLOT_VALID;
        w_parent[i]        = return_parent;
        w_own_rank[i]      = return_rank;
        w_parent_linked[i] = return_parent_linked;
        w_up_state[i]      = SLOT_IDLE;
      end else if (fill_up) begin
        w_up_state[i] = SLOT_VALID;
        w_up_rank[i]  = return_rank;
      end

      // Slots that a decision may need. A single-overlap run never merges, so
      // an unlinked label of such a run needs no rank.
      both_ends = w_first[i] && w_last[i];
      if (w_kind[i] == ITEM_PAIR && w_own_state[i] == SLOT_IDLE && (w_linked[i] || !both_ends))
        w_own_state[i] = SLOT_NEED;
      if (w_kind[i] == ITEM_PAIR && w_up_state[i] == SLOT_IDLE && w_own_state[i] == SLOT_VALID
          && w_linked[i] && !w_parent_linked[i] && !both_ends)
        w_up_state[i] = SLOT_NEED;

      // Requests issued this cycle
      if (fetch_grant && w_own_state[i] == SLOT_NEED && w_label[i] == fetch_label)
        w_own_state[i] = SLOT_REQ;
      if (fetch_grant && w_up_state[i] == SLOT_NEED && w_parent[i] == fetch_label)
        w_up_state[i] = SLOT_REQ;
    end
  end

  assign head_kind            = kind[0];
  assign head_first           = first[0];
  assign head_last            = last[0];
  assign head_start           = run_start[0];
  assign head_end             = run_end[0];
  assign head_label           = label[0];
  assign head_linked          = s_linked;
  assign head_parent_valid    = (s_own_state == SLOT_VALID);
  assign head_parent          = s_parent;
  assign head_rank            = s_own_rank;
  assign head_parent_linked   = s_parent_linked;
  assign head_root_rank_valid = (s_up_state == SLOT_VALID);
  assign head_root_rank       = s_up_rank;

  // --------------------------------------------------------------------------
  // Queue shift
  // --------------------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
      for (int i = 0; i < DEPTH; i++) begin
        kind[i]          <= '0;
        first[i]         <= 1'b0;
        last[i]          <= 1'b0;
        run_start[i]     <= '0;
        run_end[i]       <= '0;
        label[i]         <= '0;
        linked[i]        <= 1'b0;
        own_state[i]     <= SLOT_IDLE;
        parent[i]        <= '0;
        own_rank[i]      <= '0;
        parent_linked[i] <= 1'b0;
        up_state[i]      <= SLOT_IDLE;
        up_rank[i]       <= '0;
      end
    end else begin
      count <= kept + COUNT_W'(push);
      for (int i = 0; i < DEPTH; i++) begin
        if (push && COUNT_W'(i) == kept) begin
          kind[i]          <= w_kind[DEPTH];
          first[i]         <= w_first[DEPTH];
          last[i]          <= w_last[DEPTH];
          run_start[i]     <= w_start[DEPTH];
          run_end[i]       <= w_end[DEPTH];
          label[i]         <= w_label[DEPTH];
          linked[i]        <= w_linked[DEPTH];
          own_state[i]     <= w_own_state[DEPTH];
          parent[i]        <= w_parent[DEPTH];
          own_rank[i]      <= w_own_rank[DEPTH];
          parent_linked[i] <= w_parent_linked[DEPTH];
          up_state[i]      <= w_up_state[DEPTH];
          up_rank[i]       <= w_up_rank[DEPTH];
        end else if (pop) begin
          kind[i]          <= w_kind[i + 1];
          first[i]         <= w_first[i + 1];
          last[i]          <= w_last[i + 1];
          run_start[i]     <= w_start[i + 1];
          run_end[i]       <= w_end[i + 1];
          label[i]         <= w_label[i + 1];
          linked[i]        <= w_linked[i + 1];
          own_state[i]     <= w_own_state[i + 1];
          parent[i]        <= w_parent[i + 1];
          own_rank[i]      <= w_own_rank[i + 1];
          parent_linked[i] <= w_parent_linked[i + 1];
          up_state[i]      <= w_up_state[i + 1];
          up_rank[i]       <= w_up_rank[i + 1];
        end else begin
          kind[i]          <= w_kind[i];
          first[i]         <= w_first[i];
          last[i]          <= w_last[i];
          run_start[i]     <= w_start[i];
          run_end[i]       <= w_end[i];
          label[i]         <= w_label[i];
          linked[i]        <= w_linked[i];
          own_state[i]     <= w_own_state[i];
          parent[i]        <= w_parent[i];
          own_rank[i]      <= w_own_rank[i];
          parent_linked[i] <= w_parent_linked[i];
          up_state[i]      <= w_up_state[i];
          up_rank[i]       <= w_up_rank[i];
        end
      end
    end
  end

  always @(posedge clk) begin
    if (rst_n) begin
      a_push_room : assert (!push || count < COUNT_W'(DEPTH));
      a_pop_item  : assert (!pop || count != '0);
    end
  end

endmodule
