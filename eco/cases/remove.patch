--- a/rtl/ure_top_pair.sv
+++ b/rtl/ure_top_pair.sv
@@ -182,9 +182,7 @@
     end
   end
 
-  always_ff @(posedge clk) begin
-    notify_late_stream <= word_stream;
-  end
+  assign notify_late_stream = purge_stream;
 
   // filter entries, replaced oldest first
   logic [1:0] filter_valid_next;
