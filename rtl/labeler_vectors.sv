// ============================================================================
// labeler_vectors.sv
// Per-label state vectors of the labeler
// ============================================================================

module labeler_vectors (
  input  logic        clk,
  input  logic        rst_n,

  // Parent table writes and labelled runs
  input  logic        write_valid,
  input  logic [8:0]  write_label,
  input  logic        write_absorb,
  input  logic        write_new,
  input  logic        carry_valid,
  input  logic [8:0]  carry_label,
  input  logic [8:0]  carry_source,
  input  logic        carry_force,

  // Release after the close read
  input  logic        release_valid,
  input  logic [8:0]  release_label,

  // Row end
  input  logic        swap,

  // Linked lookups
  input  logic [8:0]  look_a,
  output logic        linked_a,
  input  logic [8:0]  look_b,
  output logic        linked_b,

  // Group summaries and selected words
  output logic [15:0] free_groups,
  input  logic [15:0] free_select,
  output logic [31:0] free_word,
  output logic [15:0] close_groups,
  input  logic [15:0] close_select,
  output logic [31:0] close_word,

  // Close checks
  input  logic        check_valid,
  input  logic [8:0]  check_label
);

  localparam int LABELS = 512;

  // seen_cur doubles as carried. For a root both flags are always equal, and an
  // absorbed label needs only carried, so one vector serves both.
  logic [LABELS-1:0] free;
  logic [LABELS-1:0] absorbed;
  logic [LABELS-1:0] keep;
  logic [LABELS-1:0] seen_cur;
  logic [LABELS-1:0] seen_prev;

  logic [LABELS-1:0] linked;
  logic [LABELS-1:0] candidate;
  logic [LABELS-1:0] write_hit;
  logic [LABELS-1:0] carry_hit;
  logic [LABELS-1:0] release_hit;
  logic [LABELS-1:0] bulk_release;
  logic              carry_bit;

  assign linked = absorbed | keep;

  // Decoded single-label updates
  assign write_hit   = {{(LABELS-1){1'b0}}, write_valid} << write_label;
  assign carry_hit   = {{(LABELS-1){1'b0}}, carry_valid} << carry_label;
  assign release_hit = {{(LABELS-1){1'b0}}, release_valid} << release_label;
  assign carry_bit   = carry_force | seen_cur[carry_source];

  // Row end frees absorbed labels that no run carries and last row's keep.
  // A frame end always follows a row end, so seen_cur and absorbed are empty
  // there and the same update frees every linked label.
  assign bulk_release = (absorbed & ~seen_cur) | keep;

  // Close candidates are roots only
  assign candidate = seen_prev & ~seen_cur & ~linked;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      free     <= '1;
      absorbed <= '0;
      seen_cur <= '0;
    end else begin
      free <= (free & ~(write_new ? write_hit : '0)) | release_hit | (swap ? bulk_release : '0);
      if (swap) begin
        absorbed <= '0;
        seen_cur <= '0;
      end else begin
        absorbed <= absorbed | (write_absorb ? write_hit : '0);
        seen_cur <= seen_cur | (carry_bit ? carry_hit : '0);
      end
    end
  end

  // keep and seen_prev change only at the row end, as whole vectors
  logic row_end_clock;

  // The gate also opens during reset, so that a reset that is already low
  // at start-up is taken at a clock edge
  clock_gate u_gate_row_end (
    .clk    (clk),
    .enable (!rst_n || swap),
    .gclk   (row_end_clock)
  );

  always_ff @(posedge row_end_clock or negedge rst_n) begin
    if (!rst_n) begin
      keep      <= '0;
      seen_prev <= '0;
    end else begin
      keep      <= absorbed & seen_cur;
      seen_prev <= seen_cur;
    end
  end

  // Lookups
  assign linked_a = linked[look_a];
  assign linked_b = linked[look_b];

  // Group summaries
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      free_groups  <= '1;
      close_groups <= '0;
    end else begin
      for (int g = 0; g < 16; g++) begin
        free_groups[g]  <= |free[32*g +: 32];
        close_groups[g] <= |candidate[32*g +: 32];
      end
    end
  end

  // Word selects are one-hot
  always_comb begin
    free_word  = '0;
    close_word = '0;
    for (int g = 0; g < 16; g++) begin
      free_word  = free_word  | (free[32*g +: 32] & {32{free_select[g]}});
      close_word = close_word | (candidate[32*g +: 32] & {32{close_select[g]}});
    end
  end

  // Invariants
  always @(posedge clk) begin
    if (rst_n) begin
      a_take_free      : assert (!(write_valid && write_new) || free[write_label]);
      a_release_closed : assert (!release_valid || (!free[release_label]
                                 && !linked[release_label] && !seen_cur[release_label]));
      a_release_taken  : assert (!(release_valid && write_valid && write_new)
                                 || release_label != write_label);
      a_absorb_root    : assert (!(write_valid && write_absorb)
                                 || (!linked[write_label] && !free[write_label]));
      a_carry_live     : assert (!carry_valid || (write_new && write_label == carry_label)
                                 || (!free[carry_label] && !linked[carry_label]));
      a_swap_alone     : assert (!swap || (!write_valid && !carry_valid));
      a_close_root     : assert (!check_valid || (!linked[check_label] && !free[check_label]));
    end
  end

endmodule
