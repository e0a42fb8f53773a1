--- a/rtl/dce_state_array.sv
+++ b/rtl/dce_state_array.sv
@@ -81,8 +81,13 @@
     end
   end
 
+  // Hold the written flag of the packet taken at its read edge
+  // An entry read takes the flag in M, two edges later, when the input
+  // register may already hold the next packet; the flag stays with its own
+  // packet, like the word selects.
   always_ff @(posedge clk) begin
-    written <= written_now;
+    if (arrive_load)
+      written <= written_now;
   end
 
   // Register written flag requests
