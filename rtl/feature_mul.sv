// ============================================================================
// feature_mul.sv
// Two-stage multiplier shared by integer and FP32 steps
// ============================================================================

module feature_mul (
  input  logic               clk,
  input  logic        [29:0] a,
  input  logic signed [24:0] b,
  output logic signed [54:0] product
);

  // Stage 1: two partial products on the halves of b
  logic        [42:0] part_low;
  logic signed [42:0] part_high;

  always_ff @(posedge clk) begin
    part_low  <= a * b[12:0];
    part_high <= $signed({1'b0, a}) * $signed(b[24:13]);
  end

  // Stage 2: weighted sum
  always_ff @(posedge clk) begin
    product <= 55'($signed({13'b0, part_low}) + $signed({part_high, 13'b0}));
  end

endmodule
