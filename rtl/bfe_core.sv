// ============================================================================
// bfe_core.sv
// Blob-feature engine core without pads
// ============================================================================

module bfe_core #(
  parameter int EXT_DIRS = 6
) (
  input  logic        clk,
  input  logic        pix_clk,
  input  logic        spi_sclk,
  input  logic        scan_clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,

  // Pixel port
  input  logic [9:0]  pix_data,
  input  logic        pix_lval,
  input  logic        pix_fval,

  // SPI port
  input  logic        spi_csn,
  input  logic        spi_mosi,
  output logic        spi_miso,
  output logic        irq,

  // Descriptor port
  output logic        dsc_clk,
  output logic        dsc_valid,
  input  logic        dsc_ready,
  output logic [15:0] dsc_data
);

  localparam int NUM_STRIPS = bfe_pkg::num_strips(EXT_DIRS);
  localparam int NUM_MACROS = NUM_STRIPS + 3;

  // scan_en reaches the clock gates only when the scan chains are inserted
  logic unused_scan_en;

  assign unused_scan_en = scan_en;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  logic clk_core;
  logic clk_pix;
  logic clk_spi;
  logic clk_dsc;
  logic rst_sys_n;
  logic rst_core_n;
  logic rst_dsc_n;
  logic rst_fifo_rd_n;
  logic rst_fifo_wr_n;
  logic rst_pix_n;

  logic ctrl_core_rst;
  logic ctrl_pix_rst;
  logic core_rst_req;
  logic bist_busy;

  logic bist_en;
  logic bist_men;
  logic bist_wen;
  logic bist_ren;
  logic [8:0] bist_addr;
  logic bist_wdata;
  logic bist_cmp;
  logic [NUM_MACROS-1:0] bist_expect;
  logic [NUM_MACROS-1:0] bist_fail;

  // The pipeline leaves CORE_RST while BIST is busy, because its SRAM
  // wrappers hold their BIST bus registers in the pipeline's reset. PIX_RST
  // keeps the FIFO in reset meanwhile, so the pipeline gets no input and
  // leaves A_MEN low.
  assign core_rst_req = ctrl_core_rst & ~bist_busy;

  clk_rst u_clk_rst (
    .clk           (clk),
    .pix_clk       (pix_clk),
    .spi_sclk      (spi_sclk),
    .scan_clk      (scan_clk),
    .test_mode     (test_mode),
    .rst_n         (rst_n),
    .core_rst_req  (core_rst_req),
    .pix_rst_req   (ctrl_pix_rst),
    .clk_core      (clk_core),
    .clk_pix       (clk_pix),
    .clk_spi       (clk_spi),
    .clk_dsc       (clk_dsc),
    .dsc_clk_out   (dsc_clk),
    .rst_sys_n     (rst_sys_n),
    .rst_core_n    (rst_core_n),
    .rst_dsc_n     (rst_dsc_n),
    .rst_fifo_rd_n (rst_fifo_rd_n),
    .rst_fifo_wr_n (rst_fifo_wr_n),
    .rst_pix_n     (rst_pix_n)
  );

  // ==========================================================================
  // Pixel front end
  // ==========================================================================

  logic [9:0]  thresh;
  logic        thresh_wr;
  logic [9:0]  thresh_pix;
  logic        frame_start;
  logic        ovf_toggle;
  logic        fifo_wr_en;
  logic [23:0] fifo_wr_data;
  logic        fifo_full;
  logic        fifo_rd_en;
  logic [23:0] fifo_rd_data;
  logic        fifo_empty;
  logic        fifo_resync;

  pix_if u_pix_if (
    .clk_pix      (clk_pix),
    .rst_n        (rst_pix_n),
    .pix_data     (pix_data),
    .pix_lval     (pix_lval),
    .pix_fval     (pix_fval),
    .threshold    (thresh_pix),
    .fifo_wr_en   (fifo_wr_en),
    .fifo_wr_data (fifo_wr_data),
    .fifo_full    (fifo_full),
    .frame_start  (frame_start),
    .ovf_toggle   (ovf_toggle)
  );

  threshold_cdc u_threshold (
    .clk         (clk_core),
    .rst_core_n  (rst_fifo_rd_n),
    .thresh      (thresh),
    .thresh_wr   (thresh_wr),
    .clk_pix     (clk_pix),
    .rst_pix_n   (rst_fifo_wr_n),
    .frame_start (frame_start),
    .thresh_pix  (thresh_pix)
  );

  pix_fifo u_fifo (
    .wr_clk   (clk_pix),
    .wr_rst_n (rst_fifo_wr_n),
    .wr_en    (fifo_wr_en),
    .wr_data  (fifo_wr_data),
    .wr_full  (fifo_full),
    .rd_clk   (clk_core),
    .rd_rst_n (rst_fifo_rd_n),
    .rd_en    (fifo_rd_en),
    .rd_data  (fifo_rd_data),
    .rd_empty (fifo_empty)
  );

  assign fifo_resync = ~rst_fifo_rd_n;

  // Overflow toggle into the core. The read-side FIFO reset covers every
  // pixel-side reset, so the toggle falling back to 0 is never an event.
  logic ovf_core;
  logic ovf_seen;
  logic ev_pix_ovf;

  sync_2ff u_sync_ovf (
    .clk   (clk_core),
    .rst_n (rst_fifo_rd_n),
    .d     (ovf_toggle),
    .q     (ovf_core)
  );

  always_ff @(posedge clk_core or negedge rst_fifo_rd_n) begin
    if (!rst_fifo_rd_n)
      ovf_seen <= 1'b0;
    else
      ovf_seen <= ovf_core;
  end

  assign ev_pix_ovf = ovf_core ^ ovf_seen;

  // ==========================================================================
  // Run encoder and labeler
  // ==========================================================================

  logic        tok_valid;
  logic        tok_ready;
  logic [1:0]  tok_kind;
  logic [10:0] tok_start;
  logic [10:0] tok_end;
  logic [9:0]  tok_row;
  logic [7:0]  tok_frame;

  logic        mg_valid;
  logic        mg_ready;
  logic [10:0] mg_start;
  logic [10:0] mg_end;
  logic [9:0]  mg_row;

  logic        op_valid;
  logic        op_ready;
  logic [1:0]  op_kind;
  logic [8:0]  op_label_a;
  logic [8:0]  op_label_b;
  logic        free_valid;
  logic [8:0]  free_label;

  logic        cq_valid;
  logic        cq_ready;
  logic [8:0]  cq_label;
  logic [9:0]  cq_row;
  logic [7:0]  cq_frame;
  logic        cq_last;

  logic        ev_row_ovf;
  logic        ev_label_ovf;
  logic        ev_dsc_stall;
  logic        frame_held;
  logic        label_busy;
  logic        frame_busy;
  logic        line_done;
  logic [15:0] line_cycles;
  logic        frame_done;

  run_enc u_run_enc (
    .clk          (clk_core),
    .rst_n        (rst_core_n),
    .fifo_rd_en   (fifo_rd_en),
    .fifo_rd_data (fifo_rd_data),
    .fifo_empty   (fifo_empty),
    .fifo_resync  (fifo_resync),
    .tok_valid    (tok_valid),
    .tok_ready    (tok_ready),
    .tok_kind     (tok_kind),
    .tok_start    (tok_start),
    .tok_end      (tok_end),
    .tok_row      (tok_row),
    .tok_frame    (tok_frame),
    .frame_held   (frame_held)
  );

  labeler u_labeler (
    .clk          (clk_core),
    .rst_n        (rst_core_n),
    .tok_valid    (tok_valid),
    .tok_ready    (tok_ready),
    .tok_kind     (tok_kind),
    .tok_start    (tok_start),
    .tok_end      (tok_end),
    .tok_row      (tok_row),
    .tok_frame    (tok_frame),
    .mg_valid     (mg_valid),
    .mg_ready     (mg_ready),
    .mg_start     (mg_start),
    .mg_end       (mg_end),
    .mg_row       (mg_row),
    .op_valid     (op_valid),
    .op_ready     (op_ready),
    .op_kind      (op_kind),
    .op_label_a   (op_label_a),
    .op_label_b   (op_label_b),
    .free_valid   (free_valid),
    .free_label   (free_label),
    .cq_valid     (cq_valid),
    .cq_ready     (cq_ready),
    .cq_label     (cq_label),
    .cq_row       (cq_row),
    .cq_frame     (cq_frame),
    .cq_last      (cq_last),
    .ev_row_ovf   (ev_row_ovf),
    .ev_label_ovf (ev_label_ovf),
    .ev_dsc_stall (ev_dsc_stall),
    .frame_busy   (label_busy),
    .line_done    (line_done),
    .line_cycles  (line_cycles),
    .frame_done   (frame_done),
    .bist_en      (bist_en),
    .bist_men     (bist_men),
    .bist_wen     (bist_wen),
    .bist_ren     (bist_ren),
    .bist_addr    (bist_addr),
    .bist_wdata   (bist_wdata),
    .bist_cmp     (bist_cmp),
    .bist_expect  (bist_expect[NUM_STRIPS +: 3]),
    .bist_fail    (bist_fail[NUM_STRIPS +: 3])
  );

  // STATUS.FRAME_BUSY: the run encoder holds a frame before its first token
  // reaches the labeler, and a frame cut inside its first run has no token
  // there until the next frame start
  assign frame_busy = frame_held | label_busy;

  // ==========================================================================
  // Moments and accumulator bank
  // ==========================================================================

  logic                      ctb_valid;
  logic                      ctb_pop;
  logic [395:0]              ctb_mom;
  logic [24*EXT_DIRS-1:0]    ctb_ext;

  logic                      cls_valid;
  logic                      cls_ready;
  logic [8:0]                cls_label;
  logic                      rec_valid;
  logic [3:0]                rec_beat;
  logic [63:0]               rec_data;

  moment_gen #(
    .EXT_DIRS (EXT_DIRS)
  ) u_moment (
    .clk       (clk_core),
    .rst_n     (rst_core_n),
    .mg_valid  (mg_valid),
    .mg_ready  (mg_ready),
    .mg_start  (mg_start),
    .mg_end    (mg_end),
    .mg_row    (mg_row),
    .ctb_valid (ctb_valid),
    .ctb_pop   (ctb_pop),
    .ctb_mom   (ctb_mom),
    .ctb_ext   (ctb_ext)
  );

  acc_bank #(
    .EXT_DIRS (EXT_DIRS)
  ) u_bank (
    .clk         (clk_core),
    .rst_n       (rst_core_n),
    .op_valid    (op_valid),
    .op_ready    (op_ready),
    .op_kind     (op_kind),
    .op_label_a  (op_label_a),
    .op_label_b  (op_label_b),
    .ctb_valid   (ctb_valid),
    .ctb_pop     (ctb_pop),
    .ctb_mom     (ctb_mom),
    .ctb_ext     (ctb_ext),
    .cls_valid   (cls_valid),
    .cls_ready   (cls_ready),
    .cls_label   (cls_label),
    .rec_valid   (rec_valid),
    .rec_beat    (rec_beat),
    .rec_data    (rec_data),
    .free_valid  (free_valid),
    .free_label  (free_label),
    .bist_en     (bist_en),
    .bist_men    (bist_men),
    .bist_wen    (bist_wen),
    .bist_ren    (bist_ren),
    .bist_addr   (bist_addr),
    .bist_wdata  (bist_wdata),
    .bist_cmp    (bist_cmp),
    .bist_expect (bist_expect[NUM_STRIPS-1:0]),
    .bist_fail   (bist_fail[NUM_STRIPS-1:0])
  );

  // ==========================================================================
  // Feature unit and descriptor port
  // ==========================================================================

  logic         desc_valid;
  logic         desc_ready;
  logic [511:0] desc_data;
  logic         blob_done;
  logic [15:0]  dsc_data_func;

  feature #(
    .EXT_DIRS (EXT_DIRS)
  ) u_feature (
    .clk        (clk_core),
    .rst_n      (rst_core_n),
    .cq_valid   (cq_valid),
    .cq_ready   (cq_ready),
    .cq_label   (cq_label),
    .cq_row     (cq_row),
    .cq_frame   (cq_frame),
    .cq_last    (cq_last),
    .cls_valid  (cls_valid),
    .cls_ready  (cls_ready),
    .cls_label  (cls_label),
    .rec_valid  (rec_valid),
    .rec_beat   (rec_beat),
    .rec_data   (rec_data),
    .desc_valid (desc_valid),
    .desc_ready (desc_ready),
    .desc_data  (desc_data),
    .blob_done  (blob_done)
  );

  dsc_if u_dsc (
    .clk         (clk_core),
    .rst_n       (rst_core_n),
    .clk_dsc     (clk_dsc),
    .rst_dsc_n   (rst_dsc_n),
    .desc_valid  (desc_valid),
    .desc_ready  (desc_ready),
    .desc_data   (desc_data),
    .bist_busy   (bist_busy),
    .dsc_valid_o (dsc_valid),
    .dsc_data_o  (dsc_data_func),
    .dsc_ready_i (dsc_ready)
  );

  // Scan outputs on the low descriptor bits
  for (genvar i = 0; i < 8; i++) begin : g_scan_out
    scan_mux u_mux (
      .a0  (dsc_data_func[i]),
      .a1  (1'b0),
      .sel (test_mode),
      .y   (dsc_data[i])
    );
  end

  assign dsc_data[15:8] = dsc_data_func[15:8];

  // ==========================================================================
  // Registers and BIST
  // ==========================================================================

  logic                  bist_start;
  logic                  bist_inject;
  logic [3:0]            bist_sel;
  logic                  ev_bist_refused;
  logic                  ev_bist_done;
  logic                  ev_bist_failed;
  logic [NUM_MACROS-1:0] bist_fail_flags;

  spi_regs #(
    .NUM_MACROS (NUM_MACROS),
    .EXT_DIRS   (EXT_DIRS)
  ) u_spi (
    .spi_sclk        (clk_spi),
    .spi_csn         (spi_csn),
    .spi_mosi        (spi_mosi),
    .spi_miso        (spi_miso),
    .rst_pad_n       (rst_n),
    .test_mode       (test_mode),
    .clk             (clk_core),
    .rst_n           (rst_sys_n),
    .ctrl_core_rst   (ctrl_core_rst),
    .ctrl_pix_rst    (ctrl_pix_rst),
    .bist_start      (bist_start),
    .bist_inject     (bist_inject),
    .bist_sel        (bist_sel),
    .thresh          (thresh),
    .thresh_wr       (thresh_wr),
    .ev_pix_ovf      (ev_pix_ovf),
    .ev_row_ovf      (ev_row_ovf),
    .ev_label_ovf    (ev_label_ovf),
    .ev_dsc_stall    (ev_dsc_stall),
    .ev_bist_refused (ev_bist_refused),
    .ev_bist_done    (ev_bist_done),
    .ev_bist_failed  (ev_bist_failed),
    .frame_busy      (frame_busy),
    .bist_busy       (bist_busy),
    .line_done       (line_done),
    .line_cycles     (line_cycles),
    .frame_done      (frame_done),
    .blob_done       (blob_done),
    .bist_fail_flags (bist_fail_flags),
    .irq             (irq)
  );

  mbist #(
    .NUM_MACROS (NUM_MACROS)
  ) u_mbist (
    .clk             (clk_core),
    .rst_n           (rst_sys_n),
    .start           (bist_start),
    .inject          (bist_inject),
    .sel             (bist_sel),
    .core_rst_active (ctrl_core_rst),
    .pix_rst_active  (ctrl_pix_rst),
    .busy            (bist_busy),
    .ev_done         (ev_bist_done),
    .ev_refused      (ev_bist_refused),
    .ev_failed       (ev_bist_failed),
    .fail_flags      (bist_fail_flags),
    .bist_en         (bist_en),
    .bist_men        (bist_men),
    .bist_wen        (bist_wen),
    .bist_ren        (bist_ren),
    .bist_addr       (bist_addr),
    .bist_wdata      (bist_wdata),
    .bist_cmp        (bist_cmp),
    .bist_expect     (bist_expect),
    .bist_fail       (bist_fail)
  );

endmodule
