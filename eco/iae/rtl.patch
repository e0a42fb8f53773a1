diff -ruN a/rtl/dce_egress.sv b/rtl/dce_egress.sv
--- a/rtl/dce_egress.sv
+++ b/rtl/dce_egress.sv
@@ -11,7 +11,7 @@
   input  logic        packet_read,
   input  logic        w_valid,
   input  result_t     result,
-  input  logic [71:0] actions,
+  input  logic [77:0] actions,
   input  logic        pending,
   output logic        act_valid,
   output logic [1:0]  act_kind,
@@ -31,7 +31,7 @@
 
   // Format record or read response
   assign act_data_d = result.read ? {16'd0, read_data, 4'd0, result.read_select, result.context_id}
-                                  : {8'd0, actions, result.mfas, result.context_id};
+                                  : {2'd0, actions, result.mfas, result.context_id};
 
   // Present one output per record or read
   always_ff @(posedge clk) begin
diff -ruN a/rtl/dce_level_monitor.sv b/rtl/dce_level_monitor.sv
--- a/rtl/dce_level_monitor.sv
+++ b/rtl/dce_level_monitor.sv
@@ -32,6 +32,9 @@
   logic                second_qualifies;
   logic                count_full;
   logic [19:0]         count_step;
+  logic [2:0]          stat_accepted_next;
+  logic                alignment_error;
+  logic                errored_counted;
   level_fields_t       updated;
 
   // Compare STAT with accepted and candidate
@@ -62,9 +65,18 @@
   assign tim_enable = profiles[fields.profile].tim_enable;
   assign second_qualifies = fields.deg ? !second_bad : second_bad;
 
+  // Find the accepted STAT after this record
+  assign stat_accepted_next = (!stat_is_accepted && stat_is_candidate && fields.stat_repeat) ? terms.stat
+                                                                                           : fields.stat_accepted;
+
+  // Leave errored blocks uncounted during an incoming alignment error
+  // Only TCM levels have IAE, and the rule runs in every mode.
+  assign alignment_error = (LEVEL != 0) && (stat_accepted_next == 3'b010);
+  assign errored_counted = terms.errored & !alignment_error;
+
   // Count errored blocks with saturation
   assign count_full = &fields.deg_count;
-  assign count_step = fields.deg_count + {19'd0, terms.errored & !count_full};
+  assign count_step = fields.deg_count + {19'd0, errored_counted & !count_full};
 
   // Update the level fields
   always_comb begin
@@ -101,7 +113,7 @@
 
     // Close the second or count the errored block
     if (new_second) begin
-      updated.deg_count = {19'd0, terms.errored};
+      updated.deg_count = {19'd0, errored_counted};
       if (second_qualifies && run_reached) begin
         updated.deg = !fields.deg;
         updated.deg_run = 4'd0;
diff -ruN a/rtl/dce_suppress.sv b/rtl/dce_suppress.sv
--- a/rtl/dce_suppress.sv
+++ b/rtl/dce_suppress.sv
@@ -5,8 +5,9 @@
 (
   input  result_t     result,
   input  logic        grandparent_fail,
+  input  logic [5:0]  alignment_error,
   output logic        fail_value,
-  output logic [71:0] actions
+  output logic [77:0] actions
 );
   logic [7*LEVELS-1:0]       defects;
   logic [LEVELS-1:0]         operational;
@@ -24,6 +25,7 @@
   logic [2:0]                rank [LEVELS];
   logic                      ssf;
   logic                      aais;
+  logic [LEVELS-2:0]         ciae;
 
   // Take the M results apart
   assign defects = result.defects;
@@ -78,5 +80,9 @@
   // Take the parent flags straight to aAIS
   // Equal to ssf or any aTSF, with ssf kept out of the deep OR.
   assign aais = ssf | (|(operational & (enclosing | own_fail)));
-  assign actions = {aais, ssf, atsd, abdi, atsf, correlated};
+
+  // Mask the TCM levels' incoming alignment errors
+  assign ciae = alignment_error & ~tsf_in[LEVELS-1:1];
+
+  assign actions = {ciae, aais, ssf, atsd, abdi, atsf, correlated};
 endmodule
diff -ruN a/rtl/mojarra_dce.sv b/rtl/mojarra_dce.sv
--- a/rtl/mojarra_dce.sv
+++ b/rtl/mojarra_dce.sv
@@ -75,7 +75,8 @@
   logic                 pending_request;
   logic                 pending_value;
 
-  logic [71:0]          actions;
+  logic [5:0]           alignment_error;
+  logic [77:0]          actions;
 
   logic                 push;
   logic [63:0]          push_data;
@@ -209,9 +210,18 @@
     .pending_set         (fifo_write_reset)
   );
 
+  // Decode each TCM level's incoming alignment error from the updated word
+  for (genvar l = 1; l < LEVELS; l++) begin : g_alignment
+    level_fields_t updated_fields;
+
+    assign updated_fields = level_fields(next_word, l);
+    assign alignment_error[l-1] = (updated_fields.mode != 2'd0) && (updated_fields.stat_accepted == 3'b010);
+  end
+
   dce_suppress u_suppress (
     .result           (result),
     .grandparent_fail (grandparent_fail),
+    .alignment_error  (alignment_error),
     .fail_value       (fail_value),
     .actions          (actions)
   );
