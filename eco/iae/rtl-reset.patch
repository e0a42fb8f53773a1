diff -ruN a/rtl/dce_reset_sync.sv b/rtl/dce_reset_sync.sv
--- a/rtl/dce_reset_sync.sv
+++ b/rtl/dce_reset_sync.sv
@@ -7,6 +7,8 @@
 );
   logic sync_first;
   logic sync_second;
+  logic timed_first;
+  logic timed_second;
 
   // Assert at once, release after two edges
   always_ff @(posedge clk or negedge reset_n_in) begin
@@ -19,5 +21,18 @@
     end
   end
 
-  assign reset_n_out = sync_second;
+  // Time the assertion on own clock
+  // sync_second falls between edges, so timed_first can go metastable on an
+  // assertion and has a cycle to settle before the next two flops sample it.
+  always_ff @(posedge clk) begin
+    timed_first <= sync_second;
+    timed_second <= timed_first;
+  end
+
+  // Drive the domain reset for at least two edges
+  // A gated bank needs two edges in reset, one to open its gate and one to
+  // clear it, and timed_first can be low at a single edge for a short pulse.
+  always_ff @(posedge clk) begin
+    reset_n_out <= timed_first & timed_second;
+  end
 endmodule
