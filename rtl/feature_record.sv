// ============================================================================
// feature_record.sv
// Record buffer, one gated register per strip
// ============================================================================

module feature_record #(
  parameter int EXT_DIRS = 8
) (
  input  logic                          clk,
  input  logic                          load,
  input  logic [3:0]                    beat,
  input  logic [63:0]                   data,
  output logic [64*bfe_pkg::num_strips(EXT_DIRS)-1:0] words
);

  import bfe_pkg::*;

  localparam int NUM_STRIPS = num_strips(EXT_DIRS);

  // Bits of a strip that hold a moment or an extent
  function automatic int used_bits(input int strip);
    int bits;
    bits = (strip < MOM_N) ? mom_width(strip) : 0;
    for (int e = 0; e < 2 * EXT_DIRS; e++) begin
      if (ext_strip(e) == strip)
        bits += EXT_W;
    end
    return bits;
  endfunction

  for (genvar s = 0; s < NUM_STRIPS; s++) begin : g_strip
    localparam int USED = used_bits(s);

    logic            strip_clock;
    logic [USED-1:0] value;

    clock_gate u_gate (
      .clk    (clk),
      .enable (load && (beat == 4'(s))),
      .gclk   (strip_clock)
    );

    always_ff @(posedge strip_clock) begin
      value <= data[USED-1:0];
    end

    if (USED < 64) begin : g_pad
      assign words[64 * s +: 64] = {{(64 - USED){1'b0}}, value};
    end else begin : g_full
      assign words[64 * s +: 64] = value;
    end
  end

endmodule
