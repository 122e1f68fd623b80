// ============================================================================
// pix_fifo.sv
// Asynchronous pixel word FIFO with Gray-coded pointers
// ============================================================================

module pix_fifo (
  // Pixel side
  input  logic        wr_clk,
  input  logic        wr_rst_n,
  input  logic        wr_en,
  input  logic [23:0] wr_data,
  output logic        wr_full,

  // Core side, first word fall-through
  input  logic        rd_clk,
  input  logic        rd_rst_n,
  input  logic        rd_en,
  output logic [23:0] rd_data,
  output logic        rd_empty
);

  localparam int DEPTH  = 64;
  localparam int ADDR_W = 6;
  localparam int PTR_W  = ADDR_W + 1;

  logic [23:0] mem [DEPTH];

  logic             wr_push;
  logic [PTR_W-1:0] wr_bin;
  logic [PTR_W-1:0] wr_bin_next;
  logic [PTR_W-1:0] wr_gray;
  logic [PTR_W-1:0] wr_gray_next;
  logic [PTR_W-1:0] rd_gray_wr;

  logic             rd_pop;
  logic [PTR_W-1:0] rd_bin;
  logic [PTR_W-1:0] rd_bin_next;
  logic [PTR_W-1:0] rd_gray;
  logic [PTR_W-1:0] rd_gray_next;
  logic [PTR_W-1:0] wr_gray_rd;

  // ==========================================================================
  // Write side
  // ==========================================================================

  sync_2ff #(
    .WIDTH (PTR_W)
  ) u_sync_rd_ptr (
    .clk   (wr_clk),
    .rst_n (wr_rst_n),
    .d     (rd_gray),
    .q     (rd_gray_wr)
  );

  assign wr_push      = wr_en & ~wr_full;
  assign wr_bin_next  = wr_bin + PTR_W'(wr_push);
  assign wr_gray_next = wr_bin_next ^ (wr_bin_next >> 1);

  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      wr_bin  <= '0;
      wr_gray <= '0;
      wr_full <= 1'b0;
    end else begin
      wr_bin  <= wr_bin_next;
      wr_gray <= wr_gray_next;
      wr_full <= (wr_gray_next == {~rd_gray_wr[PTR_W-1:PTR_W-2], rd_gray_wr[PTR_W-3:0]});
    end
  end

  // Storage, one clock gate per word
  for (genvar r = 0; r < DEPTH; r++) begin : g_row
    logic        row_write;
    logic        row_clk;
    logic [23:0] word;

    assign row_write = wr_push & (wr_bin[ADDR_W-1:0] == ADDR_W'(r));

    clock_gate u_gate (
      .clk    (wr_clk),
      .enable (row_write),
      .gclk   (row_clk)
    );

    always_ff @(posedge row_clk) begin
      word <= wr_data;
    end

    assign mem[r] = word;
  end

  // ==========================================================================
  // Read side
  // ==========================================================================

  sync_2ff #(
    .WIDTH (PTR_W)
  ) u_sync_wr_ptr (
    .clk   (rd_clk),
    .rst_n (rd_rst_n),
    .d     (wr_gray),
    .q     (wr_gray_rd)
  );

  assign rd_pop       = rd_en & ~rd_empty;
  assign rd_bin_next  = rd_bin + PTR_W'(rd_pop);
  assign rd_gray_next = rd_bin_next ^ (rd_bin_next >> 1);

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      rd_bin   <= '0;
      rd_gray  <= '0;
      rd_empty <= 1'b1;
    end else begin
      rd_bin   <= rd_bin_next;
      rd_gray  <= rd_gray_next;
      rd_empty <= (rd_gray_next == wr_gray_rd);
    end
  end

  assign rd_data = mem[rd_bin[ADDR_W-1:0]];

endmodule
