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
  logic       send;
  logic       held_clock;

  // The register value is sent again once after every reset, because the
  // pixel side may have been reset to its default while THRESH kept its value
  assign send = thresh_wr || !resent;

  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      request <= 1'b0;
      resent  <= 1'b0;
    end else begin
      resent <= 1'b1;
      if (send)
        request <= ~request;
    end
  end

  // The gates also open during reset, so that a reset that is already low
  // at start-up is taken at a clock edge
  clock_gate u_gate_held (
    .clk    (clk),
    .enable (!rst_core_n || send),
    .gclk   (held_clock)
  );

  always_ff @(posedge held_clock or negedge rst_core_n) begin
    if (!rst_core_n)
      held <= THRESH_RESET;
    else
      held <= thresh;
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
  logic apply_now;
  logic captured_clock;
  logic thresh_clock;

  assign apply_now = capture && !received;

  always_ff @(posedge clk_pix or negedge rst_pix_n) begin
    if (!rst_pix_n) begin
      request_seen <= 1'b0;
      received     <= 1'b0;
    end else begin
      request_seen <= request_pix;
      if (capture)
        received <= 1'b1;
    end
  end

  clock_gate u_gate_captured (
    .clk    (clk_pix),
    .enable (!rst_pix_n || capture),
    .gclk   (captured_clock)
  );

  clock_gate u_gate_thresh (
    .clk    (clk_pix),
    .enable (!rst_pix_n || apply_now || frame_start),
    .gclk   (thresh_clock)
  );

  always_ff @(posedge captured_clock or negedge rst_pix_n) begin
    if (!rst_pix_n)
      captured <= THRESH_RESET;
    else
      captured <= held;
  end

  always_ff @(posedge thresh_clock or negedge rst_pix_n) begin
    if (!rst_pix_n)
      thresh_pix <= THRESH_RESET;
    else if (apply_now)
      thresh_pix <= held;
    else
      thresh_pix <= captured;
  end

endmodule
