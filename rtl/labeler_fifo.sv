// ============================================================================
// labeler_fifo.sv
// Shift-register queue with the head in a fixed register
// ============================================================================

module labeler_fifo #(
  parameter int WIDTH   = 8,
  parameter int DEPTH   = 4,
  parameter int COUNT_W = $clog2(DEPTH + 1)
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               push,
  input  logic [WIDTH-1:0]   push_data,
  input  logic               pop,
  output logic [WIDTH-1:0]   head,
  output logic [COUNT_W-1:0] count
);

  logic [WIDTH-1:0]   entry [DEPTH];
  logic [COUNT_W-1:0] kept;

  assign head = entry[0];
  assign kept = count - COUNT_W'(pop);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
      for (int i = 0; i < DEPTH; i++)
        entry[i] <= '0;
    end else begin
      count <= kept + COUNT_W'(push);
      for (int i = 0; i < DEPTH; i++) begin
        if (push && COUNT_W'(i) == kept)
          entry[i] <= push_data;
        else if (pop)
          entry[i] <= (i + 1 < DEPTH) ? entry[(i + 1) % DEPTH] : '0;
      end
    end
  end

  // Checks
  always @(posedge clk) begin
    if (rst_n) begin
      a_no_overflow  : assert (!push || pop || count < COUNT_W'(DEPTH));
      a_no_underflow : assert (!pop || count != '0);
    end
  end

endmodule
