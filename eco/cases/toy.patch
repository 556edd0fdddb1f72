--- a/rtl/ure_top_packer.sv
+++ b/rtl/ure_top_packer.sv
@@ -286,6 +286,17 @@
   logic         abort_lost;
   logic         pending_live;
 
+  // purge seen in the last cycle
+  logic purge_last;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      purge_last <= 1'b0;
+    end else begin
+      purge_last <= purge_valid;
+    end
+  end
+
   // a purge of the frame also drops its waiting abort
   assign pending_live = pending_valid && !(purge_valid && (pending_stream == purge_stream));
 
@@ -489,9 +500,11 @@
       end
     end
 
-    // a waiting abort goes into an empty accumulator when no word arrives
+    // a waiting abort goes into an empty accumulator when no word arrives,
+    // and not in the cycle after a purge
     pending_clear = 1'b0;
-    if (pending_valid && !purge_valid && !word_valid && !acc_live_closed && (acc_live_count == 5'd0) && !acc_live_head) begin
+    if (pending_valid && !purge_valid && !purge_last && !word_valid && !acc_live_closed && (acc_live_count == 5'd0)
+        && !acc_live_head) begin
       pending_clear = 1'b1;
       acc_write = 1'b1;
       acc_fresh = 1'b1;
