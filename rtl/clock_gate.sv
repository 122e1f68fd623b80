// ============================================================================
// clock_gate.sv
// Latch-based clock gate with scan enable
// ============================================================================

module clock_gate (
  input  logic clk,
  input  logic enable,
  output logic gclk
);

  // SCE is joined to scan_en when the scan chains are inserted
  sg13g2_slgcp_1 u_cell (
    .CLK  (clk),
    .GATE (enable),
    .SCE  (1'b0),
    .GCLK (gclk)
  );

endmodule
