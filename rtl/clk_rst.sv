// ============================================================================
// clk_rst.sv
// Root clock multiplexers, clock divider and reset synchronizers
// ============================================================================

module clk_rst (
  input  logic clk,
  input  logic pix_clk,
  input  logic spi_sclk,
  input  logic scan_clk,
  input  logic test_mode,
  input  logic rst_n,

  // Software resets from CTRL
  input  logic core_rst_req,
  input  logic pix_rst_req,

  output logic clk_core,
  output logic clk_pix,
  output logic clk_spi,
  output logic clk_dsc,
  output logic dsc_clk_out,

  output logic rst_sys_n,
  output logic rst_core_n,
  output logic rst_dsc_n,
  output logic rst_fifo_rd_n,
  output logic rst_fifo_wr_n,
  output logic rst_pix_n
);

  // ==========================================================================
  // Clocks
  // ==========================================================================

  logic clk_div;

  clock_mux u_mux_clk (
    .a0  (clk),
    .a1  (scan_clk),
    .sel (test_mode),
    .y   (clk_core)
  );

  clock_mux u_mux_pix (
    .a0  (pix_clk),
    .a1  (scan_clk),
    .sel (test_mode),
    .y   (clk_pix)
  );

  clock_mux u_mux_spi (
    .a0  (spi_sclk),
    .a1  (scan_clk),
    .sel (test_mode),
    .y   (clk_spi)
  );

  clock_divider u_div (
    .clk     (clk_core),
    .rst_n   (rst_sys_n),
    .clk_div (clk_div)
  );

  clock_mux u_mux_dsc (
    .a0  (clk_div),
    .a1  (scan_clk),
    .sel (test_mode),
    .y   (clk_dsc)
  );

  // The host's rising edge is the internal falling edge
  sg13g2_inv_2 u_fwd_inv (
    .A (clk_dsc),
    .Y (dsc_clk_out)
  );

  // ==========================================================================
  // Chip and core resets
  // ==========================================================================

  logic core_async_n;

  reset_sync u_sync_sys (
    .clk         (clk_core),
    .rst_async_n (rst_n),
    .test_mode   (test_mode),
    .rst_n       (rst_sys_n)
  );

  // Software resets are masked in test mode so the pin alone resets
  assign core_async_n = rst_n & (test_mode | ~core_rst_req);

  reset_sync u_sync_core (
    .clk         (clk_core),
    .rst_async_n (core_async_n),
    .test_mode   (test_mode),
    .rst_n       (rst_core_n)
  );

  reset_sync u_sync_dsc (
    .clk         (clk_dsc),
    .rst_async_n (rst_core_n),
    .test_mode   (test_mode),
    .rst_n       (rst_dsc_n)
  );

  // ==========================================================================
  // Joint FIFO reset
  // ==========================================================================

  logic rst_pix_sys_n;
  logic fifo_request;
  logic fifo_req;
  logic fifo_ack_pix;
  logic fifo_ack_core;
  logic fifo_rd_async_n;
  logic fifo_wr_async_n;

  reset_sync u_sync_pix_sys (
    .clk         (clk_pix),
    .rst_async_n (rst_n),
    .test_mode   (test_mode),
    .rst_n       (rst_pix_sys_n)
  );

  assign fifo_request = core_rst_req | pix_rst_req;

  // Four-phase handshake: the request rises only when the acknowledge is low
  // and falls only when it is high, so req | ack never glitches
  always_ff @(posedge clk_core or negedge rst_sys_n) begin
    if (!rst_sys_n)
      fifo_req <= 1'b0;
    else if (!fifo_req && !fifo_ack_core && fifo_request)
      fifo_req <= 1'b1;
    else if (fifo_req && fifo_ack_core && !fifo_request)
      fifo_req <= 1'b0;
  end

  sync_2ff u_sync_req (
    .clk   (clk_pix),
    .rst_n (rst_pix_sys_n),
    .d     (fifo_req),
    .q     (fifo_ack_pix)
  );

  sync_2ff u_sync_ack (
    .clk   (clk_core),
    .rst_n (rst_sys_n),
    .d     (fifo_ack_pix),
    .q     (fifo_ack_core)
  );

  // Read side stays in reset until the acknowledge has returned low
  assign fifo_rd_async_n = rst_n & (test_mode | ~(fifo_req | fifo_ack_core));
  assign fifo_wr_async_n = rst_n & (test_mode | ~fifo_ack_pix);

  reset_sync u_sync_fifo_rd (
    .clk         (clk_core),
    .rst_async_n (fifo_rd_async_n),
    .test_mode   (test_mode),
    .rst_n       (rst_fifo_rd_n)
  );

  reset_sync u_sync_fifo_wr (
    .clk         (clk_pix),
    .rst_async_n (fifo_wr_async_n),
    .test_mode   (test_mode),
    .rst_n       (rst_fifo_wr_n)
  );

  // PIX_RST always raises the joint reset, which covers the pixel side
  assign rst_pix_n = rst_fifo_wr_n;

endmodule
