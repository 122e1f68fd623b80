// ============================================================================
// feature_fprf.sv
// FP32 step registers with three read ports
// ============================================================================

module feature_fprf (
  input  logic        clk,
  input  logic        write_enable,
  input  logic [3:0]  write_index,
  input  logic [31:0] write_data,
  input  logic [3:0]  read_a,
  input  logic [3:0]  read_b,
  input  logic [3:0]  read_c,
  output logic [31:0] data_a,
  output logic [31:0] data_b,
  output logic [31:0] data_c,
  output logic [7*32-1:0] hu
);

  localparam int NUM_REGS = 12;

  // Constants on port b and the zero addend on port c
  localparam logic [3:0]  FB_ONE   = 4'd12;
  localparam logic [3:0]  FB_TWO   = 4'd13;
  localparam logic [3:0]  FB_THREE = 4'd14;
  localparam logic [31:0] FP_ONE   = 32'h3F800000;
  localparam logic [31:0] FP_TWO   = 32'h40000000;
  localparam logic [31:0] FP_THREE = 32'h40400000;

  logic [31:0] regs [NUM_REGS];

  for (genvar i = 0; i < NUM_REGS; i++) begin : g_reg
    logic        reg_clock;
    logic [31:0] value;

    clock_gate u_gate (
      .clk    (clk),
      .enable (write_enable && (write_index == 4'(i))),
      .gclk   (reg_clock)
    );

    always_ff @(posedge reg_clock) begin
      value <= write_data;
    end

    assign regs[i] = value;
  end

  always_comb begin
    data_a = regs[0];
    data_b = regs[0];
    data_c = 32'd0;
    for (int i = 1; i < NUM_REGS; i++) begin
      if (read_a == 4'(i))
        data_a = regs[i];
      if (read_b == 4'(i))
        data_b = regs[i];
    end
    for (int i = 0; i < NUM_REGS; i++) begin
      if (read_c == 4'(i))
        data_c = regs[i];
    end
    case (read_b)
      FB_ONE:   data_b = FP_ONE;
      FB_TWO:   data_b = FP_TWO;
      FB_THREE: data_b = FP_THREE;
      default:  ;
    endcase
  end

  // H1 to H7 end in registers 0 to 6
  for (genvar i = 0; i < 7; i++) begin : g_hu
    assign hu[32 * i +: 32] = regs[i];
  end

endmodule
