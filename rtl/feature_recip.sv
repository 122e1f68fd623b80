// ============================================================================
// feature_recip.sv
// Restoring divider for the reciprocal of the area
// ============================================================================

module feature_recip (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [20:0] divisor,
  output logic [47:0] quotient,
  output logic        sticky,
  output logic        done
);

  // One quotient bit a cycle of floor(2^47 / divisor), most significant first
  logic [5:0]  count;
  logic        busy;
  logic [21:0] remainder;
  logic [21:0] shifted;
  logic [22:0] difference;

  assign shifted    = {remainder[20:0], (count == 6'd47)};
  assign difference = {1'b0, shifted} - {2'b00, divisor};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= 6'd0;
      busy  <= 1'b0;
      done  <= 1'b0;
    end else if (start) begin
      count <= 6'd47;
      busy  <= 1'b1;
      done  <= 1'b0;
    end else if (busy) begin
      count <= count - 6'd1;
      busy  <= (count != 6'd0);
      done  <= (count == 6'd0);
    end
  end

  logic remainder_clock;
  logic quotient_clock;

  clock_gate u_gate_remainder (
    .clk    (clk),
    .enable (start | busy),
    .gclk   (remainder_clock)
  );

  clock_gate u_gate_quotient (
    .clk    (clk),
    .enable (~start & busy),
    .gclk   (quotient_clock)
  );

  always_ff @(posedge remainder_clock) begin
    if (start)
      remainder <= 22'd0;
    else if (difference[22])
      remainder <= shifted;
    else
      remainder <= difference[21:0];
  end

  always_ff @(posedge quotient_clock) begin
    quotient <= {quotient[46:0], ~difference[22]};
  end

  assign sticky = (remainder != 22'd0);

endmodule
