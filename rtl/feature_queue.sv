// ============================================================================
// feature_queue.sv
// Sixteen-entry queue of closed labels
// ============================================================================

module feature_queue #(
  parameter int WIDTH = 28
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  output logic             full,
  input  logic             pop,
  output logic             empty,
  output logic [WIDTH-1:0] head
);

  logic [3:0]       write_index;
  logic [3:0]       read_index;
  logic [4:0]       count;
  logic [WIDTH-1:0] entries [16];

  assign full  = (count == 5'd16);
  assign empty = (count == 5'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_index <= 4'd0;
      read_index  <= 4'd0;
      count       <= 5'd0;
    end else begin
      if (push && !full)
        write_index <= write_index + 4'd1;
      if (pop && !empty)
        read_index <= read_index + 4'd1;
      count <= count + {4'd0, push && !full} - {4'd0, pop && !empty};
    end
  end

  for (genvar i = 0; i < 16; i++) begin : g_entry
    logic             entry_clock;
    logic [WIDTH-1:0] value;

    clock_gate u_gate (
      .clk    (clk),
      .enable (push && !full && (write_index == 4'(i))),
      .gclk   (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      value <= push_data;
    end

    assign entries[i] = value;
  end

  assign head = entries[read_index];

endmodule
