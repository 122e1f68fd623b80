// ============================================================================
// pix_if.sv
// Pixel input registers, threshold compare and word packing
// ============================================================================

module pix_if (
  input  logic        clk_pix,
  input  logic        rst_n,

  // Sensor
  input  logic [9:0]  pix_data,
  input  logic        pix_lval,
  input  logic        pix_fval,
  input  logic [9:0]  threshold,

  // FIFO write side
  output logic        fifo_wr_en,
  output logic [23:0] fifo_wr_data,
  input  logic        fifo_full,

  output logic        frame_start,
  output logic        ovf_toggle
);

  localparam int LINE_PIXELS = 1280;
  localparam int FRAME_LINES = 1024;

  // ==========================================================================
  // Input registers
  // ==========================================================================

  logic [9:0] data_in_q;
  logic       lval_in_q;
  logic       fval_in_q;
  logic [9:0] data_q;
  logic       lval_q;
  logic       fval_q;
  logic       armed;

  // fval resets high so that a frame already running at reset release is
  // never taken as a frame start
  always_ff @(posedge clk_pix or negedge rst_n) begin
    if (!rst_n) begin
      data_in_q <= '0;
      lval_in_q <= 1'b0;
      fval_in_q <= 1'b1;
      data_q    <= '0;
      lval_q    <= 1'b0;
      fval_q    <= 1'b1;
    end else begin
      data_in_q <= pix_data;
      lval_in_q <= pix_lval;
      fval_in_q <= pix_fval;
      data_q    <= data_in_q;
      lval_q    <= lval_in_q;
      fval_q    <= fval_in_q;
    end
  end

  // Wait for fval low, then high
  always_ff @(posedge clk_pix or negedge rst_n) begin
    if (!rst_n)
      armed <= 1'b0;
    else if (!fval_in_q)
      armed <= 1'b1;
  end

  // The new threshold is loaded at the end of this cycle, in time for the
  // compare of the frame's first pixel one stage later
  assign frame_start = armed & fval_in_q & ~fval_q;

  // ==========================================================================
  // Frame and line state
  // ==========================================================================

  logic        frame_active;
  logic        line_open;
  logic [10:0] x;
  logic [10:0] row;
  logic        pix_valid;
  logic        accept;
  logic        foreground;
  logic        frame_end;
  logic        line_end;

  assign foreground = (data_q >= threshold);
  assign pix_valid  = lval_q & fval_q & frame_active;
  assign accept     = pix_valid & (x < 11'(LINE_PIXELS)) & (row < 11'(FRAME_LINES));
  assign frame_end  = frame_active & ~fval_q;
  assign line_end   = line_open & ~pix_valid;

  always_ff @(posedge clk_pix or negedge rst_n) begin
    if (!rst_n) begin
      frame_active <= 1'b0;
      line_open    <= 1'b0;
    end else if (frame_start) begin
      frame_active <= 1'b1;
      line_open    <= 1'b0;
    end else begin
      if (frame_end)
        frame_active <= 1'b0;

      if (pix_valid)
        line_open <= 1'b1;
      else if (line_end)
        line_open <= 1'b0;
    end
  end

  // Column and line counters, both saturating
  logic x_load;
  logic row_load;
  logic x_clock;
  logic row_clock;

  assign x_load   = frame_start || (pix_valid && x != 11'(LINE_PIXELS)) || (!pix_valid && line_end);
  assign row_load = frame_start || (!pix_valid && line_end && row != 11'(FRAME_LINES));

  // The gates also open during reset, so that a reset that is already low
  // at start-up is taken at a clock edge
  clock_gate u_gate_x (
    .clk    (clk_pix),
    .enable (!rst_n || x_load),
    .gclk   (x_clock)
  );

  clock_gate u_gate_row (
    .clk    (clk_pix),
    .enable (!rst_n || row_load),
    .gclk   (row_clock)
  );

  always_ff @(posedge x_clock or negedge rst_n) begin
    if (!rst_n)
      x <= '0;
    else if (frame_start || !pix_valid)
      x <= '0;
    else
      x <= x + 11'd1;
  end

  always_ff @(posedge row_clock or negedge rst_n) begin
    if (!rst_n)
      row <= '0;
    else if (frame_start)
      row <= '0;
    else
      row <= row + 11'd1;
  end

  // ==========================================================================
  // Packing
  // ==========================================================================

  logic [3:0]  count;
  logic [15:0] pack;
  logic [15:0] pack_next;
  logic        hold_valid;
  logic [15:0] hold_word;

  // A full word waits in the hold register until the next pixel or the
  // line end tells whether it carries eol
  assign pack_next = (count == 4'd0) ? 16'(foreground) : (pack | (16'(foreground) << count));

  logic pack_load;
  logic pack_clock;
  logic hold_clock;

  assign pack_load = accept && !(frame_start || line_end);

  always_ff @(posedge clk_pix or negedge rst_n) begin
    if (!rst_n) begin
      count      <= '0;
      hold_valid <= 1'b0;
    end else if (frame_start || line_end) begin
      count      <= '0;
      hold_valid <= 1'b0;
    end else if (accept) begin
      if (count == 4'd15) begin
        hold_valid <= 1'b1;
        count      <= '0;
      end else begin
        hold_valid <= 1'b0;
        count      <= count + 4'd1;
      end
    end
  end

  clock_gate u_gate_pack (
    .clk    (clk_pix),
    .enable (!rst_n || pack_load),
    .gclk   (pack_clock)
  );

  clock_gate u_gate_hold (
    .clk    (clk_pix),
    .enable (!rst_n || (pack_load && count == 4'd15)),
    .gclk   (hold_clock)
  );

  always_ff @(posedge pack_clock or negedge rst_n) begin
    if (!rst_n)
      pack <= '0;
    else
      pack <= pack_next;
  end

  always_ff @(posedge hold_clock or negedge rst_n) begin
    if (!rst_n)
      hold_word <= '0;
    else
      hold_word <= pack_next;
  end

  // ==========================================================================
  // FIFO words
  // ==========================================================================

  logic        write_mid;
  logic        write_line;
  logic        write_eof;
  logic        word_request;
  logic        first_word;
  logic        dropping;
  logic        overflow;
  logic        line_word;
  logic [4:0]  line_count;
  logic [15:0] line_pixels;

  assign write_mid    = accept & hold_valid;
  assign write_line   = line_end & (hold_valid | (count != 4'd0));
  assign word_request = write_mid | write_line | write_eof;
  assign overflow     = word_request & ~dropping & fifo_full;
  assign fifo_wr_en   = word_request & ~dropping & ~fifo_full;
  assign line_word    = write_mid | write_line;

  assign line_count  = hold_valid ? 5'd15 : {1'b0, count - 4'd1};
  assign line_pixels = hold_valid ? hold_word : pack;

  always_comb begin
    if (line_word)
      fifo_wr_data = {first_word, write_line, 1'b0, line_count, line_pixels};
    else
      fifo_wr_data = {2'b00, write_eof, 21'd0};
  end

  // An eof word follows only a frame that wrote at least one word and lost
  // none of them
  always_ff @(posedge clk_pix or negedge rst_n) begin
    if (!rst_n) begin
      write_eof  <= 1'b0;
      first_word <= 1'b0;
      dropping   <= 1'b0;
      ovf_toggle <= 1'b0;
    end else begin
      write_eof <= frame_end & ~dropping & ~overflow & (~first_word | write_line);

      if (frame_start)
        first_word <= 1'b1;
      else if (line_word & fifo_wr_en)
        first_word <= 1'b0;

      // A lost eof ends its frame anyway, and may already overlap the next
      // frame's start, so it does not set the drop state
      if (frame_start)
        dropping <= 1'b0;
      else if (overflow && !write_eof)
        dropping <= 1'b1;

      if (overflow)
        ovf_toggle <= ~ovf_toggle;
    end
  end

endmodule
