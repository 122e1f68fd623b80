// ============================================================================
// feature_seq.sv
// Blob sequencer and step program of the feature unit
// ============================================================================

module feature_seq #(
  parameter int NUM_STRIPS = 10
) (
  input  logic       clk,
  input  logic       rst_n,

  // Queue head and record read
  input  logic       queue_empty,
  output logic       queue_pop,
  output logic       cls_valid,
  input  logic       cls_ready,
  input  logic       rec_valid,
  input  logic [3:0] rec_beat,
  output logic       loading,

  // Program
  output logic       program_start,
  input  logic       cordic_done,

  output logic [1:0] int_kind,
  output logic [2:0] int_a_select,
  output logic [5:0] int_b_select,
  output logic       int_b_negate,
  output logic [2:0] int_coef,
  output logic [2:0] int_write_select,
  output logic [1:0] int_write_column,

  output logic [1:0] fp_kind,
  output logic [3:0] fp_read_a,
  output logic [3:0] fp_read_b,
  output logic [3:0] fp_read_c,
  output logic       fp_neg_product,
  output logic       fp_neg_addend,
  output logic [3:0] fp_dest,
  output logic [1:0] fp_capture,

  // Descriptor hand-over
  output logic       desc_valid,
  input  logic       desc_ready,
  output logic       blob_done
);

  // --------------------------------------------------------------------------
  // Step fields
  // --------------------------------------------------------------------------

  localparam logic [1:0] IK_ACC    = 2'd1;
  localparam logic [1:0] IK_RETIRE = 2'd2;
  localparam logic [1:0] IK_START  = 2'd3;

  localparam logic [2:0] IA_N  = 3'd0;
  localparam logic [2:0] IA_X  = 3'd1;
  localparam logic [2:0] IA_Y  = 3'd2;
  localparam logic [2:0] IA_NL = 3'd3;
  localparam logic [2:0] IA_NH = 3'd4;

  localparam logic [5:0] IB_N      = 6'd0;
  localparam logic [5:0] IB_X0     = 6'd1;
  localparam logic [5:0] IB_X1     = 6'd2;
  localparam logic [5:0] IB_Y0     = 6'd3;
  localparam logic [5:0] IB_Y1     = 6'd4;
  localparam logic [5:0] IB_M20_0  = 6'd5;
  localparam logic [5:0] IB_M20_1  = 6'd6;
  localparam logic [5:0] IB_M11_0  = 6'd7;
  localparam logic [5:0] IB_M11_1  = 6'd8;
  localparam logic [5:0] IB_M02_0  = 6'd9;
  localparam logic [5:0] IB_M02_1  = 6'd10;
  localparam logic [5:0] IB_M30_0  = 6'd11;
  localparam logic [5:0] IB_M30_1  = 6'd12;
  localparam logic [5:0] IB_M30_2  = 6'd13;
  localparam logic [5:0] IB_M21_0  = 6'd14;
  localparam logic [5:0] IB_M21_1  = 6'd15;
  localparam logic [5:0] IB_M21_2  = 6'd16;
  localparam logic [5:0] IB_M12_0  = 6'd17;
  localparam logic [5:0] IB_M12_1  = 6'd18;
  localparam logic [5:0] IB_M12_2  = 6'd19;
  localparam logic [5:0] IB_M03_0  = 6'd20;
  localparam logic [5:0] IB_M03_1  = 6'd21;
  localparam logic [5:0] IB_M03_2  = 6'd22;
  localparam logic [5:0] IB_F20_0  = 6'd23;
  localparam logic [5:0] IB_F20_1  = 6'd24;
  localparam logic [5:0] IB_F20_2  = 6'd25;
  localparam logic [5:0] IB_E20_0  = 6'd26;
  localparam logic [5:0] IB_E20_1  = 6'd27;
  localparam logic [5:0] IB_E20_2  = 6'd28;
  localparam logic [5:0] IB_F02_0  = 6'd29;
  localparam logic [5:0] IB_F02_1  = 6'd30;
  localparam logic [5:0] IB_F02_2  = 6'd31;
  localparam logic [5:0] IB_E02_0  = 6'd32;
  localparam logic [5:0] IB_E02_1  = 6'd33;
  localparam logic [5:0] IB_E02_2  = 6'd34;
  localparam logic [5:0] IB_CM11_0 = 6'd35;
  localparam logic [5:0] IB_CM11_1 = 6'd36;
  localparam logic [5:0] IB_CM11_2 = 6'd37;

  localparam logic [2:0] IC_0 = 3'd0;
  localparam logic [2:0] IC_1 = 3'd1;
  localparam logic [2:0] IC_2 = 3'd2;
  localparam logic [2:0] IC_3 = 3'd3;
  localparam logic [2:0] IC_6 = 3'd6;

  localparam logic [2:0] IW_NONE  = 3'd0;
  localparam logic [2:0] IW_N2    = 3'd1;
  localparam logic [2:0] IW_F20   = 3'd2;
  localparam logic [2:0] IW_E20   = 3'd3;
  localparam logic [2:0] IW_F02   = 3'd4;
  localparam logic [2:0] IW_E02   = 3'd5;
  localparam logic [2:0] IW_CM11  = 3'd6;
  localparam logic [2:0] IW_STAGE = 3'd7;

  localparam logic [1:0] FK_FMA   = 2'd1;
  localparam logic [1:0] FK_CONV  = 2'd2;
  localparam logic [1:0] FK_RECIP = 2'd3;

  localparam logic [3:0] FB_ONE   = 4'd12;
  localparam logic [3:0] FB_TWO   = 4'd13;
  localparam logic [3:0] FB_THREE = 4'd14;
  localparam logic [3:0] FC_ZERO  = 4'd15;

  localparam logic [1:0] CAP_NONE = 2'd0;
  localparam logic [1:0] CAP_X    = 2'd1;
  localparam logic [1:0] CAP_Y    = 2'd2;

  // Results of the last step are in the registers from this program cycle on
  localparam logic [7:0] PROGRAM_END = 8'd168;

  // --------------------------------------------------------------------------
  // Blob states
  // --------------------------------------------------------------------------

  typedef enum logic [2:0] {
    S_IDLE,
    S_ASK,
    S_LOAD,
    S_RUN,
    S_OFFER
  } state_t;

  state_t     state;
  logic [7:0] pc;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= S_IDLE;
      pc    <= 8'd0;
    end else begin
      case (state)
        S_IDLE:  if (!queue_empty) state <= S_ASK;
        S_ASK:   if (cls_ready) state <= S_LOAD;
        S_LOAD:  if (rec_valid && rec_beat == 4'(NUM_STRIPS - 1)) state <= S_RUN;
        S_RUN:   if (pc == PROGRAM_END && cordic_done) state <= S_OFFER;
        S_OFFER: if (desc_ready) state <= S_IDLE;
        default: state <= S_IDLE;
      endcase
      if (state == S_RUN && pc != PROGRAM_END)
        pc <= pc + 8'd1;
      else if (state != S_RUN)
        pc <= 8'd0;
    end
  end

  assign cls_valid     = (state == S_ASK);
  assign loading       = (state == S_LOAD);
  assign program_start = (state == S_RUN) && (pc == 8'd0);
  assign desc_valid    = (state == S_OFFER);
  assign blob_done     = (state == S_OFFER) && desc_ready;
  assign queue_pop     = blob_done;

  // --------------------------------------------------------------------------
  // Step program
  // --------------------------------------------------------------------------

  // Each program cycle fetches one integer step and one FP32 step; they issue
  // a cycle later. The schedule keeps every step clear of the results it
  // reads: an integer value is readable four cycles after the step that
  // closes it, an FP32 result seven cycles after issue.
  logic [19:0] int_word;
  logic [21:0] fp_word;

  always_comb begin
    int_word = 20'd0;
    if (state == S_RUN) begin
      case (pc)
      8'd0  : int_word = {IK_START , IA_N , IB_N    , 1'b0, IC_1, IW_NONE , 2'd0};
      8'd1  : int_word = {IK_START , IA_N , IB_M20_0, 1'b0, IC_3, IW_N2   , 2'd0};
      8'd2  : int_word = {IK_ACC   , IA_X , IB_X0   , 1'b1, IC_2, IW_NONE , 2'd0};
      8'd3  : int_word = {IK_RETIRE, IA_N , IB_M20_1, 1'b0, IC_3, IW_E20  , 2'd0};
      8'd4  : int_word = {IK_ACC   , IA_X , IB_X1   , 1'b1, IC_2, IW_NONE , 2'd0};
      8'd5  : int_word = {IK_START , IA_N , IB_M02_0, 1'b0, IC_1, IW_E20  , 2'd1};
      8'd6  : int_word = {IK_RETIRE, IA_N , IB_M02_1, 1'b0, IC_1, IW_F02  , 2'd0};
      8'd7  : int_word = {IK_START , IA_N , IB_M11_0, 1'b0, IC_1, IW_F02  , 2'd1};
      8'd8  : int_word = {IK_ACC   , IA_X , IB_Y0   , 1'b1, IC_1, IW_NONE , 2'd0};
      8'd9  : int_word = {IK_RETIRE, IA_N , IB_M11_1, 1'b0, IC_1, IW_CM11 , 2'd0};
      8'd10 : int_word = {IK_ACC   , IA_X , IB_Y1   , 1'b1, IC_1, IW_NONE , 2'd0};
      8'd11 : int_word = {IK_START , IA_N , IB_M20_0, 1'b0, IC_1, IW_CM11 , 2'd1};
      8'd12 : int_word = {IK_RETIRE, IA_N , IB_M20_1, 1'b0, IC_1, IW_F20  , 2'd0};
      8'd13 : int_word = {IK_START , IA_N , IB_M02_0, 1'b0, IC_3, IW_F20  , 2'd1};
      8'd14 : int_word = {IK_ACC   , IA_Y , IB_Y0   , 1'b1, IC_2, IW_NONE , 2'd0};
      8'd15 : int_word = {IK_RETIRE, IA_N , IB_M02_1, 1'b0, IC_3, IW_E02  , 2'd0};
      8'd16 : int_word = {IK_ACC   , IA_Y , IB_Y1   , 1'b1, IC_2, IW_NONE , 2'd0};
      8'd17 : int_word = {IK_START , IA_NL, IB_M30_0, 1'b0, IC_1, IW_E02  , 2'd1};
      8'd18 : int_word = {IK_ACC   , IA_NL, IB_M12_0, 1'b0, IC_1, IW_NONE , 2'd0};
      8'd19 : int_word = {IK_ACC   , IA_X , IB_E20_0, 1'b1, IC_1, IW_NONE , 2'd0};
      8'd20 : int_word = {IK_ACC   , IA_X , IB_F02_0, 1'b1, IC_1, IW_NONE , 2'd0};
      8'd21 : int_word = {IK_ACC   , IA_Y , IB_CM11_0, 1'b1, IC_2, IW_NONE , 2'd0};
      8'd22 : int_word = {IK_RETIRE, IA_NH, IB_M30_0, 1'b0, IC_1, IW_STAGE, 2'd0};
      8'd23 : int_word = {IK_ACC   , IA_NL, IB_M30_1, 1'b0, IC_1, IW_NONE , 2'd0};
      8'd24 : int_word = {IK_ACC   , IA_NH, IB_M12_0, 1'b0, IC_1, IW_NONE , 2'd0};
      8'd25 : int_word = {IK_ACC   , IA_NL, IB_M12_1, 1'b0, IC_1, IW_NONE , 2'd0};
      8'd26 : int_word = {IK_ACC   , IA_X , IB_E20_1, 1'b1, IC_1, IW_NONE , 2'd0};
      8'd27 : int_word = {IK_ACC   , IA_X , IB_F02_1, 1'b1, IC_1, IW_NONE , 2'd0};
      8'd28 : int_word = {IK_ACC   , IA_Y , IB_CM11_1, 1'b1, IC_2, IW_NONE , 2'd0};
      8'd29 : int_word = {IK_RETIRE, IA_NH, IB_M30_1, 1'b0, IC_1, IW_STAGE, 2'd1};
      8'd30 : int_word = {IK_ACC   , IA_NL, IB_M30_2, 1'b0, IC_1, IW_NONE , 2'd0};
      8'd31 : int_word = {IK_ACC   , IA_NH, IB_M12_1, 1'b0, IC_1, IW_NONE , 2'd0};
      8'd32 : int_word = {IK_ACC   , IA_NL, IB_M12_2, 1'b0, IC_1, IW_NONE , 2'd0};
      8'd33 : int_word = {IK_ACC   , IA_X , IB_E20_2, 1'b1, IC_1, IW_NONE , 2'd0};
      8'd34 : int_word = {IK_ACC   , IA_X , IB_F02_2, 1'b1, IC_1, IW_NONE , 2'd0};
      8'd35 : int_word = {IK_ACC   , IA_Y , IB_CM11_2, 1'b1, IC_2, IW_NONE , 2'd0};
      8'd36 : int_word = {IK_RETIRE, IA_NH, IB_M30_2, 1'b0, IC_1, IW_STAGE, 2'd2};
      8'd37 : int_word = {IK_ACC   , IA_NH, IB_M12_2, 1'b0, IC_1, IW_NONE , 2'd0};
      8'd38 : int_word = {IK_START , IA_NL, IB_M21_0, 1'b0, IC_1, IW_STAGE, 2'd3};
      8'd39 : int_word = {IK_ACC   , IA_NL, IB_M03_0, 1'b0, IC_1, IW_NONE , 2'd0};
      8'd40 : int_word = {IK_ACC   , IA_X , IB_CM11_0, 1'b1, IC_2, IW_NONE , 2'd0};
      8'd41 : int_word = {IK_ACC   , IA_Y , IB_F20_0, 1'b1, IC_1, IW_NONE , 2'd0};
      8'd42 : int_word = {IK_ACC   , IA_Y , IB_E02_0, 1'b1, IC_1, IW_NONE , 2'd0};
      8'd43 : int_word = {IK_RETIRE, IA_NH, IB_M21_0, 1'b0, IC_1, IW_STAGE, 2'd0};
      8'd44 : int_word = {IK_ACC   , IA_NL, IB_M21_1, 1'b0, IC_1, IW_NONE , 2'd0};
      8'd45 : int_word = {IK_ACC   , IA_NH, IB_M03_0, 1'b0, IC_1, IW_NONE , 2'd0};
      8'd46 : int_word = {IK_ACC   , IA_NL, IB_M03_1, 1'b0, IC_1, IW_NONE , 2'd0};
      8'd47 : int_word = {IK_ACC   , IA_X , IB_CM11_1, 1'b1, IC_2, IW_NONE , 2'd0};
      8'd48 : int_word = {IK_ACC   , IA_Y , IB_F20_1, 1'b1, IC_1, IW_NONE , 2'd0};
      8'd49 : int_word = {IK_ACC   , IA_Y , IB_E02_1, 1'b1, IC_1, IW_NONE , 2'd0};
      8'd50 : int_word = {IK_RETIRE, IA_NH, IB_M21_1, 1'b0, IC_1, IW_STAGE, 2'd1};
      8'd51 : int_word = {IK_ACC   , IA_NL, IB_M21_2, 1'b0, IC_1, IW_NONE , 2'd0};
      8'd52 : int_word = {IK_ACC   , IA_NH, IB_M03_1, 1'b0, IC_1, IW_NONE , 2'd0};
      8'd53 : int_word = {IK_ACC   , IA_NL, IB_M03_2, 1'b0, IC_1, IW_NONE , 2'd0};
      8'd54 : int_word = {IK_ACC   , IA_X , IB_CM11_2, 1'b1, IC_2, IW_NONE , 2'd0};
      8'd55 : int_word = {IK_ACC   , IA_Y , IB_F20_2, 1'b1, IC_1, IW_NONE , 2'd0};
      8'd57 : int_word = {IK_ACC   , IA_Y , IB_E02_2, 1'b1, IC_1, IW_NONE , 2'd0};
      8'd58 : int_word = {IK_RETIRE, IA_NH, IB_M21_2, 1'b0, IC_1, IW_STAGE, 2'd2};
      8'd59 : int_word = {IK_ACC   , IA_NH, IB_M03_2, 1'b0, IC_1, IW_NONE , 2'd0};
      8'd60 : int_word = {IK_START , IA_N , IB_M11_0, 1'b0, IC_2, IW_STAGE, 2'd3};
      8'd61 : int_word = {IK_ACC   , IA_X , IB_Y0   , 1'b1, IC_2, IW_NONE , 2'd0};
      8'd62 : int_word = {IK_RETIRE, IA_N , IB_M11_1, 1'b0, IC_2, IW_STAGE, 2'd0};
      8'd65 : int_word = {IK_ACC   , IA_X , IB_Y1   , 1'b1, IC_2, IW_NONE , 2'd0};
      8'd66 : int_word = {IK_START , IA_N , IB_M20_0, 1'b0, IC_1, IW_STAGE, 2'd1};
      8'd67 : int_word = {IK_ACC   , IA_N , IB_M02_0, 1'b1, IC_1, IW_NONE , 2'd0};
      8'd68 : int_word = {IK_ACC   , IA_X , IB_X0   , 1'b1, IC_1, IW_NONE , 2'd0};
      8'd69 : int_word = {IK_ACC   , IA_Y , IB_Y0   , 1'b0, IC_1, IW_NONE , 2'd0};
      8'd72 : int_word = {IK_RETIRE, IA_N , IB_M20_1, 1'b0, IC_1, IW_STAGE, 2'd0};
      8'd73 : int_word = {IK_ACC   , IA_N , IB_M02_1, 1'b1, IC_1, IW_NONE , 2'd0};
      8'd74 : int_word = {IK_ACC   , IA_X , IB_X1   , 1'b1, IC_1, IW_NONE , 2'd0};
      8'd75 : int_word = {IK_ACC   , IA_Y , IB_Y1   , 1'b0, IC_1, IW_NONE , 2'd0};
      8'd76 : int_word = {IK_START , IA_NL, IB_M30_0, 1'b0, IC_1, IW_STAGE, 2'd1};
      8'd77 : int_word = {IK_ACC   , IA_NL, IB_M12_0, 1'b1, IC_3, IW_NONE , 2'd0};
      8'd80 : int_word = {IK_ACC   , IA_X , IB_F02_0, 1'b0, IC_3, IW_NONE , 2'd0};
      8'd81 : int_word = {IK_ACC   , IA_X , IB_E20_0, 1'b1, IC_1, IW_NONE , 2'd0};
      8'd82 : int_word = {IK_ACC   , IA_Y , IB_CM11_0, 1'b0, IC_6, IW_NONE , 2'd0};
      8'd83 : int_word = {IK_RETIRE, IA_NH, IB_M30_0, 1'b0, IC_1, IW_STAGE, 2'd0};
      8'd84 : int_word = {IK_ACC   , IA_NL, IB_M30_1, 1'b0, IC_1, IW_NONE , 2'd0};
      8'd85 : int_word = {IK_ACC   , IA_NH, IB_M12_0, 1'b1, IC_3, IW_NONE , 2'd0};
      8'd86 : int_word = {IK_ACC   , IA_NL, IB_M12_1, 1'b1, IC_3, IW_NONE , 2'd0};
      8'd87 : int_word = {IK_ACC   , IA_X , IB_F02_1, 1'b0, IC_3, IW_NONE , 2'd0};
      8'd88 : int_word = {IK_ACC   , IA_X , IB_E20_1, 1'b1, IC_1, IW_NONE , 2'd0};
      8'd89 : int_word = {IK_ACC   , IA_Y , IB_CM11_1, 1'b0, IC_6, IW_NONE , 2'd0};
      8'd90 : int_word = {IK_RETIRE, IA_NH, IB_M30_1, 1'b0, IC_1, IW_STAGE, 2'd1};
      8'd91 : int_word = {IK_ACC   , IA_NL, IB_M30_2, 1'b0, IC_1, IW_NONE , 2'd0};
      8'd92 : int_word = {IK_ACC   , IA_NH, IB_M12_1, 1'b1, IC_3, IW_NONE , 2'd0};
      8'd93 : int_word = {IK_ACC   , IA_NL, IB_M12_2, 1'b1, IC_3, IW_NONE , 2'd0};
      8'd94 : int_word = {IK_ACC   , IA_X , IB_F02_2, 1'b0, IC_3, IW_NONE , 2'd0};
      8'd95 : int_word = {IK_ACC   , IA_X , IB_E20_2, 1'b1, IC_1, IW_NONE , 2'd0};
      8'd96 : int_word = {IK_ACC   , IA_Y , IB_CM11_2, 1'b0, IC_6, IW_NONE , 2'd0};
      8'd97 : int_word = {IK_RETIRE, IA_NH, IB_M30_2, 1'b0, IC_1, IW_STAGE, 2'd2};
      8'd98 : int_word = {IK_ACC   , IA_NH, IB_M12_2, 1'b1, IC_3, IW_NONE , 2'd0};
      8'd99 : int_word = {IK_START , IA_NL, IB_M21_0, 1'b0, IC_3, IW_STAGE, 2'd3};
      8'd100: int_word = {IK_ACC   , IA_NL, IB_M03_0, 1'b1, IC_1, IW_NONE , 2'd0};
      8'd101: int_word = {IK_ACC   , IA_X , IB_CM11_0, 1'b1, IC_6, IW_NONE , 2'd0};
      8'd102: int_word = {IK_ACC   , IA_Y , IB_F20_0, 1'b1, IC_3, IW_NONE , 2'd0};
      8'd103: int_word = {IK_ACC   , IA_Y , IB_E02_0, 1'b0, IC_1, IW_NONE , 2'd0};
      8'd104: int_word = {IK_RETIRE, IA_NH, IB_M21_0, 1'b0, IC_3, IW_STAGE, 2'd0};
      8'd105: int_word = {IK_ACC   , IA_NL, IB_M21_1, 1'b0, IC_3, IW_NONE , 2'd0};
      8'd106: int_word = {IK_ACC   , IA_NH, IB_M03_0, 1'b1, IC_1, IW_NONE , 2'd0};
      8'd108: int_word = {IK_ACC   , IA_NL, IB_M03_1, 1'b1, IC_1, IW_NONE , 2'd0};
      8'd109: int_word = {IK_ACC   , IA_X , IB_CM11_1, 1'b1, IC_6, IW_NONE , 2'd0};
      8'd110: int_word = {IK_ACC   , IA_Y , IB_F20_1, 1'b1, IC_3, IW_NONE , 2'd0};
      8'd111: int_word = {IK_ACC   , IA_Y , IB_E02_1, 1'b0, IC_1, IW_NONE , 2'd0};
      8'd112: int_word = {IK_RETIRE, IA_NH, IB_M21_1, 1'b0, IC_3, IW_STAGE, 2'd1};
      8'd113: int_word = {IK_ACC   , IA_NL, IB_M21_2, 1'b0, IC_3, IW_NONE , 2'd0};
      8'd114: int_word = {IK_ACC   , IA_NH, IB_M03_1, 1'b1, IC_1, IW_NONE , 2'd0};
      8'd115: int_word = {IK_ACC   , IA_NL, IB_M03_2, 1'b1, IC_1, IW_NONE , 2'd0};
      8'd116: int_word = {IK_ACC   , IA_X , IB_CM11_2, 1'b1, IC_6, IW_NONE , 2'd0};
      8'd117: int_word = {IK_ACC   , IA_Y , IB_F20_2, 1'b1, IC_3, IW_NONE , 2'd0};
      8'd118: int_word = {IK_ACC   , IA_Y , IB_E02_2, 1'b0, IC_1, IW_NONE , 2'd0};
      8'd119: int_word = {IK_RETIRE, IA_NH, IB_M21_2, 1'b0, IC_3, IW_STAGE, 2'd2};
      8'd120: int_word = {IK_ACC   , IA_NH, IB_M03_2, 1'b1, IC_1, IW_NONE , 2'd0};
      8'd121: int_word = {IK_START , IA_N , IB_M20_0, 1'b0, IC_1, IW_STAGE, 2'd3};
      8'd122: int_word = {IK_ACC   , IA_N , IB_M02_0, 1'b0, IC_1, IW_NONE , 2'd0};
      8'd123: int_word = {IK_ACC   , IA_X , IB_X0   , 1'b1, IC_1, IW_NONE , 2'd0};
      8'd124: int_word = {IK_ACC   , IA_Y , IB_Y0   , 1'b1, IC_1, IW_NONE , 2'd0};
      8'd125: int_word = {IK_RETIRE, IA_N , IB_M20_1, 1'b0, IC_1, IW_STAGE, 2'd0};
      8'd126: int_word = {IK_ACC   , IA_N , IB_M02_1, 1'b0, IC_1, IW_NONE , 2'd0};
      8'd127: int_word = {IK_ACC   , IA_X , IB_X1   , 1'b1, IC_1, IW_NONE , 2'd0};
      8'd128: int_word = {IK_ACC   , IA_Y , IB_Y1   , 1'b1, IC_1, IW_NONE , 2'd0};
      8'd130: int_word = {IK_START , IA_N , IB_N    , 1'b0, IC_0, IW_STAGE, 2'd1};
        default: int_word = 20'd0;
      endcase
    end
  end

  always_comb begin
    fp_word = 22'd0;
    if (state == S_RUN) begin
      case (pc)
      8'd39 : fp_word  = {FK_CONV , 4'd0 , 4'd0    , FC_ZERO, 1'b0, 1'b0, 4'd0 , CAP_NONE};
      8'd49 : fp_word  = {FK_RECIP, 4'd0 , 4'd0    , FC_ZERO, 1'b0, 1'b0, 4'd1 , CAP_NONE};
      8'd56 : fp_word  = {FK_FMA  , 4'd1 , 4'd1    , FC_ZERO, 1'b0, 1'b0, 4'd2 , CAP_NONE};
      8'd61 : fp_word  = {FK_CONV , 4'd0 , 4'd0    , FC_ZERO, 1'b0, 1'b0, 4'd3 , CAP_NONE};
      8'd63 : fp_word  = {FK_FMA  , 4'd2 , 4'd2    , FC_ZERO, 1'b0, 1'b0, 4'd4 , CAP_NONE};
      8'd64 : fp_word  = {FK_FMA  , 4'd2 , 4'd1    , FC_ZERO, 1'b0, 1'b0, 4'd0 , CAP_NONE};
      8'd67 : fp_word  = {FK_CONV , 4'd0 , 4'd0    , FC_ZERO, 1'b0, 1'b0, 4'd3 , CAP_Y   };
      8'd70 : fp_word  = {FK_FMA  , 4'd0 , 4'd4    , FC_ZERO, 1'b0, 1'b0, 4'd5 , CAP_NONE};
      8'd71 : fp_word  = {FK_FMA  , 4'd3 , 4'd4    , FC_ZERO, 1'b0, 1'b0, 4'd6 , CAP_NONE};
      8'd77 : fp_word  = {FK_CONV , 4'd0 , 4'd0    , FC_ZERO, 1'b0, 1'b0, 4'd7 , CAP_X   };
      8'd78 : fp_word  = {FK_FMA  , 4'd5 , 4'd5    , FC_ZERO, 1'b0, 1'b0, 4'd8 , CAP_NONE};
      8'd79 : fp_word  = {FK_FMA  , 4'd6 , 4'd6    , FC_ZERO, 1'b0, 1'b0, 4'd9 , CAP_NONE};
      8'd100: fp_word  = {FK_CONV , 4'd0 , 4'd0    , FC_ZERO, 1'b0, 1'b0, 4'd10, CAP_NONE};
      8'd107: fp_word  = {FK_FMA  , 4'd10, 4'd4    , FC_ZERO, 1'b0, 1'b0, 4'd10, CAP_NONE};
      8'd122: fp_word  = {FK_CONV , 4'd0 , 4'd0    , FC_ZERO, 1'b0, 1'b0, 4'd11, CAP_NONE};
      8'd129: fp_word  = {FK_FMA  , 4'd11, 4'd4    , FC_ZERO, 1'b0, 1'b0, 4'd4 , CAP_NONE};
      8'd131: fp_word  = {FK_CONV , 4'd0 , 4'd0    , FC_ZERO, 1'b0, 1'b0, 4'd5 , CAP_NONE};
      8'd132: fp_word  = {FK_FMA  , 4'd7 , 4'd0    , FC_ZERO, 1'b0, 1'b0, 4'd3 , CAP_NONE};
      8'd133: fp_word  = {FK_FMA  , 4'd9 , FB_THREE, 4'd8   , 1'b1, 1'b0, 4'd7 , CAP_NONE};
      8'd134: fp_word  = {FK_FMA  , 4'd10, 4'd5    , FC_ZERO, 1'b0, 1'b0, 4'd9 , CAP_NONE};
      8'd135: fp_word  = {FK_FMA  , 4'd9 , FB_ONE  , 4'd8   , 1'b1, 1'b0, 4'd11, CAP_NONE};
      8'd136: fp_word  = {FK_FMA  , 4'd5 , 4'd6    , FC_ZERO, 1'b0, 1'b0, 4'd9 , CAP_NONE};
      8'd137: fp_word  = {FK_FMA  , 4'd4 , 4'd5    , FC_ZERO, 1'b0, 1'b0, 4'd11, CAP_NONE};
      8'd138: fp_word  = {FK_FMA  , 4'd3 , 4'd0    , FC_ZERO, 1'b0, 1'b0, 4'd9 , CAP_NONE};
      8'd139: fp_word  = {FK_FMA  , 4'd10, 4'd10   , FC_ZERO, 1'b0, 1'b0, 4'd10, CAP_NONE};
      8'd140: fp_word  = {FK_FMA  , 4'd8 , FB_THREE, 4'd9   , 1'b0, 1'b1, 4'd7 , CAP_NONE};
      8'd141: fp_word  = {FK_FMA  , 4'd4 , 4'd6    , FC_ZERO, 1'b0, 1'b0, 4'd3 , CAP_NONE};
      8'd142: fp_word  = {FK_FMA  , 4'd9 , 4'd7    , FC_ZERO, 1'b0, 1'b0, 4'd4 , CAP_NONE};
      8'd143: fp_word  = {FK_FMA  , 4'd3 , 4'd11   , FC_ZERO, 1'b0, 1'b0, 4'd6 , CAP_NONE};
      8'd144: fp_word  = {FK_FMA  , 4'd9 , FB_TWO  , FC_ZERO, 1'b0, 1'b0, 4'd3 , CAP_NONE};
      8'd145: fp_word  = {FK_FMA  , 4'd10, 4'd6    , FC_ZERO, 1'b0, 1'b0, 4'd3 , CAP_NONE};
      8'd146: fp_word  = {FK_FMA  , 4'd11, 4'd7    , FC_ZERO, 1'b0, 1'b0, 4'd0 , CAP_NONE};
      8'd147: fp_word  = {FK_FMA  , 4'd3 , 4'd3    , FC_ZERO, 1'b0, 1'b0, 4'd0 , CAP_NONE};
      8'd148: fp_word  = {FK_FMA  , 4'd4 , 4'd4    , 4'd10  , 1'b0, 1'b0, 4'd0 , CAP_NONE};
      8'd149: fp_word  = {FK_FMA  , 4'd6 , 4'd6    , 4'd8   , 1'b0, 1'b0, 4'd0 , CAP_NONE};
      8'd150: fp_word  = {FK_FMA  , 4'd3 , 4'd7    , 4'd4   , 1'b0, 1'b0, 4'd0 , CAP_NONE};
      8'd151: fp_word  = {FK_FMA  , 4'd9 , 4'd3    , 4'd6   , 1'b0, 1'b0, 4'd0 , CAP_NONE};
      8'd152: fp_word  = {FK_FMA  , 4'd5 , 4'd0    , FC_ZERO, 1'b0, 1'b0, 4'd0 , CAP_NONE};
      8'd153: fp_word  = {FK_FMA  , 4'd3 , 4'd7    , 4'd0   , 1'b1, 1'b0, 4'd1 , CAP_NONE};
      8'd154: fp_word  = {FK_FMA  , 4'd9 , 4'd9    , 4'd0   , 1'b0, 1'b0, 4'd1 , CAP_NONE};
      8'd155: fp_word  = {FK_FMA  , 4'd0 , 4'd1    , FC_ZERO, 1'b0, 1'b0, 4'd2 , CAP_NONE};
      8'd156: fp_word  = {FK_FMA  , 4'd0 , 4'd1    , FC_ZERO, 1'b0, 1'b0, 4'd3 , CAP_NONE};
      8'd157: fp_word  = {FK_FMA  , 4'd0 , 4'd2    , FC_ZERO, 1'b0, 1'b0, 4'd4 , CAP_NONE};
      8'd158: fp_word  = {FK_FMA  , 4'd0 , 4'd1    , FC_ZERO, 1'b0, 1'b0, 4'd5 , CAP_NONE};
      8'd160: fp_word  = {FK_FMA  , 4'd1 , 4'd2    , FC_ZERO, 1'b0, 1'b0, 4'd6 , CAP_NONE};
        default: fp_word  = 22'd0;
      endcase
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      {int_kind, int_a_select, int_b_select, int_b_negate, int_coef, int_write_select,
       int_write_column} <= 20'd0;
      {fp_kind, fp_read_a, fp_read_b, fp_read_c, fp_neg_product, fp_neg_addend, fp_dest,
       fp_capture} <= 22'd0;
    end else begin
      {int_kind, int_a_select, int_b_select, int_b_negate, int_coef, int_write_select,
       int_write_column} <= int_word;
      {fp_kind, fp_read_a, fp_read_b, fp_read_c, fp_neg_product, fp_neg_addend, fp_dest,
       fp_capture} <= fp_word;
    end
  end

endmodule
