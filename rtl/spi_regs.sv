// ============================================================================
// spi_regs.sv
// SPI slave, register file and interrupt
// ============================================================================

module spi_regs #(
  parameter int NUM_MACROS = 13,
  parameter int EXT_DIRS   = 8
) (
  // SPI port
  input  logic                  spi_sclk,
  input  logic                  spi_csn,
  input  logic                  spi_mosi,
  output logic                  spi_miso,
  input  logic                  rst_pad_n,
  input  logic                  test_mode,

  // Core domain
  input  logic                  clk,
  input  logic                  rst_n,

  // Control
  output logic                  ctrl_core_rst,
  output logic                  ctrl_pix_rst,
  output logic                  bist_start,
  output logic                  bist_inject,
  output logic [3:0]            bist_sel,
  output logic [9:0]            thresh,
  output logic                  thresh_wr,

  // Events and state
  input  logic                  ev_pix_ovf,
  input  logic                  ev_row_ovf,
  input  logic                  ev_label_ovf,
  input  logic                  ev_dsc_stall,
  input  logic                  ev_bist_refused,
  input  logic                  ev_bist_done,
  input  logic                  ev_bist_failed,
  input  logic                  frame_busy,
  input  logic                  bist_busy,
  input  logic                  line_done,
  input  logic [15:0]           line_cycles,
  input  logic                  frame_done,
  input  logic                  blob_done,
  input  logic [NUM_MACROS-1:0] bist_fail_flags,

  output logic                  irq
);

  localparam logic [6:0]  ADDR_ID          = 7'h00;
  localparam logic [6:0]  ADDR_CTRL        = 7'h01;
  localparam logic [6:0]  ADDR_THRESH      = 7'h02;
  localparam logic [6:0]  ADDR_STATUS      = 7'h03;
  localparam logic [6:0]  ADDR_IRQ_MASK    = 7'h04;
  localparam logic [6:0]  ADDR_LINE_CYCLES = 7'h05;
  localparam logic [6:0]  ADDR_FRAME_COUNT = 7'h06;
  localparam logic [6:0]  ADDR_BLOB_COUNT  = 7'h07;
  localparam logic [6:0]  ADDR_BIST_FAIL   = 7'h08;
  localparam logic [6:0]  ADDR_EXT_DIRS    = 7'h09;

  localparam logic [15:0] ID_VALUE         = 16'hbfe1;
  localparam logic [9:0]  THRESH_RESET     = 10'h200;
  localparam logic [15:0] IRQ_MASK_BITS    = 16'h037f;

  // ==========================================================================
  // SPI bit logic
  // ==========================================================================

  logic        bit_rst_n;
  logic [5:0]  edge_count;
  logic [14:0] shift_in;
  logic [6:0]  addr_in;
  logic        is_read;
  logic [14:0] shift_out;
  logic        miso_q;

  logic        rd_req;
  logic [6:0]  rd_addr_hold;
  logic        wr_req;
  logic [6:0]  wr_addr_hold;
  logic [15:0] wr_data_hold;
  logic        rd_ack;
  logic        rd_ack_spi;
  logic [15:0] rd_data_q;
  logic        rd_ready;

  // Bit logic is held in reset between transfers and released by the
  // falling edge of spi_csn
  assign bit_rst_n = rst_pad_n & (test_mode | ~spi_csn);

  // Edge n of a transfer is taken while edge_count is n - 1
  always_ff @(posedge spi_sclk or negedge bit_rst_n) begin
    if (!bit_rst_n) begin
      edge_count <= '0;
      shift_in   <= '0;
    end else begin
      shift_in <= {shift_in[13:0], spi_mosi};
      if (edge_count != 6'd32)
        edge_count <= edge_count + 6'd1;
    end
  end

  // Command byte
  logic command_clock;

  clock_gate u_gate_command (
    .clk    (spi_sclk),
    .enable (edge_count == 6'd7),
    .gclk   (command_clock)
  );

  always_ff @(posedge command_clock or negedge bit_rst_n) begin
    if (!bit_rst_n) begin
      is_read <= 1'b0;
      addr_in <= '0;
    end else begin
      is_read <= shift_in[6];
      addr_in <= {shift_in[5:0], spi_mosi};
    end
  end

  // Read data leaves from edge 16, and the register is zero elsewhere
  assign rd_ready = (rd_ack_spi == rd_req);

  always_ff @(posedge spi_sclk or negedge bit_rst_n) begin
    if (!bit_rst_n) begin
      miso_q    <= 1'b0;
      shift_out <= '0;
    end else if (edge_count == 6'd15 && is_read && rd_ready) begin
      {miso_q, shift_out} <= rd_data_q;
    end else begin
      {miso_q, shift_out} <= {shift_out, 1'b0};
    end
  end

  assign spi_miso = miso_q;

  // ==========================================================================
  // Requests held across transfers
  // ==========================================================================

  logic write_complete;
  logic write_hold_clock;

  assign write_complete = (edge_count == 6'd31) && !is_read;

  // These registers are cleared by the chip reset alone, so a request
  // survives spi_csn rising right after the last edge
  always_ff @(posedge spi_sclk or negedge rst_pad_n) begin
    if (!rst_pad_n) begin
      rd_req       <= 1'b0;
      rd_addr_hold <= '0;
      wr_req       <= 1'b0;
    end else begin
      if (edge_count == 6'd7 && shift_in[6]) begin
        rd_req       <= ~rd_req;
        rd_addr_hold <= {shift_in[5:0], spi_mosi};
      end
      if (write_complete)
        wr_req <= ~wr_req;
    end
  end

  clock_gate u_gate_write_hold (
    .clk    (spi_sclk),
    .enable (write_complete),
    .gclk   (write_hold_clock)
  );

  always_ff @(posedge write_hold_clock or negedge rst_pad_n) begin
    if (!rst_pad_n) begin
      wr_addr_hold <= '0;
      wr_data_hold <= '0;
    end else begin
      wr_addr_hold <= addr_in;
      wr_data_hold <= {shift_in, spi_mosi};
    end
  end

  sync_2ff u_sync_rd_ack (
    .clk   (spi_sclk),
    .rst_n (rst_pad_n),
    .d     (rd_ack),
    .q     (rd_ack_spi)
  );

  // ==========================================================================
  // Core side of the requests
  // ==========================================================================

  logic rd_req_core;
  logic rd_req_seen;
  logic rd_pulse;
  logic wr_req_core;
  logic wr_req_seen;
  logic wr_pulse;

  sync_2ff u_sync_rd_req (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (rd_req),
    .q     (rd_req_core)
  );

  sync_2ff u_sync_wr_req (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (wr_req),
    .q     (wr_req_core)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_req_seen <= 1'b0;
      wr_req_seen <= 1'b0;
    end else begin
      rd_req_seen <= rd_req_core;
      wr_req_seen <= wr_req_core;
    end
  end

  assign rd_pulse = rd_req_core ^ rd_req_seen;
  assign wr_pulse = wr_req_core ^ wr_req_seen;

  // ==========================================================================
  // Register file
  // ==========================================================================

  logic [6:0]  status;
  logic [6:0]  status_set;
  logic [6:0]  status_clear;
  logic [15:0] irq_mask;
  logic [15:0] line_max;
  logic [15:0] frame_count;
  logic [15:0] blob_count;
  logic [15:0] status_read;
  logic [15:0] ctrl_read;
  logic [15:0] read_value;

  logic        write_ctrl;
  logic        write_thresh;
  logic        write_status;
  logic        write_irq_mask;
  logic        write_line_cycles;

  assign write_ctrl        = wr_pulse & (wr_addr_hold == ADDR_CTRL);
  assign write_thresh      = wr_pulse & (wr_addr_hold == ADDR_THRESH);
  assign write_status      = wr_pulse & (wr_addr_hold == ADDR_STATUS);
  assign write_irq_mask    = wr_pulse & (wr_addr_hold == ADDR_IRQ_MASK);
  assign write_line_cycles = wr_pulse & (wr_addr_hold == ADDR_LINE_CYCLES);

  // CTRL and THRESH
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ctrl_core_rst <= 1'b0;
      ctrl_pix_rst  <= 1'b0;
      bist_start    <= 1'b0;
      bist_inject   <= 1'b0;
      bist_sel      <= '0;
      thresh_wr     <= 1'b0;
    end else begin
      bist_start <= write_ctrl & wr_data_hold[2];
      thresh_wr  <= write_thresh;
      if (write_ctrl) begin
        ctrl_core_rst <= wr_data_hold[0];
        ctrl_pix_rst  <= wr_data_hold[1];
        bist_inject   <= wr_data_hold[3];
        bist_sel      <= wr_data_hold[7:4];
      end
    end
  end

  // Register words, one gate each
  logic line_max_load;
  logic thresh_clock;
  logic irq_mask_clock;
  logic line_max_clock;
  logic frame_count_clock;
  logic blob_count_clock;
  logic rd_data_clock;

  assign line_max_load = write_line_cycles || (line_done && (line_cycles > line_max));

  // The gates also open during reset, so that a reset that is already low
  // at start-up is taken at a clock edge
  clock_gate u_gate_thresh (
    .clk    (clk),
    .enable (!rst_n || write_thresh),
    .gclk   (thresh_clock)
  );

  clock_gate u_gate_irq_mask (
    .clk    (clk),
    .enable (!rst_n || write_irq_mask),
    .gclk   (irq_mask_clock)
  );

  clock_gate u_gate_line_max (
    .clk    (clk),
    .enable (!rst_n || line_max_load),
    .gclk   (line_max_clock)
  );

  clock_gate u_gate_frame_count (
    .clk    (clk),
    .enable (!rst_n || frame_done),
    .gclk   (frame_count_clock)
  );

  clock_gate u_gate_blob_count (
    .clk    (clk),
    .enable (!rst_n || blob_done),
    .gclk   (blob_count_clock)
  );

  clock_gate u_gate_rd_data (
    .clk    (clk),
    .enable (!rst_n || rd_pulse),
    .gclk   (rd_data_clock)
  );

  always_ff @(posedge thresh_clock or negedge rst_n) begin
    if (!rst_n)
      thresh <= THRESH_RESET;
    else
      thresh <= wr_data_hold[9:0];
  end

  // STATUS: a new event wins over a clear in the same cycle
  assign status_set   = {ev_bist_failed, ev_bist_done, ev_bist_refused, ev_dsc_stall,
                         ev_label_ovf, ev_row_ovf, ev_pix_ovf};
  assign status_clear = write_status ? wr_data_hold[6:0] : 7'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      status <= '0;
    else
      status <= (status & ~status_clear) | status_set;
  end

  // IRQ_MASK
  always_ff @(posedge irq_mask_clock or negedge rst_n) begin
    if (!rst_n)
      irq_mask <= '0;
    else
      irq_mask <= wr_data_hold & IRQ_MASK_BITS;
  end

  // LINE_CYCLES: a write wins over a line end in the same cycle
  always_ff @(posedge line_max_clock or negedge rst_n) begin
    if (!rst_n)
      line_max <= '0;
    else if (write_line_cycles)
      line_max <= '0;
    else
      line_max <= line_cycles;
  end

  // FRAME_COUNT and BLOB_COUNT
  always_ff @(posedge frame_count_clock or negedge rst_n) begin
    if (!rst_n)
      frame_count <= '0;
    else
      frame_count <= frame_count + 16'd1;
  end

  always_ff @(posedge blob_count_clock or negedge rst_n) begin
    if (!rst_n)
      blob_count <= '0;
    else
      blob_count <= blob_count + 16'd1;
  end

  // ==========================================================================
  // Read data and interrupt
  // ==========================================================================

  assign ctrl_read   = {8'd0, bist_sel, bist_inject, 1'b0, ctrl_pix_rst, ctrl_core_rst};
  assign status_read = {6'd0, bist_busy, frame_busy, 1'b0, status};

  always_comb begin
    case (rd_addr_hold)
      ADDR_ID:          read_value = ID_VALUE;
      ADDR_CTRL:        read_value = ctrl_read;
      ADDR_THRESH:      read_value = {6'd0, thresh};
      ADDR_STATUS:      read_value = status_read;
      ADDR_IRQ_MASK:    read_value = irq_mask;
      ADDR_LINE_CYCLES: read_value = line_max;
      ADDR_FRAME_COUNT: read_value = frame_count;
      ADDR_BLOB_COUNT:  read_value = blob_count;
      ADDR_BIST_FAIL:   read_value = 16'(bist_fail_flags);
      ADDR_EXT_DIRS:    read_value = 16'(EXT_DIRS);
      default:          read_value = 16'd0;
    endcase
  end

  // The held read data is stable before the acknowledge toggles
  always_ff @(posedge rd_data_clock or negedge rst_n) begin
    if (!rst_n)
      rd_data_q <= '0;
    else
      rd_data_q <= read_value;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      rd_ack <= 1'b0;
    else if (rd_pulse)
      rd_ack <= ~rd_ack;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      irq <= 1'b0;
    else
      irq <= |(status_read & irq_mask);
  end

endmodule
