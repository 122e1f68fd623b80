Engineering change 2, STATUS.FRAME_BUSY while the run encoder holds a frame.
Written by git diff 83710e2~1 83710e2 -- rtl/. Reversed on a copy of revision 1.1,
it gives the RTL of release 2.0, whose layout the change is made on.

diff --git a/rtl/bfe_core.sv b/rtl/bfe_core.sv
index bb735a0..0a26b94 100644
--- a/rtl/bfe_core.sv
+++ b/rtl/bfe_core.sv
@@ -213,6 +213,8 @@ module bfe_core #(
   logic        ev_row_ovf;
   logic        ev_label_ovf;
   logic        ev_dsc_stall;
+  logic        frame_held;
+  logic        label_busy;
   logic        frame_busy;
   logic        line_done;
   logic [15:0] line_cycles;
@@ -231,7 +233,8 @@ module bfe_core #(
     .tok_start    (tok_start),
     .tok_end      (tok_end),
     .tok_row      (tok_row),
-    .tok_frame    (tok_frame)
+    .tok_frame    (tok_frame),
+    .frame_held   (frame_held)
   );
 
   labeler u_labeler (
@@ -265,7 +268,7 @@ module bfe_core #(
     .ev_row_ovf   (ev_row_ovf),
     .ev_label_ovf (ev_label_ovf),
     .ev_dsc_stall (ev_dsc_stall),
-    .frame_busy   (frame_busy),
+    .frame_busy   (label_busy),
     .line_done    (line_done),
     .line_cycles  (line_cycles),
     .frame_done   (frame_done),
@@ -280,6 +283,11 @@ module bfe_core #(
     .bist_fail    (bist_fail[NUM_STRIPS +: 3])
   );
 
+  // STATUS.FRAME_BUSY: the run encoder holds a frame before its first token
+  // reaches the labeler, and a frame cut inside its first run has no token
+  // there until the next frame start
+  assign frame_busy = frame_held | label_busy;
+
   // ==========================================================================
   // Moments and accumulator bank
   // ==========================================================================
diff --git a/rtl/run_enc.sv b/rtl/run_enc.sv
index 5e52c38..f04feda 100644
--- a/rtl/run_enc.sv
+++ b/rtl/run_enc.sv
@@ -22,7 +22,10 @@ module run_enc
   output logic [10:0] tok_start,
   output logic [10:0] tok_end,
   output logic [9:0]  tok_row,
-  output logic [7:0]  tok_frame
+  output logic [7:0]  tok_frame,
+
+  // Frame from its sof word until its FRAME_END token is taken
+  output logic        frame_held
 );
 
   // ==========================================================================
@@ -368,6 +371,8 @@ module run_enc
   assign skid_load = tok_valid & ~tok_ready & emit;
   assign tok_load  = ~(tok_valid & ~tok_ready) & (skid_valid | emit);
 
+  assign frame_held = frame_open | tok_valid | skid_valid;
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       tok_valid  <= 1'b0;
