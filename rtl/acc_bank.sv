// ============================================================================
// acc_bank.sv
// Label record bank: scheduler, forwarding and strips
// ============================================================================

module acc_bank #(
  parameter  int EXT_DIRS   = 8,
  localparam int NUM_STRIPS = bfe_pkg::num_strips(EXT_DIRS)
) (
  input  logic                   clk,
  input  logic                   rst_n,

  // Operations from the labeler
  input  logic                   op_valid,
  output logic                   op_ready,
  input  logic [1:0]             op_kind,
  input  logic [8:0]             op_label_a,
  input  logic [8:0]             op_label_b,

  // Contributions
  input  logic                   ctb_valid,
  output logic                   ctb_pop,
  input  logic [395:0]           ctb_mom,
  input  logic [24*EXT_DIRS-1:0] ctb_ext,

  // Close requests and record beats
  input  logic                   cls_valid,
  output logic                   cls_ready,
  input  logic [8:0]             cls_label,
  output logic                   rec_valid,
  output logic [3:0]             rec_beat,
  output logic [63:0]            rec_data,
  output logic                   free_valid,
  output logic [8:0]             free_label,

  // BIST bus
  input  logic                   bist_en,
  input  logic                   bist_men,
  input  logic                   bist_wen,
  input  logic                   bist_ren,
  input  logic [8:0]             bist_addr,
  input  logic                   bist_wdata,
  input  logic                   bist_cmp,
  input  logic [NUM_STRIPS-1:0]  bist_expect,
  output logic [NUM_STRIPS-1:0]  bist_fail
);

  // ==========================================================================
  // Issue
  // ==========================================================================

  logic       op_new;
  logic       op_run;
  logic       op_merge;
  logic       op_drop;
  logic [5:1] op_edges;
  logic       op_eligible;
  logic       close_eligible;
  logic       op_fire;
  logic       close_fire;
  logic       read_issue;

  // reserved[k] is set when the port edge k edges after the next issue edge
  // is already taken by an operation in flight.
  logic [1:0] spacing_wait;
  logic [4:1] reserved;
  logic [3:0] close_wait;
  logic       close_first;

  assign op_new   = (op_kind == bfe_pkg::OP_NEW);
  assign op_run   = (op_kind == bfe_pkg::OP_RUN);
  assign op_merge = (op_kind == bfe_pkg::OP_MERGE);
  assign op_drop  = (op_kind == bfe_pkg::OP_DROP);

  // Port edges after the issue edge
  assign op_edges[1] = op_run | op_merge;
  assign op_edges[2] = 1'b0;
  assign op_edges[3] = op_merge;
  assign op_edges[4] = op_run | op_new;
  assign op_edges[5] = op_merge;

  // Nothing is ever reserved five edges ahead, so the merge write needs no
  // check of its own.
  assign op_eligible    = (spacing_wait == 2'd0)
                        & ((op_edges[4:1] & reserved) == 4'd0)
                        & (ctb_valid | op_merge);
  assign close_eligible = (spacing_wait == 2'd0)
                        & ~reserved[1]
                        & (close_wait == 4'd0);

  // Labeler and closes take turns when both can go
  assign op_ready   = op_eligible & ~(cls_valid & close_eligible & close_first);
  assign cls_ready  = close_eligible & ~(op_valid & op_eligible & ~close_first);
  assign op_fire    = op_valid & op_ready;
  assign close_fire = cls_valid & cls_ready;
  assign ctb_pop    = op_fire & ~op_merge;
  assign read_issue = (op_fire & (op_run | op_merge)) | close_fire;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      spacing_wait <= '0;
      reserved     <= '0;
      close_wait   <= '0;
      close_first  <= 1'b0;
    end else begin
      if (op_fire)
        spacing_wait <= op_merge ? 2'd2 : (op_drop ? 2'd0 : 2'd1);
      else if (close_fire)
        spacing_wait <= 2'd1;
      else if (spacing_wait != 2'd0)
        spacing_wait <= spacing_wait - 2'd1;

      reserved <= {1'b0, reserved[4:2]}
                | (op_fire ? op_edges[5:2] : 4'd0);

      if (close_fire)
        close_wait <= 4'(NUM_STRIPS - 1);
      else if (close_wait != 4'd0)
        close_wait <= close_wait - 4'd1;

      if (op_fire & cls_valid)
        close_first <= 1'b1;
      else if (close_fire & op_valid)
        close_first <= 1'b0;
    end
  end

  // ==========================================================================
  // Operations in flight
  // ==========================================================================

  logic       new_0;
  logic       run_0;
  logic       merge_0;
  logic       close_0;
  logic       forward_0;
  logic [8:0] label_a_0;
  logic [8:0] label_b_0;
  logic       write_1;
  logic       merge_1;
  logic       close_1;
  logic [8:0] label_a_1;
  logic [8:0] label_b_1;
  logic       write_2;
  logic       merge_2;
  logic       close_2;
  logic [8:0] label_a_2;
  logic       merge_3;
  logic [8:0] label_a_3;

  // A reader issued two edges after a NEW or RUN, or three after a MERGE,
  // reads before that write lands and takes the result from the write
  // register instead. The spacing and the port reservations leave no other
  // case, and the B read of a merge never needs it.
  logic op_match;
  logic close_match;
  logic forward;

  assign op_match    = (write_1 & (label_a_1 == op_label_a)) | (merge_2 & (label_a_2 == op_label_a));
  assign close_match = (write_1 & (label_a_1 == cls_label))  | (merge_2 & (label_a_2 == cls_label));
  assign forward     = close_fire ? close_match : (op_fire & (op_run | op_merge) & op_match);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      new_0     <= 1'b0;
      run_0     <= 1'b0;
      merge_0   <= 1'b0;
      close_0   <= 1'b0;
      forward_0 <= 1'b0;
      label_a_0 <= '0;
      label_b_0 <= '0;
      write_1   <= 1'b0;
      merge_1   <= 1'b0;
      close_1   <= 1'b0;
      label_a_1 <= '0;
      label_b_1 <= '0;
      write_2   <= 1'b0;
      merge_2   <= 1'b0;
      close_2   <= 1'b0;
      label_a_2 <= '0;
      merge_3   <= 1'b0;
      label_a_3 <= '0;
    end else begin
      new_0     <= op_fire & op_new;
      run_0     <= op_fire & op_run;
      merge_0   <= op_fire & op_merge;
      close_0   <= close_fire;
      forward_0 <= forward;
      label_a_0 <= close_fire ? cls_label : op_label_a;
      label_b_0 <= op_label_b;
      write_1   <= new_0 | run_0;
      merge_1   <= merge_0;
      close_1   <= close_0;
      label_a_1 <= label_a_0;
      label_b_1 <= label_b_0;
      write_2   <= write_1;
      merge_2   <= merge_1;
      close_2   <= close_1;
      label_a_2 <= label_a_1;
      merge_3   <= merge_2;
      label_a_3 <= label_a_2;
    end
  end

  // ==========================================================================
  // Port commands
  // ==========================================================================

  // Each register below drives the strips in the cycle before its edge:
  // read A one edge after issue, read B three, RUN and NEW write four,
  // MERGE write five.
  logic       read_b;
  logic       write_short;
  logic       write_merge;
  logic       port_men;
  logic       port_wen;
  logic       port_ren;
  logic [8:0] port_addr;

  assign read_b      = merge_1;
  assign write_short = write_2;
  assign write_merge = merge_3;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_men  <= 1'b0;
      port_wen  <= 1'b0;
      port_ren  <= 1'b0;
      port_addr <= '0;
    end else begin
      port_men <= read_issue | read_b | write_short | write_merge;
      port_wen <= write_short | write_merge;
      port_ren <= read_issue | read_b;
      if (read_issue)
        port_addr <= close_fire ? cls_label : op_label_a;
      else if (read_b)
        port_addr <= label_b_1;
      else if (write_short)
        port_addr <= label_a_2;
      else
        port_addr <= label_a_3;
    end
  end

  // ==========================================================================
  // Distribution
  // ==========================================================================

  logic [395:0]           dist_mom;
  logic [24*EXT_DIRS-1:0] dist_ext;
  logic                   dist_clock;

  clock_gate u_gate_dist (
    .clk    (clk),
    .enable (op_fire & (op_new | op_run)),
    .gclk   (dist_clock)
  );

  always_ff @(posedge dist_clock) begin
    dist_mom <= ctb_mom;
    dist_ext <= ctb_ext;
  end

  // Width of the fields in a strip word, moment first and extents above it
  function automatic int strip_used(input int strip);
    int used;
    used = (strip < bfe_pkg::MOM_N) ? bfe_pkg::mom_width(strip) : 0;
    for (int e = 0; e < 2 * EXT_DIRS; e++)
      if (bfe_pkg::ext_strip(e) == strip)
        used += bfe_pkg::EXT_W;
    return used;
  endfunction

  // ==========================================================================
  // Strips
  // ==========================================================================

  logic [NUM_STRIPS-1:0] beat_select;
  logic [63:0]           beat_word [NUM_STRIPS];

  for (genvar k = 0; k < NUM_STRIPS; k++) begin : g_strip
    localparam int USED = strip_used(k);

    wire [63:0] contribution;

    if (k < bfe_pkg::MOM_N) begin : g_moment
      localparam int WIDTH  = bfe_pkg::mom_width(k);
      localparam int OFFSET = bfe_pkg::mom_offset(k);

      assign contribution[WIDTH-1:0] = dist_mom[OFFSET +: WIDTH];
    end

    for (genvar e = 0; e < 2 * EXT_DIRS; e++) begin : g_extent
      if (bfe_pkg::ext_strip(e) == k) begin : g_field
        assign contribution[bfe_pkg::ext_bit(e) +: bfe_pkg::EXT_W] = dist_ext[bfe_pkg::EXT_W * e +: bfe_pkg::EXT_W];
      end
    end

    if (USED < 64) begin : g_spare
      assign contribution[63:USED] = '0;
    end

    acc_strip #(
      .EXT_DIRS (EXT_DIRS),
      .STRIP    (k)
    ) u_strip (
      .clk           (clk),
      .rst_n         (rst_n),
      .port_men      (port_men),
      .port_wen      (port_wen),
      .port_ren      (port_ren),
      .port_addr     (port_addr),
      .issue_new     (new_0),
      .issue_run     (run_0),
      .issue_merge   (merge_0),
      .issue_close   (close_0),
      .issue_forward (forward_0),
      .contribution  (contribution),
      .beat_select   (beat_select[k]),
      .beat_word     (beat_word[k]),
      .bist_en       (bist_en),
      .bist_men      (bist_men),
      .bist_wen      (bist_wen),
      .bist_ren      (bist_ren),
      .bist_addr     (bist_addr),
      .bist_wdata    (bist_wdata),
      .bist_cmp      (bist_cmp),
      .bist_expect   (bist_expect[k]),
      .bist_fail     (bist_fail[k])
    );
  end

  // ==========================================================================
  // Record beats
  // ==========================================================================

  logic [63:0] beat_any;
  logic [3:0]  beat_number;
  logic [8:0]  close_label;

  always_comb begin
    beat_any    = '0;
    beat_number = '0;
    for (int k = 0; k < NUM_STRIPS; k++) begin
      beat_any = beat_any | beat_word[k];
      if (beat_select[k])
        beat_number = beat_number | 4'(k);
    end
  end

  // Strip k sends its word k cycles after strip 0. The label is copied for
  // the free once the next close can no longer overwrite it in time.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_select <= '0;
      rec_valid   <= 1'b0;
      rec_beat    <= '0;
      rec_data    <= '0;
      free_valid  <= 1'b0;
    end else begin
      beat_select <= {beat_select[NUM_STRIPS-2:0], close_2};
      rec_valid   <= |beat_select;
      rec_beat    <= beat_number;
      rec_data    <= beat_any;
      free_valid  <= rec_valid & (rec_beat == 4'(NUM_STRIPS - 1));
    end
  end

  logic close_label_clock;
  logic free_label_clock;

  // The gates also open during reset, so that a reset that is already low
  // at start-up is taken at a clock edge
  clock_gate u_gate_close_label (
    .clk    (clk),
    .enable (!rst_n || close_fire),
    .gclk   (close_label_clock)
  );

  clock_gate u_gate_free_label (
    .clk    (clk),
    .enable (!rst_n || beat_select[1]),
    .gclk   (free_label_clock)
  );

  always_ff @(posedge close_label_clock or negedge rst_n) begin
    if (!rst_n)
      close_label <= '0;
    else
      close_label <= cls_label;
  end

  always_ff @(posedge free_label_clock or negedge rst_n) begin
    if (!rst_n)
      free_label <= '0;
    else
      free_label <= close_label;
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  always @(posedge clk) begin
    if (rst_n) begin
      a_port_once   : assert ($onehot0({read_issue, read_b, write_short, write_merge}));
      a_one_issue   : assert (!(op_fire && close_fire));
      a_contribution: assert (!ctb_pop || ctb_valid);
    end
  end

endmodule
