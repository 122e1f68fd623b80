// ============================================================================
// run_enc_kind.sv
// Token kind of run_enc without its reset
// ============================================================================

// A copy of tok_kind without reset, on the same gated clock and loaded from the
// same source, must equal tok_kind whenever tok_valid is high after the first
// reset. With WRONG_KIND the copy takes ROW_END for a run that starts at an odd
// column, which the proof must find.

module run_enc_kind_check
  import bfe_pkg::*;
(
  input logic        clk,
  input logic        rst_n,
  input logic        tok_clock,
  input logic        tok_valid,
  input logic [1:0]  tok_kind,
  input logic        skid_valid,
  input logic [1:0]  skid_kind,
  input logic [10:0] skid_start,
  input logic [1:0]  emit_kind,
  input logic [10:0] emit_start
);

  logic [1:0]  load_kind;
  logic [10:0] load_start;
  logic [1:0]  kind_copy;
  logic        reset_seen = 1'b0;

  assign load_kind  = skid_valid ? skid_kind : emit_kind;
  assign load_start = skid_valid ? skid_start : emit_start;

`ifdef WRONG_KIND
  always_ff @(posedge tok_clock)
    kind_copy <= (load_kind == TOK_RUN && load_start[0]) ? TOK_ROW_END : load_kind;
`else
  always_ff @(posedge tok_clock)
    kind_copy <= load_kind;
`endif

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      reset_seen <= 1'b1;
    else
      reset_seen <= reset_seen;
  end

  always_comb begin
    if (reset_seen && rst_n && tok_valid)
      a_kind_copy : assert (kind_copy == tok_kind);
  end

endmodule

bind run_enc run_enc_kind_check u_kind_check (
  .clk        (clk),
  .rst_n      (rst_n),
  .tok_clock  (tok_clock),
  .tok_valid  (tok_valid),
  .tok_kind   (tok_kind),
  .skid_valid (skid_valid),
  .skid_kind  (skid_kind),
  .skid_start (skid_start),
  .emit_kind  (emit_kind),
  .emit_start (emit_start)
);
