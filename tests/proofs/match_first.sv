// ============================================================================
// match_first.sv
// First flag of items pushed by the overlap scan
// ============================================================================

// Outside the pop and overlap branches of the scan, an item is pushed only for
// a run without overlap, and then with its first flag set. A first flag forced
// to 1 there changes only cycles without a push. With PAIR_BRANCH the same is
// claimed of the overlap branch, where it is false for a run's later overlaps.

module match_first_check (
  input logic run_held,
  input logic blocked,
  input logic head0,
  input logic left0,
  input logic right0,
  input logic item_push,
  input logic item_first
);

  logic region;

`ifdef PAIR_BRANCH
  assign region = run_held && !blocked && !(head0 && left0) && (head0 && !right0);
`else
  assign region = run_held && !blocked && !(head0 && left0) && !(head0 && !right0);
`endif

  always_comb begin
    if (region && item_push)
      a_first_set : assert (item_first);
  end

endmodule

bind labeler_match match_first_check u_first_check (
  .run_held   (run_held),
  .blocked    (blocked),
  .head0      (head0),
  .left0      (left0),
  .right0     (right0),
  .item_push  (item_push),
  .item_first (item_first)
);
