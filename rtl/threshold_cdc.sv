// ============================================================================
// threshold_cdc.sv
// Threshold hand-over from the core to the pixel domain
// ============================================================================

module threshold_cdc (
  // Core side
  input  logic       clk,
  input  logic       rst_core_n,
  input  logic [9:0] thresh,
  input  logic       thresh_wr,

  // Pixel side
  input  logic       clk_pix,
  input  logic       rst_pix_n,
  input  logic       frame_start,
  output logic [9:0] thresh_pix
);

  localparam logic [9:0] THRESH_RESET = 10'h200;

  // ==========================================================================
  // Core side
  // ==========================================================================

  logic [9:0] held;
  logic       request;
  logic       resent;

  // The register value is sent again once after every reset, because the
  // pixel side may have been reset to its default while THRESH kept its value
  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      held    <= THRESH_RESET;
      request <= 1'b0;
      resent  <= 1'b0;
    end else begin
      resent <= 1'b1;
      if (thresh_wr || !resent) begin
        held    <= thresh;
        request <= ~request;
      end
    end
  end

  // ==========================================================================
  // Pixel side
  // ==========================================================================

  logic       request_pix;
  logic       request_seen;
  logic       capture;
  logic       received;
  logic [9:0] captured;

  sync_2ff u_sync_request (
    .clk   (clk_pix),
    .rst_n (rst_pix_n),
    .d     (request),
    .q     (request_pix)
  );

  assign capture = request_pix ^ request_seen;

  // The first value after a reset is applied at once, so that a frame that
  // starts during the hand-over is not left on the default
  always_ff @(posedge clk_pix or negedge rst_pix_n) begin
    if (!rst_pix_n) begin
      request_seen <= 1'b0;
      received     <= 1'b0;
      captured     <= THRESH_RESET;
      thresh_pix   <= THRESH_RESET;
    end else begin
      request_seen <= request_pix;
      if (capture) begin
        captured <= held;
        received <= 1'b1;
      end

      if (capture && !received)
        thresh_pix <= held;
      else if (frame_start)
        thresh_pix <= captured;
    end
  end

endmodule
