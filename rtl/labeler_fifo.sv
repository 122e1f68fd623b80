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
    if (!rst_n)
      count <= '0;
    else
      count <= kept + COUNT_W'(push);
  end

  // One gated register per entry
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic             fill;
    logic             entry_clock;
    logic [WIDTH-1:0] value;
    logic [WIDTH-1:0] shifted;

    // Same as kept == i, written so that the late pop enters last
    assign fill = push && ((count - COUNT_W'(i)) == COUNT_W'(pop));

    if (i + 1 < DEPTH) begin : g_inner
      assign shifted = entry[i + 1];
    end else begin : g_last
      assign shifted = '0;
    end

    // The gate also opens during reset, so that a reset that is already low
    // at start-up is taken at a clock edge
    clock_gate u_gate (
      .clk    (clk),
      .enable (!rst_n || fill || pop),
      .gclk   (entry_clock)
    );

    always_ff @(posedge entry_clock or negedge rst_n) begin
      if (!rst_n)
        value <= '0;
      else if (fill)
        value <= push_data;
      else
        value <= shifted;
    end

    assign entry[i] = value;
  end

  // Checks
  always @(posedge clk) begin
    if (rst_n) begin
      a_no_overflow  : assert (!push || pop || count < COUNT_W'(DEPTH));
      a_no_underflow : assert (!pop || count != '0);
    end
  end

endmodule
