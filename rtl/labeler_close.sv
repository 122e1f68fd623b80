// ============================================================================
// labeler_close.sv
// Row-end close scan and close queue output
// ============================================================================

module labeler_close (
  input  logic        clk,
  input  logic        rst_n,

  // Scan request
  input  logic        start,
  input  logic        frame_end,
  input  logic [9:0]  row,
  input  logic [7:0]  frame,
  input  logic        ops_drained,
  output logic        busy,

  // Candidate vector
  input  logic [15:0] close_groups,
  output logic [15:0] close_select,
  input  logic [31:0] close_word,

  // Close queue
  output logic        cq_valid,
  input  logic        cq_ready,
  output logic [8:0]  cq_label,
  output logic [9:0]  cq_row,
  output logic [7:0]  cq_frame,
  output logic        cq_last,
  output logic        stall_event
);

  typedef enum logic [1:0] {
    CLOSE_IDLE,
    CLOSE_WAIT,
    CLOSE_SCAN
  } close_state_t;

  close_state_t state;
  logic [4:0]   pointer;
  logic [31:0]  word;
  logic [3:0]   word_group;
  logic         stall_seen;

  logic [15:0]  pending;
  logic         group_found;
  logic [3:0]   group_index;
  logic [15:0]  group_onehot;
  logic         bit_found;
  logic [4:0]   bit_index;
  logic [31:0]  bit_onehot;
  logic         slot_free;
  logic         emit;

  // Groups not yet scanned
  assign pending = close_groups & (16'hffff << pointer);

  labeler_lowest #(.WIDTH(16)) u_group (
    .bits   (pending),
    .found  (group_found),
    .index  (group_index),
    .onehot (group_onehot)
  );

  labeler_lowest #(.WIDTH(32)) u_bit (
    .bits   (word),
    .found  (bit_found),
    .index  (bit_index),
    .onehot (bit_onehot)
  );

  assign close_select = group_onehot;
  assign busy         = (state != CLOSE_IDLE);
  assign slot_free    = !cq_valid || cq_ready;

  // A close waits until every bank operation is issued, so the bank reads the
  // newest record for it.
  assign emit = (state == CLOSE_SCAN) && bit_found && slot_free && ops_drained;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state      <= CLOSE_IDLE;
      pointer    <= '0;
      word_group <= '0;
      cq_valid   <= 1'b0;
    end else begin
      if (emit)
        cq_valid <= 1'b1;
      else if (cq_ready)
        cq_valid <= 1'b0;

      case (state)
        CLOSE_IDLE: begin
          if (start)
            state <= CLOSE_WAIT;
        end
        CLOSE_WAIT: begin
          state   <= CLOSE_SCAN;
          pointer <= '0;
        end
        default: begin
          if (!bit_found) begin
            if (group_found) begin
              word_group <= group_index;
              pointer    <= {1'b0, group_index} + 5'd1;
            end else if (!cq_valid) begin
              state <= CLOSE_IDLE;
            end
          end
        end
      endcase
    end
  end

  // Candidate word, queue label and the row end being scanned
  logic reload;
  logic word_load;
  logic row_load;
  logic word_clock;
  logic label_clock;
  logic row_clock;

  assign reload    = (state == CLOSE_SCAN) && !bit_found && group_found;
  assign word_load = emit || (state == CLOSE_WAIT) || reload;
  assign row_load  = (state == CLOSE_IDLE) && start;

  // The gates also open during reset, so that a reset that is already low
  // at start-up is taken at a clock edge
  clock_gate u_gate_word (
    .clk    (clk),
    .enable (!rst_n || word_load),
    .gclk   (word_clock)
  );

  clock_gate u_gate_label (
    .clk    (clk),
    .enable (!rst_n || emit),
    .gclk   (label_clock)
  );

  clock_gate u_gate_row (
    .clk    (clk),
    .enable (!rst_n || row_load),
    .gclk   (row_clock)
  );

  always_ff @(posedge word_clock or negedge rst_n) begin
    if (!rst_n)
      word <= '0;
    else if (state == CLOSE_WAIT)
      word <= '0;
    else if (emit)
      word <= word & ~bit_onehot;
    else
      word <= close_word;
  end

  always_ff @(posedge label_clock or negedge rst_n) begin
    if (!rst_n)
      cq_label <= '0;
    else
      cq_label <= {word_group, bit_index};
  end

  always_ff @(posedge row_clock or negedge rst_n) begin
    if (!rst_n) begin
      cq_row   <= '0;
      cq_frame <= '0;
      cq_last  <= 1'b0;
    end else begin
      cq_row   <= row;
      cq_frame <= frame;
      cq_last  <= frame_end;
    end
  end

  // Close queue full before frame end
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stall_seen  <= 1'b0;
      stall_event <= 1'b0;
    end else begin
      stall_event <= cq_valid && !cq_ready && !cq_last && !stall_seen;
      if (!cq_valid || cq_ready)
        stall_seen <= 1'b0;
      else if (!cq_last)
        stall_seen <= 1'b1;
    end
  end

endmodule
