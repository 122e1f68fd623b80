// ============================================================================
// labeler_lowest.sv
// Lowest set bit of a vector
// ============================================================================

module labeler_lowest #(
  parameter int WIDTH   = 32,
  parameter int INDEX_W = $clog2(WIDTH)
) (
  input  logic [WIDTH-1:0]   bits,
  output logic               found,
  output logic [INDEX_W-1:0] index,
  output logic [WIDTH-1:0]   onehot
);

  // Prefix OR of the lower bits, built as a log-depth tree
  logic [WIDTH-1:0] below;

  always_comb begin
    below = bits << 1;
    for (int step = 1; step < WIDTH; step = step * 2)
      below = below | (below << step);
  end

  assign found  = |bits;
  assign onehot = bits & ~below;

  // Index bits from the one-hot word
  always_comb begin
    index = '0;
    for (int i = 0; i < WIDTH; i++) begin
      for (int b = 0; b < INDEX_W; b++) begin
        if (((i >> b) & 1) == 1)
          index[b] = index[b] | onehot[i];
      end
    end
  end

endmodule
