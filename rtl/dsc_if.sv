// ============================================================================
// dsc_if.sv
// Descriptor buffer and 16-bit port on the divided clock
// ============================================================================

module dsc_if (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         clk_dsc,
  input  logic         rst_dsc_n,

  input  logic         desc_valid,
  output logic         desc_ready,
  input  logic [511:0] desc_data,
  input  logic         bist_busy,

  output logic         dsc_valid_o,
  output logic [15:0]  dsc_data_o,
  input  logic         dsc_ready_i
);

  // The port side reads the buffer only while the fill and sent toggles
  // differ, and the core side reloads it only after sent has followed. Every
  // rising edge of clk_dsc is also one of clk, so each crossing is a plain
  // one-period path for either phase of the divider.

  // --------------------------------------------------------------------------
  // Core side
  // --------------------------------------------------------------------------

  logic         fill;
  logic         sent;
  logic         sent_core;
  logic         load;
  logic         buffer_clock;
  logic [511:0] buffer;

  assign desc_ready = (fill == sent_core);
  assign load       = desc_valid && desc_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill      <= 1'b0;
      sent_core <= 1'b0;
    end else begin
      sent_core <= sent;
      if (load)
        fill <= ~fill;
    end
  end

  clock_gate u_gate (
    .clk    (clk),
    .enable (load),
    .gclk   (buffer_clock)
  );

  always_ff @(posedge buffer_clock) begin
    buffer <= desc_data;
  end

  // --------------------------------------------------------------------------
  // Port side
  // --------------------------------------------------------------------------

  // dsc_ready_i is the host's answer at its own rising edge, which is the
  // falling edge of clk_dsc
  logic ready_fall;

  always_ff @(negedge clk_dsc or negedge rst_dsc_n) begin
    if (!rst_dsc_n)
      ready_fall <= 1'b0;
    else
      ready_fall <= dsc_ready_i;
  end

  logic       pending;
  logic       transfer;
  logic       last_word;
  logic [4:0] index;
  logic [4:0] index_next;

  assign pending    = (fill != sent);
  assign transfer   = dsc_valid_o && ready_fall;
  assign last_word  = (index == 5'd31);
  assign index_next = transfer ? index + 5'd1 : index;

  always_ff @(posedge clk_dsc or negedge rst_dsc_n) begin
    if (!rst_dsc_n) begin
      sent        <= 1'b0;
      index       <= 5'd0;
      dsc_valid_o <= 1'b0;
      dsc_data_o  <= 16'd0;
    end else begin
      if (pending) begin
        index      <= index_next;
        dsc_data_o <= buffer[16 * index_next +: 16];
      end
      if (transfer && last_word) begin
        sent        <= ~sent;
        dsc_valid_o <= 1'b0;
      end else begin
        dsc_valid_o <= pending && !bist_busy;
      end
    end
  end

endmodule
