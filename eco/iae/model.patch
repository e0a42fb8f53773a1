--- a/model/dce_model_pkg.sv
+++ b/model/dce_model_pkg.sv
@@ -48,7 +48,6 @@
   class dce_model;
     state_word_t words[CONTEXTS];
     bit written[CONTEXTS];
-    bit written_known[CONTEXTS];
     bit server_fail[CONTEXTS];
     logic [7:0] parent[CONTEXTS];
     bit parent_valid[CONTEXTS];
@@ -68,7 +67,6 @@
       for (int c = 0; c < CONTEXTS; c++) begin
         words[c] = '0;
         written[c] = 0;
-        written_known[c] = 1;
         server_fail[c] = 0;
         parent[c] = '0;
         parent_valid[c] = 0;
@@ -89,6 +87,11 @@
         pending[c] = 1;
     endfunction
 
+    // Set the pending flag of a context whose record event was lost
+    function void event_lost(int c);
+      pending[c] = 1;
+    endfunction
+
     // Note a second boundary seen at the port
     function void mark_second();
       second_pending = 1;
@@ -147,6 +150,13 @@
       return d;
     endfunction
 
+    // Tell whether a TCM level is in incoming alignment error (dIAE)
+    static function bit level_iae(state_word_t w, int level);
+      level_fields_t f;
+      f = get_fields(w, level);
+      return (level != 0) && (f[38:37] != 2'd0) && (f[2:0] == 3'b010);
+    endfunction
+
     static function defects_t word_defects(state_word_t w);
       defects_t d;
       for (int level = 0; level < LEVELS; level++)
@@ -155,7 +165,7 @@
     endfunction
 
     // Run STAT, BDI and dDEG rules of one level for one record
-    function level_fields_t run_level(level_fields_t f, logic [15:0] field, bit close_second);
+    function level_fields_t run_level(level_fields_t f, int level, logic [15:0] field, bit close_second);
       logic [2:0] stat;
       bit bdi;
       bit errored;
@@ -196,6 +206,10 @@
         f[10:8] = f[10:8] + 3'd1;
       end
 
+      // Skip the errored block of a TCM level whose accepted STAT is 010, in any mode
+      if (level != 0 && f[2:0] == 3'b010)
+        errored = 0;
+
       // Close the previous second or count into the current one
       if (close_second) begin
         bad = (degthr[profile] != 20'd0) && (f[31:12] >= degthr[profile]);
@@ -271,7 +285,7 @@
         logic [15:0] field;
         logic [31:0] crc;
         field = data[16*level+16 +: 16];
-        f = run_level(get_fields(w, level), field, close_second);
+        f = run_level(get_fields(w, level), level, field, close_second);
         crc = w[64*level +: 32];
         if (restart)
           crc = crc32_byte(32'hFFFFFFFF, field[15:8]);
@@ -345,10 +359,13 @@
       out[86] = ssf;
       out[87] = ssf || any_tsf;
 
+      // Report cIAE of the TCM levels
+      for (int level = 1; level < LEVELS; level++)
+        out[87+level] = level_iae(w, level) && !tsf_in[level];
+
       // Commit the context state
       words[c] = w;
       written[c] = 1;
-      written_known[c] = 1;
       server_fail[c] = fail_flag;
       second_flag[c] = 1;
 
@@ -389,7 +406,6 @@
           end
           words[c] = set_fields(w, level, f);
           written[c] = 1;
-          written_known[c] = 1;
           pending[c] = 1;
         end
         4'd1: begin
@@ -400,7 +416,6 @@
           parent[c] = data[23:16];
           parent_valid[c] = data[24];
           written[c] = 1;
-          written_known[c] = 1;
           pending[c] = 1;
         end
         4'd2: begin
@@ -413,9 +428,7 @@
           server_fail[c] = 0;
           parent[c] = '0;
           parent_valid[c] = 0;
-
-          // Accept either value of the written flag, since both show the reset word
-          written_known[c] = 0;
+          written[c] = 0;
           pending[c] = 1;
         end
         default: ;
@@ -426,17 +439,14 @@
     function void run_read(logic [127:0] data, ref packet_result_t r);
       int c;
       logic [63:0] value;
-      logic [63:0] mask;
       logic [1:0] profile;
       c = int'(data[7:0]);
       value = '0;
-      mask = '0;
       profile = data[17:16];
       if (data[11:8] <= 4'd11) begin
         value = words[c][64*data[11:8] +: 64];
       end else if (data[11:8] == 4'd12) begin
         value[0] = written[c];
-        mask[0] = !written_known[c];
         value[1] = server_fail[c];
         value[9:2] = parent[c];
         value[10] = parent_valid[c];
@@ -447,18 +457,12 @@
         value[24] = tim_enable[profile];
       end
 
-      // Accept either value of the written flag, since a read may write the word back
-      if (!written[c] && written_known[c])
-        written_known[c] = 0;
-
       r.has_output = 1;
       r.act_kind = 2'd1;
       r.act_data = '0;
       r.act_data[7:0] = data[7:0];
       r.act_data[11:8] = data[11:8];
       r.act_data[79:16] = value;
-      r.act_mask = '0;
-      r.act_mask[79:16] = mask;
     endfunction
 
     // Find the engine error of a packet, 0 when it is legal
