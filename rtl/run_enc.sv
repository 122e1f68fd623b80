// ============================================================================
// run_enc.sv
// Run-length encoder for thresholded pixel words
// ============================================================================

module run_enc
  import bfe_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // Pixel FIFO, first word fall-through
  output logic        fifo_rd_en,
  input  logic [23:0] fifo_rd_data,
  input  logic        fifo_empty,
  input  logic        fifo_resync,

  // Tokens to the labeler
  output logic        tok_valid,
  input  logic        tok_ready,
  output logic [1:0]  tok_kind,
  output logic [10:0] tok_start,
  output logic [10:0] tok_end,
  output logic [9:0]  tok_row,
  output logic [7:0]  tok_frame,

  // Frame from its sof word until its FRAME_END token is taken
  output logic        frame_held
);

  // ==========================================================================
  // Word register
  // ==========================================================================

  logic        synced;
  logic        word_valid;
  logic        word_sof;
  logic        word_eol;
  logic        word_eof;
  logic [3:0]  word_count;
  logic [15:0] word_bits;
  logic [3:0]  word_pos;

  logic        head_sof;
  logic        unused_count_msb;
  logic        word_live;
  logic        consume;
  logic        word_free;
  logic        load;

  assign head_sof  = fifo_rd_data[23];

  // A word holds at most 16 pixels, so the count's top bit is always 0
  assign unused_count_msb = fifo_rd_data[20];
  assign word_live = word_valid & ~fifo_resync;
  assign word_free = ~word_valid | consume;

  // Out of sync every head word is popped, and only a sof word is kept
  always_comb begin
    fifo_rd_en = 1'b0;
    load       = 1'b0;
    if (!fifo_empty && !fifo_resync) begin
      if (!synced) begin
        fifo_rd_en = ~word_valid;
        load       = ~word_valid & head_sof;
      end else if (word_free && !(consume && word_eof)) begin
        fifo_rd_en = 1'b1;
        load       = 1'b1;
      end
    end
  end

  // ==========================================================================
  // Scan step
  // ==========================================================================

  logic        run_open;
  logic [10:0] run_start;
  logic [10:0] x;
  logic        line_open;
  logic [9:0]  row;
  logic [9:0]  last_row;
  logic        frame_open;
  logic [7:0]  frame_num;
  logic        line_close;
  logic        frame_close;

  logic        skid_valid;
  logic        can_emit;
  logic        emit;
  logic [1:0]  emit_kind;
  logic [10:0] emit_start;
  logic [10:0] emit_end;
  logic [9:0]  emit_row;

  logic        pixel;
  logic        step;
  logic        close_run;
  logic        end_line;
  logic        end_frame;
  logic        start_frame;
  logic        set_line_close;
  logic        set_frame_close;

  assign can_emit = ~skid_valid;
  assign pixel    = word_bits[word_pos];

  // Closing a line takes priority over a frame end, which takes priority
  // over the word, so tokens leave as RUN, ROW_END, FRAME_END
  always_comb begin
    emit            = 1'b0;
    emit_kind       = TOK_RUN;
    emit_start      = run_start;
    emit_end        = x - 11'd1;
    emit_row        = row;
    step            = 1'b0;
    consume         = 1'b0;
    close_run       = 1'b0;
    end_line        = 1'b0;
    end_frame       = 1'b0;
    start_frame     = 1'b0;
    set_line_close  = 1'b0;
    set_frame_close = 1'b0;

    if (line_close) begin
      if (can_emit) begin
        emit = 1'b1;
        if (run_open) begin
          close_run = 1'b1;
        end else begin
          emit_kind  = TOK_ROW_END;
          emit_start = '0;
          emit_end   = '0;
          end_line   = 1'b1;
        end
      end
    end else if (frame_close) begin
      if (can_emit) begin
        emit       = 1'b1;
        emit_kind  = TOK_FRAME_END;
        emit_start = '0;
        emit_end   = '0;
        emit_row   = last_row;
        end_frame  = 1'b1;
      end
    end else if (word_live) begin
      if (word_eof) begin
        consume         = 1'b1;
        set_line_close  = frame_open & line_open;
        set_frame_close = frame_open;
      end else if (word_sof) begin
        // A sof inside an open frame first ends that frame
        if (frame_open) begin
          set_line_close  = line_open;
          set_frame_close = 1'b1;
        end else begin
          start_frame = 1'b1;
        end
      end else if (run_open && !pixel) begin
        if (can_emit) begin
          emit = 1'b1;
          step = 1'b1;
        end
      end else begin
        step = 1'b1;
      end

      if (step) begin
        consume        = (word_pos == word_count);
        set_line_close = (word_pos == word_count) & word_eol;
      end
    end
  end

  // ==========================================================================
  // State
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      synced     <= 1'b0;
      word_valid <= 1'b0;
      word_sof   <= 1'b0;
      word_pos   <= '0;
    end else if (fifo_resync) begin
      synced     <= 1'b0;
      word_valid <= 1'b0;
    end else begin
      if (load) begin
        synced     <= 1'b1;
        word_valid <= 1'b1;
        word_sof   <= fifo_rd_data[23];
        word_pos   <= '0;
      end else if (consume) begin
        word_valid <= 1'b0;
      end else if (step) begin
        word_pos <= word_pos + 4'd1;
      end

      if (start_frame)
        word_sof <= 1'b0;

      // Words between an eof and the next sof are dropped
      if (consume && word_eof)
        synced <= 1'b0;
    end
  end

  // Word contents
  logic word_clock;

  // The gates also open during reset, so that a reset that is already low
  // at start-up is taken at a clock edge
  clock_gate u_gate_word (
    .clk    (clk),
    .enable (!rst_n || load),
    .gclk   (word_clock)
  );

  always_ff @(posedge word_clock or negedge rst_n) begin
    if (!rst_n) begin
      word_eol   <= 1'b0;
      word_eof   <= 1'b0;
      word_count <= '0;
      word_bits  <= '0;
    end else begin
      word_eol   <= fifo_rd_data[22];
      word_eof   <= fifo_rd_data[21];
      word_count <= fifo_rd_data[19:16];
      word_bits  <= fifo_rd_data[15:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_open    <= 1'b0;
      line_open   <= 1'b0;
      frame_open  <= 1'b0;
      line_close  <= 1'b0;
      frame_close <= 1'b0;
    end else begin
      if (start_frame) begin
        frame_open <= 1'b1;
        line_open  <= 1'b0;
        run_open   <= 1'b0;
      end

      if (step) begin
        run_open  <= pixel;
        line_open <= 1'b1;
      end

      if (close_run)
        run_open <= 1'b0;

      if (end_line) begin
        line_close <= 1'b0;
        line_open  <= 1'b0;
      end else if (set_line_close) begin
        line_close <= 1'b1;
      end

      if (end_frame) begin
        frame_close <= 1'b0;
        frame_open  <= 1'b0;
      end else if (set_frame_close) begin
        frame_close <= 1'b1;
      end
    end
  end

  // Position, row and frame counters. A frame start, a pixel step and a line
  // end never come in the same cycle.
  logic run_start_load;
  logic x_load;
  logic row_load;
  logic run_start_clock;
  logic x_clock;
  logic row_clock;
  logic last_row_clock;
  logic frame_clock;

  assign run_start_load = step & pixel & ~run_open;
  assign x_load         = start_frame | step | end_line;
  assign row_load       = start_frame | end_line;

  clock_gate u_gate_run_start (
    .clk    (clk),
    .enable (!rst_n || run_start_load),
    .gclk   (run_start_clock)
  );

  clock_gate u_gate_x (
    .clk    (clk),
    .enable (!rst_n || x_load),
    .gclk   (x_clock)
  );

  clock_gate u_gate_row (
    .clk    (clk),
    .enable (!rst_n || row_load),
    .gclk   (row_clock)
  );

  clock_gate u_gate_last_row (
    .clk    (clk),
    .enable (!rst_n || end_line),
    .gclk   (last_row_clock)
  );

  clock_gate u_gate_frame (
    .clk    (clk),
    .enable (!rst_n || start_frame),
    .gclk   (frame_clock)
  );

  always_ff @(posedge run_start_clock or negedge rst_n) begin
    if (!rst_n)
      run_start <= '0;
    else
      run_start <= x;
  end

  always_ff @(posedge x_clock or negedge rst_n) begin
    if (!rst_n)
      x <= '0;
    else if (step)
      x <= x + 11'd1;
    else
      x <= '0;
  end

  always_ff @(posedge row_clock or negedge rst_n) begin
    if (!rst_n)
      row <= '0;
    else if (end_line)
      row <= row + 10'd1;
    else
      row <= '0;
  end

  always_ff @(posedge last_row_clock or negedge rst_n) begin
    if (!rst_n)
      last_row <= '0;
    else
      last_row <= row;
  end

  always_ff @(posedge frame_clock or negedge rst_n) begin
    if (!rst_n)
      frame_num <= 8'hff;
    else
      frame_num <= frame_num + 8'd1;
  end

  // ==========================================================================
  // Token output with skid register
  // ==========================================================================

  logic [1:0]  skid_kind;
  logic [10:0] skid_start;
  logic [10:0] skid_end;
  logic [9:0]  skid_row;
  logic [7:0]  skid_frame;

  logic tok_load;
  logic skid_load;
  logic tok_clock;
  logic skid_clock;

  assign skid_load = tok_valid & ~tok_ready & emit;
  assign tok_load  = ~(tok_valid & ~tok_ready) & (skid_valid | emit);

  assign frame_held = frame_open | tok_valid | skid_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tok_valid  <= 1'b0;
      skid_valid <= 1'b0;
    end else if (tok_valid && !tok_ready) begin
      if (emit)
        skid_valid <= 1'b1;
    end else if (skid_valid) begin
      tok_valid  <= 1'b1;
      skid_valid <= 1'b0;
    end else begin
      tok_valid <= emit;
    end
  end

  clock_gate u_gate_tok (
    .clk    (clk),
    .enable (!rst_n || tok_load),
    .gclk   (tok_clock)
  );

  clock_gate u_gate_skid (
    .clk    (clk),
    .enable (!rst_n || skid_load),
    .gclk   (skid_clock)
  );

  always_ff @(posedge tok_clock or negedge rst_n) begin
    if (!rst_n) begin
      tok_kind  <= '0;
      tok_start <= '0;
      tok_end   <= '0;
      tok_row   <= '0;
      tok_frame <= '0;
    end else if (skid_valid) begin
      tok_kind  <= skid_kind;
      tok_start <= skid_start;
      tok_end   <= skid_end;
      tok_row   <= skid_row;
      tok_frame <= skid_frame;
    end else begin
      tok_kind  <= emit_kind;
      tok_start <= emit_start;
      tok_end   <= emit_end;
      tok_row   <= emit_row;
      tok_frame <= frame_num;
    end
  end

  always_ff @(posedge skid_clock or negedge rst_n) begin
    if (!rst_n) begin
      skid_kind  <= '0;
      skid_start <= '0;
      skid_end   <= '0;
      skid_row   <= '0;
      skid_frame <= '0;
    end else begin
      skid_kind  <= emit_kind;
      skid_start <= emit_start;
      skid_end   <= emit_end;
      skid_row   <= emit_row;
      skid_frame <= frame_num;
    end
  end

endmodule
