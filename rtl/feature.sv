// ============================================================================
// feature.sv
// Feature unit: central moments, Hu invariants, orientation, box
// ============================================================================

module feature #(
  parameter int EXT_DIRS = 8
) (
  input  logic         clk,
  input  logic         rst_n,

  // Close queue
  input  logic         cq_valid,
  output logic         cq_ready,
  input  logic [8:0]   cq_label,
  input  logic [9:0]   cq_row,
  input  logic [7:0]   cq_frame,
  input  logic         cq_last,

  // Record read
  output logic         cls_valid,
  input  logic         cls_ready,
  output logic [8:0]   cls_label,
  input  logic         rec_valid,
  input  logic [3:0]   rec_beat,
  input  logic [63:0]  rec_data,

  // Descriptor
  output logic         desc_valid,
  input  logic         desc_ready,
  output logic [511:0] desc_data,
  output logic         blob_done
);

  import bfe_pkg::*;

  localparam int NUM_STRIPS = num_strips(EXT_DIRS);
  localparam int HALF_DIRS  = EXT_DIRS / 2;

  // --------------------------------------------------------------------------
  // Close queue
  // --------------------------------------------------------------------------

  logic        queue_full;
  logic        queue_empty;
  logic        queue_pop;
  logic [27:0] queue_head;
  logic [8:0]  head_label;
  logic [9:0]  head_row;
  logic [7:0]  head_frame;
  logic        head_last;

  feature_queue #(
    .WIDTH (28)
  ) u_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (cq_valid),
    .push_data ({cq_last, cq_frame, cq_row, cq_label}),
    .full      (queue_full),
    .pop       (queue_pop),
    .empty     (queue_empty),
    .head      (queue_head)
  );

  assign cq_ready = ~queue_full;
  assign {head_last, head_frame, head_row, head_label} = queue_head;
  assign cls_label = head_label;

  // --------------------------------------------------------------------------
  // Sequencer
  // --------------------------------------------------------------------------

  logic       loading;
  logic       program_start;
  logic       cordic_done;
  logic [1:0] int_kind;
  logic [2:0] int_a_select;
  logic [5:0] int_b_select;
  logic       int_b_negate;
  logic [2:0] int_coef;
  logic [2:0] int_write_select;
  logic [1:0] int_write_column;
  logic [1:0] fp_kind;
  logic [3:0] fp_read_a;
  logic [3:0] fp_read_b;
  logic [3:0] fp_read_c;
  logic       fp_neg_product;
  logic       fp_neg_addend;
  logic [3:0] fp_dest;
  logic [1:0] fp_capture;

  feature_seq #(
    .NUM_STRIPS (NUM_STRIPS)
  ) u_seq (
    .clk              (clk),
    .rst_n            (rst_n),
    .queue_empty      (queue_empty),
    .queue_pop        (queue_pop),
    .cls_valid        (cls_valid),
    .cls_ready        (cls_ready),
    .rec_valid        (rec_valid),
    .rec_beat         (rec_beat),
    .loading          (loading),
    .program_start    (program_start),
    .cordic_done      (cordic_done),
    .int_kind         (int_kind),
    .int_a_select     (int_a_select),
    .int_b_select     (int_b_select),
    .int_b_negate     (int_b_negate),
    .int_coef         (int_coef),
    .int_write_select (int_write_select),
    .int_write_column (int_write_column),
    .fp_kind          (fp_kind),
    .fp_read_a        (fp_read_a),
    .fp_read_b        (fp_read_b),
    .fp_read_c        (fp_read_c),
    .fp_neg_product   (fp_neg_product),
    .fp_neg_addend    (fp_neg_addend),
    .fp_dest          (fp_dest),
    .fp_capture       (fp_capture),
    .desc_valid       (desc_valid),
    .desc_ready       (desc_ready),
    .blob_done        (blob_done)
  );

  // --------------------------------------------------------------------------
  // Record
  // --------------------------------------------------------------------------

  logic [64*NUM_STRIPS-1:0] words;

  feature_record #(
    .EXT_DIRS (EXT_DIRS)
  ) u_record (
    .clk   (clk),
    .load  (loading && rec_valid),
    .beat  (rec_beat),
    .data  (rec_data),
    .words (words)
  );

  logic [20:0] m00;
  logic [29:0] m10;
  logic [29:0] m01;
  logic [39:0] m20;
  logic [38:0] m11;
  logic [38:0] m02;
  logic [49:0] m30;
  logic [48:0] m21;
  logic [48:0] m12;
  logic [48:0] m03;

  assign m00 = words[0   +: 21];
  assign m10 = words[64  +: 30];
  assign m01 = words[128 +: 30];
  assign m20 = words[192 +: 40];
  assign m11 = words[256 +: 39];
  assign m02 = words[320 +: 39];
  assign m30 = words[384 +: 50];
  assign m21 = words[448 +: 49];
  assign m12 = words[512 +: 49];
  assign m03 = words[576 +: 49];

  logic [11:0] extent [2*EXT_DIRS];

  for (genvar e = 0; e < 2 * EXT_DIRS; e++) begin : g_extent
    assign extent[e] = words[64 * ext_strip(e) + ext_bit(e) +: 12];
  end

  // --------------------------------------------------------------------------
  // Datapath
  // --------------------------------------------------------------------------

  logic [29:0]        mul_a;
  logic signed [24:0] mul_b;
  logic signed [54:0] product;
  logic [75:0]        conv_sum;
  logic               conv_sticky;
  logic signed [11:0] conv_exp;
  logic [63:0]        staging_low;

  feature_imac u_imac (
    .clk          (clk),
    .rst_n        (rst_n),
    .m00          (m00),
    .m10          (m10),
    .m01          (m01),
    .m20          (m20),
    .m11          (m11),
    .m02          (m02),
    .m30          (m30),
    .m21          (m21),
    .m12          (m12),
    .m03          (m03),
    .kind         (int_kind),
    .a_select     (int_a_select),
    .b_select     (int_b_select),
    .b_negate     (int_b_negate),
    .coef         (int_coef),
    .write_select (int_write_select),
    .write_column (int_write_column),
    .mul_a        (mul_a),
    .mul_b        (mul_b),
    .product      (product),
    .conv_sum     (conv_sum),
    .conv_sticky  (conv_sticky),
    .conv_exp     (conv_exp),
    .staging_low  (staging_low)
  );

  logic [47:0] recip_quotient;
  logic        recip_sticky;
  logic        recip_done;

  feature_recip u_recip (
    .clk      (clk),
    .rst_n    (rst_n),
    .start    (program_start),
    .divisor  (m00),
    .quotient (recip_quotient),
    .sticky   (recip_sticky),
    .done     (recip_done)
  );

  logic [31:0]        operand_a;
  logic [31:0]        operand_b;
  logic [31:0]        operand_c;
  logic [1:0]         bitlen_capture;
  logic signed [11:0] bitlen;
  logic               bitlen_zero;
  logic               result_valid;
  logic [3:0]         result_dest;
  logic [31:0]        result;

  feature_fma u_fma (
    .clk            (clk),
    .rst_n          (rst_n),
    .kind           (fp_kind),
    .op_a           (operand_a),
    .op_b           (operand_b),
    .op_c           (operand_c),
    .neg_product    (fp_neg_product),
    .neg_addend     (fp_neg_addend),
    .dest           (fp_dest),
    .capture        (fp_capture),
    .int_valid      (int_kind != 2'd0),
    .int_a          (mul_a),
    .int_b          (mul_b),
    .product        (product),
    .conv_sum       (conv_sum),
    .conv_sticky    (conv_sticky),
    .conv_exp       (conv_exp),
    .recip_quotient (recip_quotient),
    .recip_sticky   (recip_sticky),
    .bitlen_capture (bitlen_capture),
    .bitlen         (bitlen),
    .bitlen_zero    (bitlen_zero),
    .result_valid   (result_valid),
    .result_dest    (result_dest),
    .result         (result)
  );

  logic [7*32-1:0] hu;

  feature_fprf u_fprf (
    .clk          (clk),
    .write_enable (result_valid),
    .write_index  (result_dest),
    .write_data   (result),
    .read_a       (fp_read_a),
    .read_b       (fp_read_b),
    .read_c       (fp_read_c),
    .data_a       (operand_a),
    .data_b       (operand_b),
    .data_c       (operand_c),
    .hu           (hu)
  );

  logic [15:0] theta;
  logic [3:0]  box_dir;

  feature_cordic #(
    .EXT_DIRS (EXT_DIRS)
  ) u_cordic (
    .clk         (clk),
    .rst_n       (rst_n),
    .clear       (program_start),
    .capture     (bitlen_capture),
    .bitlen      (bitlen),
    .bitlen_zero (bitlen_zero),
    .staging_low (staging_low),
    .theta       (theta),
    .box_dir     (box_dir),
    .done        (cordic_done)
  );

  // The divider always finishes long before its result is injected
  assert property (@(posedge clk) (fp_kind == 2'd3) |-> recip_done)
    else $error("feature: reciprocal read before the divider finished");

  // --------------------------------------------------------------------------
  // Descriptor
  // --------------------------------------------------------------------------

  logic [3:0]  perp_dir;
  logic [11:0] box_a_min;
  logic [11:0] box_a_max;
  logic [11:0] box_b_min;
  logic [11:0] box_b_max;

  assign perp_dir = (box_dir >= 4'(HALF_DIRS)) ? box_dir - 4'(HALF_DIRS) : box_dir + 4'(HALF_DIRS);

  always_comb begin
    box_a_min = extent[0];
    box_a_max = extent[1];
    box_b_min = extent[2 * HALF_DIRS];
    box_b_max = extent[2 * HALF_DIRS + 1];
    for (int k = 1; k < EXT_DIRS; k++) begin
      if (box_dir == 4'(k)) begin
        box_a_min = extent[2 * k];
        box_a_max = extent[2 * k + 1];
      end
    end
    for (int k = 0; k < EXT_DIRS; k++) begin
      if (perp_dir == 4'(k) && k != HALF_DIRS) begin
        box_b_min = extent[2 * k];
        box_b_max = extent[2 * k + 1];
      end
    end
  end

  assign desc_data = {
    hu,
    4'd0, extent[2 * HALF_DIRS + 1],
    4'd0, extent[2 * HALF_DIRS],
    4'd0, extent[1],
    4'd0, extent[0],
    4'd0, box_b_max,
    4'd0, box_b_min,
    4'd0, box_a_max,
    4'd0, box_a_min,
    12'd0, box_dir,
    theta,
    2'd0, m01[29:16],
    m01[15:0],
    2'd0, m10[29:16],
    m10[15:0],
    11'd0, m00[20:16],
    m00[15:0],
    6'd0, head_row,
    4'hB, head_last, 3'd0, head_frame
  };

endmodule
