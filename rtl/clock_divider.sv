// ============================================================================
// clock_divider.sv
// Divide-by-two clock with a kit buffer
// ============================================================================

module clock_divider (
  input  logic clk,
  input  logic rst_n,
  output logic clk_div
);

  logic toggle_q;

  // Reset holds the divided clock low, so the forwarded clock stays high
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      toggle_q <= 1'b0;
    else
      toggle_q <= ~toggle_q;
  end

  // The constraints define the divided clock on this buffer's output
  sg13g2_buf_2 u_buf (
    .A (toggle_q),
    .X (clk_div)
  );

endmodule
