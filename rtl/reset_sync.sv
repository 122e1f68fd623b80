// ============================================================================
// reset_sync.sv
// Reset release synchronizer with test bypass
// ============================================================================

module reset_sync (
  input  logic clk,
  input  logic rst_async_n,
  input  logic test_mode,
  output logic rst_n
);

  logic stage1;
  logic stage2;

  always_ff @(posedge clk or negedge rst_async_n) begin
    if (!rst_async_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // Scan takes the reset straight from the pin. The bypass is a kit cell so that
  // synthesis cannot merge the pin into the synchronized reset in functional mode.
  sg13g2_mux2_1 u_bypass (
    .A0 (stage2),
    .A1 (rst_async_n),
    .S  (test_mode),
    .X  (rst_n)
  );

endmodule
