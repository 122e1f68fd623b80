// ============================================================================
// labeler_alloc.sv
// Lowest free label, one per cycle
// ============================================================================

module labeler_alloc (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [15:0] free_groups,
  output logic [15:0] free_select,
  input  logic [31:0] free_word,
  input  logic        refresh,
  input  logic        take,
  output logic        label_valid,
  output logic [8:0]  label,
  output logic        exhausted
);

  typedef enum logic [1:0] {
    ALLOC_SETTLE,
    ALLOC_LOAD,
    ALLOC_READY
  } alloc_state_t;

  alloc_state_t state;
  logic [31:0]  word;
  logic [3:0]   group;

  logic         group_found;
  logic [3:0]   group_index;
  logic         bit_found;
  logic [4:0]   bit_index;
  logic [15:0]  group_onehot;
  logic [31:0]  bit_onehot;

  labeler_lowest #(.WIDTH(16)) u_group (
    .bits   (free_groups),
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

  assign free_select = group_onehot;
  assign label_valid = (state == ALLOC_READY) && bit_found;
  assign label       = {group, bit_index};
  assign exhausted   = (state == ALLOC_LOAD) && !group_found;

  // The word is a snapshot of one group of the free vector. A release anywhere
  // drops it and waits one cycle for the group summary, so the label handed
  // out is always the lowest free one. A taken label leaves the free vector one
  // cycle later, so an emptied word also settles before the next load.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= ALLOC_SETTLE;
      group <= '0;
    end else if (refresh) begin
      state <= ALLOC_SETTLE;
    end else begin
      case (state)
        ALLOC_SETTLE: begin
          state <= ALLOC_LOAD;
        end
        ALLOC_LOAD: begin
          if (group_found) begin
            group <= group_index;
            state <= ALLOC_READY;
          end
        end
        default: begin
          if (!bit_found)
            state <= ALLOC_LOAD;
          else if (take && (word & ~bit_onehot) == '0)
            state <= ALLOC_SETTLE;
        end
      endcase
    end
  end

  // Word snapshot
  logic word_load;
  logic word_clock;

  assign word_load = refresh
                     || ((state == ALLOC_LOAD) && group_found)
                     || ((state == ALLOC_READY) && take);

  // The gate also opens during reset, so that a reset that is already low
  // at start-up is taken at a clock edge
  clock_gate u_gate_word (
    .clk    (clk),
    .enable (!rst_n || word_load),
    .gclk   (word_clock)
  );

  always_ff @(posedge word_clock or negedge rst_n) begin
    if (!rst_n)
      word <= '0;
    else if (refresh)
      word <= '0;
    else if (state == ALLOC_LOAD)
      word <= free_word;
    else
      word <= word & ~bit_onehot;
  end

  always @(posedge clk) begin
    if (rst_n) begin
      a_take_valid : assert (!take || label_valid);
    end
  end

endmodule
