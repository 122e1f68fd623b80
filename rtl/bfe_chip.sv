// ============================================================================
// bfe_chip.sv
// Blob-feature engine chip with pad ring
// ============================================================================

module bfe_chip #(
  parameter int EXT_DIRS = 6
) (
  // System and test
  input  wire        clk,
  input  wire        rst_n,
  input  wire        test_mode,
  input  wire        scan_en,
  input  wire        scan_clk,

  // Pixel port
  input  wire        pix_clk,
  input  wire [9:0]  pix_data,
  input  wire        pix_lval,
  input  wire        pix_fval,

  // SPI port
  input  wire        spi_sclk,
  input  wire        spi_csn,
  input  wire        spi_mosi,
  output wire        spi_miso,
  output wire        irq,

  // Descriptor port
  output wire        dsc_clk,
  output wire        dsc_valid,
  input  wire        dsc_ready,
  output wire [15:0] dsc_data
);

  // The input pads' pad pin is bidirectional, so each input port bit drives
  // it through a net of its own
  wire        clk_pad;
  wire        pix_clk_pad;
  wire        spi_sclk_pad;
  wire        scan_clk_pad;
  wire        rst_n_pad;
  wire        test_mode_pad;
  wire        scan_en_pad;
  wire        pix_data_pad_0;
  wire        pix_data_pad_1;
  wire        pix_data_pad_2;
  wire        pix_data_pad_3;
  wire        pix_data_pad_4;
  wire        pix_data_pad_5;
  wire        pix_data_pad_6;
  wire        pix_data_pad_7;
  wire        pix_data_pad_8;
  wire        pix_data_pad_9;
  wire        pix_lval_pad;
  wire        pix_fval_pad;
  wire        spi_csn_pad;
  wire        spi_mosi_pad;
  wire        dsc_ready_pad;

  assign clk_pad        = clk;
  assign pix_clk_pad    = pix_clk;
  assign spi_sclk_pad   = spi_sclk;
  assign scan_clk_pad   = scan_clk;
  assign rst_n_pad      = rst_n;
  assign test_mode_pad  = test_mode;
  assign scan_en_pad    = scan_en;
  assign pix_data_pad_0 = pix_data[0];
  assign pix_data_pad_1 = pix_data[1];
  assign pix_data_pad_2 = pix_data[2];
  assign pix_data_pad_3 = pix_data[3];
  assign pix_data_pad_4 = pix_data[4];
  assign pix_data_pad_5 = pix_data[5];
  assign pix_data_pad_6 = pix_data[6];
  assign pix_data_pad_7 = pix_data[7];
  assign pix_data_pad_8 = pix_data[8];
  assign pix_data_pad_9 = pix_data[9];
  assign pix_lval_pad   = pix_lval;
  assign pix_fval_pad   = pix_fval;
  assign spi_csn_pad    = spi_csn;
  assign spi_mosi_pad   = spi_mosi;
  assign dsc_ready_pad  = dsc_ready;

  // ==========================================================================
  // Core-side nets
  // ==========================================================================

  logic        clk_core;
  logic        pix_clk_core;
  logic        spi_sclk_core;
  logic        scan_clk_core;
  logic        rst_n_core;
  logic        test_mode_core;
  logic        scan_en_core;
  logic [9:0]  pix_data_core;
  logic        pix_lval_core;
  logic        pix_fval_core;
  logic        spi_csn_core;
  logic        spi_mosi_core;
  logic        dsc_ready_core;
  logic        spi_miso_core;
  logic        irq_core;
  logic        dsc_clk_core;
  logic        dsc_valid_core;
  logic [15:0] dsc_data_core;

  // ==========================================================================
  // Input pads
  // ==========================================================================

  sg13g2_IOPadIn u_pad_clk (
    .pad (clk_pad),
    .p2c (clk_core)
  );

  sg13g2_IOPadIn u_pad_pix_clk (
    .pad (pix_clk_pad),
    .p2c (pix_clk_core)
  );

  sg13g2_IOPadIn u_pad_spi_sclk (
    .pad (spi_sclk_pad),
    .p2c (spi_sclk_core)
  );

  sg13g2_IOPadIn u_pad_scan_clk (
    .pad (scan_clk_pad),
    .p2c (scan_clk_core)
  );

  sg13g2_IOPadIn u_pad_rst_n (
    .pad (rst_n_pad),
    .p2c (rst_n_core)
  );

  sg13g2_IOPadIn u_pad_test_mode (
    .pad (test_mode_pad),
    .p2c (test_mode_core)
  );

  sg13g2_IOPadIn u_pad_scan_en (
    .pad (scan_en_pad),
    .p2c (scan_en_core)
  );

  sg13g2_IOPadIn u_pad_pix_data_0 (
    .pad (pix_data_pad_0),
    .p2c (pix_data_core[0])
  );

  sg13g2_IOPadIn u_pad_pix_data_1 (
    .pad (pix_data_pad_1),
    .p2c (pix_data_core[1])
  );

  sg13g2_IOPadIn u_pad_pix_data_2 (
    .pad (pix_data_pad_2),
    .p2c (pix_data_core[2])
  );

  sg13g2_IOPadIn u_pad_pix_data_3 (
    .pad (pix_data_pad_3),
    .p2c (pix_data_core[3])
  );

  sg13g2_IOPadIn u_pad_pix_data_4 (
    .pad (pix_data_pad_4),
    .p2c (pix_data_core[4])
  );

  sg13g2_IOPadIn u_pad_pix_data_5 (
    .pad (pix_data_pad_5),
    .p2c (pix_data_core[5])
  );

  sg13g2_IOPadIn u_pad_pix_data_6 (
    .pad (pix_data_pad_6),
    .p2c (pix_data_core[6])
  );

  sg13g2_IOPadIn u_pad_pix_data_7 (
    .pad (pix_data_pad_7),
    .p2c (pix_data_core[7])
  );

  sg13g2_IOPadIn u_pad_pix_data_8 (
    .pad (pix_data_pad_8),
    .p2c (pix_data_core[8])
  );

  sg13g2_IOPadIn u_pad_pix_data_9 (
    .pad (pix_data_pad_9),
    .p2c (pix_data_core[9])
  );

  sg13g2_IOPadIn u_pad_pix_lval (
    .pad (pix_lval_pad),
    .p2c (pix_lval_core)
  );

  sg13g2_IOPadIn u_pad_pix_fval (
    .pad (pix_fval_pad),
    .p2c (pix_fval_core)
  );

  sg13g2_IOPadIn u_pad_spi_csn (
    .pad (spi_csn_pad),
    .p2c (spi_csn_core)
  );

  sg13g2_IOPadIn u_pad_spi_mosi (
    .pad (spi_mosi_pad),
    .p2c (spi_mosi_core)
  );

  sg13g2_IOPadIn u_pad_dsc_ready (
    .pad (dsc_ready_pad),
    .p2c (dsc_ready_core)
  );

  // ==========================================================================
  // Output pads
  // ==========================================================================

  sg13g2_IOPadOut16mA u_pad_spi_miso (
    .pad (spi_miso),
    .c2p (spi_miso_core)
  );

  sg13g2_IOPadOut16mA u_pad_irq (
    .pad (irq),
    .c2p (irq_core)
  );

  sg13g2_IOPadOut16mA u_pad_dsc_clk (
    .pad (dsc_clk),
    .c2p (dsc_clk_core)
  );

  sg13g2_IOPadOut16mA u_pad_dsc_valid (
    .pad (dsc_valid),
    .c2p (dsc_valid_core)
  );

  sg13g2_IOPadOut16mA u_pad_dsc_data_0 (
    .pad (dsc_data[0]),
    .c2p (dsc_data_core[0])
  );

  sg13g2_IOPadOut16mA u_pad_dsc_data_1 (
    .pad (dsc_data[1]),
    .c2p (dsc_data_core[1])
  );

  sg13g2_IOPadOut16mA u_pad_dsc_data_2 (
    .pad (dsc_data[2]),
    .c2p (dsc_data_core[2])
  );

  sg13g2_IOPadOut16mA u_pad_dsc_data_3 (
    .pad (dsc_data[3]),
    .c2p (dsc_data_core[3])
  );

  sg13g2_IOPadOut16mA u_pad_dsc_data_4 (
    .pad (dsc_data[4]),
    .c2p (dsc_data_core[4])
  );

  sg13g2_IOPadOut16mA u_pad_dsc_data_5 (
    .pad (dsc_data[5]),
    .c2p (dsc_data_core[5])
  );

  sg13g2_IOPadOut16mA u_pad_dsc_data_6 (
    .pad (dsc_data[6]),
    .c2p (dsc_data_core[6])
  );

  sg13g2_IOPadOut16mA u_pad_dsc_data_7 (
    .pad (dsc_data[7]),
    .c2p (dsc_data_core[7])
  );

  sg13g2_IOPadOut16mA u_pad_dsc_data_8 (
    .pad (dsc_data[8]),
    .c2p (dsc_data_core[8])
  );

  sg13g2_IOPadOut16mA u_pad_dsc_data_9 (
    .pad (dsc_data[9]),
    .c2p (dsc_data_core[9])
  );

  sg13g2_IOPadOut16mA u_pad_dsc_data_10 (
    .pad (dsc_data[10]),
    .c2p (dsc_data_core[10])
  );

  sg13g2_IOPadOut16mA u_pad_dsc_data_11 (
    .pad (dsc_data[11]),
    .c2p (dsc_data_core[11])
  );

  sg13g2_IOPadOut16mA u_pad_dsc_data_12 (
    .pad (dsc_data[12]),
    .c2p (dsc_data_core[12])
  );

  sg13g2_IOPadOut16mA u_pad_dsc_data_13 (
    .pad (dsc_data[13]),
    .c2p (dsc_data_core[13])
  );

  sg13g2_IOPadOut16mA u_pad_dsc_data_14 (
    .pad (dsc_data[14]),
    .c2p (dsc_data_core[14])
  );

  sg13g2_IOPadOut16mA u_pad_dsc_data_15 (
    .pad (dsc_data[15]),
    .c2p (dsc_data_core[15])
  );

  // ==========================================================================
  // Supply pads
  // ==========================================================================

  // Supply pins are joined by the pad ring's abutment in the layout

  (* keep *)
  sg13g2_IOPadVdd u_pad_vdd_0 ();

  (* keep *)
  sg13g2_IOPadVdd u_pad_vdd_1 ();

  (* keep *)
  sg13g2_IOPadVdd u_pad_vdd_2 ();

  (* keep *)
  sg13g2_IOPadVdd u_pad_vdd_3 ();

  (* keep *)
  sg13g2_IOPadVdd u_pad_vdd_4 ();

  (* keep *)
  sg13g2_IOPadVdd u_pad_vdd_5 ();

  (* keep *)
  sg13g2_IOPadVss u_pad_vss_0 ();

  (* keep *)
  sg13g2_IOPadVss u_pad_vss_1 ();

  (* keep *)
  sg13g2_IOPadVss u_pad_vss_2 ();

  (* keep *)
  sg13g2_IOPadVss u_pad_vss_3 ();

  (* keep *)
  sg13g2_IOPadVss u_pad_vss_4 ();

  (* keep *)
  sg13g2_IOPadVss u_pad_vss_5 ();

  (* keep *)
  sg13g2_IOPadIOVdd u_pad_iovdd_0 ();

  (* keep *)
  sg13g2_IOPadIOVdd u_pad_iovdd_1 ();

  (* keep *)
  sg13g2_IOPadIOVdd u_pad_iovdd_2 ();

  (* keep *)
  sg13g2_IOPadIOVdd u_pad_iovdd_3 ();

  (* keep *)
  sg13g2_IOPadIOVdd u_pad_iovdd_4 ();

  (* keep *)
  sg13g2_IOPadIOVdd u_pad_iovdd_5 ();

  (* keep *)
  sg13g2_IOPadIOVss u_pad_iovss_0 ();

  (* keep *)
  sg13g2_IOPadIOVss u_pad_iovss_1 ();

  (* keep *)
  sg13g2_IOPadIOVss u_pad_iovss_2 ();

  (* keep *)
  sg13g2_IOPadIOVss u_pad_iovss_3 ();

  (* keep *)
  sg13g2_IOPadIOVss u_pad_iovss_4 ();

  (* keep *)
  sg13g2_IOPadIOVss u_pad_iovss_5 ();

  // ==========================================================================
  // Core
  // ==========================================================================

  bfe_core #(
    .EXT_DIRS (EXT_DIRS)
  ) u_core (
    .clk       (clk_core),
    .rst_n     (rst_n_core),
    .test_mode (test_mode_core),
    .scan_en   (scan_en_core),
    .scan_clk  (scan_clk_core),
    .pix_clk   (pix_clk_core),
    .pix_data  (pix_data_core),
    .pix_lval  (pix_lval_core),
    .pix_fval  (pix_fval_core),
    .spi_sclk  (spi_sclk_core),
    .spi_csn   (spi_csn_core),
    .spi_mosi  (spi_mosi_core),
    .spi_miso  (spi_miso_core),
    .irq       (irq_core),
    .dsc_clk   (dsc_clk_core),
    .dsc_valid (dsc_valid_core),
    .dsc_ready (dsc_ready_core),
    .dsc_data  (dsc_data_core)
  );

endmodule
