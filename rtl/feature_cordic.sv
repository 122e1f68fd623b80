// ============================================================================
// feature_cordic.sv
// Orientation by vectoring CORDIC and box direction
// ============================================================================

module feature_cordic #(
  parameter int EXT_DIRS = 8
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               clear,

  // Converted integers: capture 1 takes M20 - M02, capture 2 takes 2 M11
  input  logic [1:0]         capture,
  input  logic signed [11:0] bitlen,
  input  logic               bitlen_zero,
  input  logic [63:0]        staging_low,

  output logic [15:0]        theta,
  output logic [3:0]         box_dir,
  output logic               done
);

  localparam logic signed [17:0] HALF_PI = 18'sd51472;
  localparam logic signed [20:0] PI      = 21'sd102944;

  function automatic logic signed [17:0] angle(input logic [3:0] i);
    case (i)
      4'd0:    return 18'sd25736;
      4'd1:    return 18'sd15193;
      4'd2:    return 18'sd8027;
      4'd3:    return 18'sd4075;
      4'd4:    return 18'sd2045;
      4'd5:    return 18'sd1024;
      4'd6:    return 18'sd512;
      4'd7:    return 18'sd256;
      4'd8:    return 18'sd128;
      4'd9:    return 18'sd64;
      4'd10:   return 18'sd32;
      4'd11:   return 18'sd16;
      4'd12:   return 18'sd8;
      4'd13:   return 18'sd4;
      4'd14:   return 18'sd2;
      default: return 18'sd1;
    endcase
  endfunction

  // --------------------------------------------------------------------------
  // Capture with each value's own scaling
  // --------------------------------------------------------------------------

  // Each input is first brought to 21 bits by its own shift; the common shift
  // is applied at the start, and floor shifts compose exactly.
  logic signed [11:0] excess;
  logic [5:0]         own_shift;
  logic signed [20:0] own_scaled;

  assign excess     = bitlen - 12'sd20;
  assign own_shift  = (excess > 12'sd0) ? excess[5:0] : 6'd0;
  assign own_scaled = 21'($signed(staging_low) >>> own_shift);

  logic signed [20:0] x_input;
  logic signed [20:0] y_input;
  logic [5:0]         x_shift;
  logic [5:0]         y_shift;
  logic [6:0]         x_length;
  logic [6:0]         y_length;
  logic               x_zero;
  logic               y_zero;
  logic               have_x;
  logic               have_y;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      have_x <= 1'b0;
      have_y <= 1'b0;
    end else if (clear) begin
      have_x <= 1'b0;
      have_y <= 1'b0;
    end else begin
      if (capture == 2'd1)
        have_x <= 1'b1;
      if (capture == 2'd2)
        have_y <= 1'b1;
    end
  end

  logic x_clock;
  logic y_clock;

  clock_gate u_gate_x (
    .clk    (clk),
    .enable (capture == 2'd1),
    .gclk   (x_clock)
  );

  clock_gate u_gate_y (
    .clk    (clk),
    .enable (capture == 2'd2),
    .gclk   (y_clock)
  );

  always_ff @(posedge x_clock) begin
    x_input  <= own_scaled;
    x_shift  <= own_shift;
    x_length <= bitlen_zero ? 7'd0 : 7'(bitlen);
    x_zero   <= bitlen_zero;
  end

  always_ff @(posedge y_clock) begin
    y_input  <= own_scaled;
    y_shift  <= own_shift;
    y_length <= bitlen_zero ? 7'd0 : 7'(bitlen);
    y_zero   <= bitlen_zero;
  end

  // --------------------------------------------------------------------------
  // Iterations
  // --------------------------------------------------------------------------

  typedef enum logic [2:0] {
    C_IDLE,
    C_START,
    C_ROTATE,
    C_THETA,
    C_DIVIDE,
    C_DONE
  } cordic_state_t;

  cordic_state_t      state;
  logic [3:0]         step;
  logic signed [23:0] x;
  logic signed [23:0] y;
  logic signed [17:0] z;
  logic signed [20:0] rest;
  logic signed [4:0]  sector;

  // Start: common scaling, then a quarter turn for the left half-plane.
  // Small inputs are scaled up to 20 bits, since a few-bit vector would
  // leave the angle coarse.
  logic [5:0]         common_shift;
  logic [6:0]         common_length;
  logic [5:0]         raise;
  logic signed [23:0] x_start;
  logic signed [23:0] y_start;

  assign common_shift  = (x_shift > y_shift) ? x_shift : y_shift;
  assign common_length = (x_length > y_length) ? x_length : y_length;
  assign raise         = (common_length < 7'd20) ? 6'(7'd20 - common_length) : 6'd0;
  assign x_start       = (24'(x_input) >>> (common_shift - x_shift)) <<< raise;
  assign y_start       = (24'(y_input) >>> (common_shift - y_shift)) <<< raise;

  logic signed [23:0] x_step;
  logic signed [23:0] y_step;

  assign x_step = x >>> step;
  assign y_step = y >>> step;

  // Box direction: floor((2 theta EXT_DIRS + HALF_PI) / PI), stepped
  logic signed [15:0] theta_value;
  logic signed [20:0] numerator;

  assign theta_value = 16'(z >>> 2);
  assign numerator   = 21'(theta_value * $signed(6'(2 * EXT_DIRS))) + 21'(HALF_PI);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= C_IDLE;
      step  <= 4'd0;
    end else if (clear) begin
      state <= C_IDLE;
    end else begin
      case (state)
        C_IDLE:   if (have_x && have_y) state <= C_START;
        C_START:  state <= (x_zero && y_zero) ? C_THETA : C_ROTATE;
        C_ROTATE: if (step == 4'd15) state <= C_THETA;
        C_THETA:  state <= C_DIVIDE;
        C_DIVIDE: if (rest >= 21'sd0 && rest < PI) state <= C_DONE;
        default:  state <= state;
      endcase
      step <= (state == C_ROTATE) ? step + 4'd1 : 4'd0;
    end
  end

  // Vector and angle, then the sector division
  logic rotating;
  logic dividing;
  logic vector_clock;
  logic sector_clock;

  assign rotating = (state == C_START) || (state == C_ROTATE);
  assign dividing = (state == C_THETA)
                    || ((state == C_DIVIDE) && (rest < 21'sd0 || rest >= PI));

  clock_gate u_gate_vector (
    .clk    (clk),
    .enable (rotating),
    .gclk   (vector_clock)
  );

  clock_gate u_gate_sector (
    .clk    (clk),
    .enable (dividing),
    .gclk   (sector_clock)
  );

  always_ff @(posedge vector_clock) begin
    if (state == C_ROTATE) begin
      if (y >= 0) begin
        x <= x + y_step;
        y <= y - x_step;
        z <= z + angle(step);
      end else begin
        x <= x - y_step;
        y <= y + x_step;
        z <= z - angle(step);
      end
    end else if (x_zero && y_zero) begin
      x <= 24'sd0;
      y <= 24'sd0;
      z <= 18'sd0;
    end else if (x_start < 0 && y_start >= 0) begin
      x <= y_start;
      y <= -x_start;
      z <= HALF_PI;
    end else if (x_start < 0) begin
      x <= -y_start;
      y <= x_start;
      z <= -HALF_PI;
    end else begin
      x <= x_start;
      y <= y_start;
      z <= 18'sd0;
    end
  end

  always_ff @(posedge sector_clock) begin
    if (state == C_THETA) begin
      rest   <= numerator;
      sector <= 5'sd0;
    end else if (rest < 21'sd0) begin
      rest   <= rest + PI;
      sector <= sector - 5'sd1;
    end else begin
      rest   <= rest - PI;
      sector <= sector + 5'sd1;
    end
  end

  assign theta   = theta_value;
  assign box_dir = (sector < 0) ? 4'(sector + 5'(EXT_DIRS)) : 4'(sector);
  assign done    = (state == C_DONE);

endmodule
