diff -ruN a/rtl/dce_event.sv b/rtl/dce_event.sv
--- a/rtl/dce_event.sv
+++ b/rtl/dce_event.sv
@@ -26,22 +26,30 @@
 
   // Event FIFO write side
   input  logic        room,
-  input  logic        flushed,
+  input  logic        write_reset,
   output logic        push,
   output logic [63:0] push_data
 );
+  localparam int ERROR_DEPTH = 3;
+
   logic        changed;
   logic        record_event;
   logic        refused;
   logic        error_retry;
+  logic        take_record;
+  logic        record_drop;
   logic [13:0] error_new;
   logic [13:0] error_word;
-  logic [13:0] store_word;
+  logic [13:0] error_head;
+  logic        take_buffer;
+  logic        take_new;
   logic        store;
-  logic        keep_full;
   logic        error_drop;
-  logic        error_full_q;
-  logic [13:0] error_q;
+  logic [1:0]  error_count;
+  logic [1:0]  error_count_next;
+  logic [1:0]  error_read;
+  logic [1:0]  error_write;
+  logic [13:0] error_q [ERROR_DEPTH];
   logic        error_load_q;
   logic        error_clk;
   logic        push_error;
@@ -65,66 +73,67 @@
   assign pending_request = o_valid & (record_event | result.sets_pending);
   assign pending_value = pending_force_q | !room;
 
+  // Force the flag for a configuration write or a dropped record event
   always_ff @(posedge clk) begin
-    pending_force_q <= o_valid & result.sets_pending;
+    pending_force_q <= (o_valid & result.sets_pending) | record_drop;
   end
 
   // Find a refused push
-  // A refused error stays in the push register and is offered again.
+  // A refused error stays in the push register and is offered again, so a
+  // record event in that cycle is lost.
   assign refused = push & !room;
   assign error_retry = refused & push_error;
+  assign take_record = record_event & !error_retry;
+  assign record_drop = record_event & error_retry;
   assign error_new = {error_code, error_kind, error_context};
 
-  // Choose the next push: record event, refused error, buffered error, new error
+  // Choose the next push: refused error, record event, buffered error, new error
+  // Errors leave in arrival order: a new error goes straight to the push
+  // register only while the buffer is empty.
+  assign error_head = error_q[error_read];
+  assign take_buffer = !error_retry & !record_event & (error_count != 2'd0);
+  assign take_new = !error_retry & !record_event & (error_count == 2'd0) & error_valid;
+  assign push_d = error_retry | record_event | take_buffer | take_new;
+  assign push_error_d = !take_record;
+
   always_comb begin
-    push_d = 1'b1;
-    push_error_d = !record_event;
-    error_word = error_new;
-    if (record_event)
-      error_word = error_new;
-    else if (error_retry)
+    if (error_retry)
       error_word = push_data[13:0];
-    else if (error_full_q)
-      error_word = error_q;
-    else if (!error_valid)
-      push_d = 1'b0;
+    else if (take_buffer)
+      error_word = error_head;
+    else
+      error_word = error_new;
   end
 
-  // Buffer the error that finds the push register taken
-  always_comb begin
-    store = 1'b0;
-    store_word = error_new;
-    keep_full = error_full_q;
-    error_drop = 1'b0;
-    if (record_event && error_retry) begin
-      if (error_full_q) begin
-        error_drop = 1'b1;
-      end else begin
-        store = 1'b1;
-        store_word = push_data[13:0];
-        error_drop = error_valid;
-      end
-    end else if (record_event || error_retry) begin
-      store = error_valid & !error_full_q;
-      error_drop = error_valid & error_full_q;
-    end else if (error_full_q) begin
-      keep_full = 1'b0;
-      store = error_valid;
-    end
-  end
+  // Buffer the errors that find the push register taken
+  // Records are accepted at most every other cycle, and of a run of packets
+  // on consecutive cycles only the first, so at most three record events (of
+  // the run's first packet and the two records before it) take the push
+  // register inside a run of errors. Each holds back one error, so three
+  // entries keep every error of the run while the FIFO has room.
+  assign store = error_valid & !take_new & ((error_count != 2'(ERROR_DEPTH)) | take_buffer);
+  assign error_drop = error_valid & !take_new & !store;
+  assign error_count_next = error_count + {1'b0, store} - {1'b0, take_buffer};
 
   always_ff @(posedge clk) begin
-    if (!reset_n)
-      error_full_q <= 1'b0;
-    else
-      error_full_q <= keep_full | store;
+    if (!reset_n) begin
+      error_count <= 2'd0;
+      error_read <= 2'd0;
+      error_write <= 2'd0;
+    end else begin
+      error_count <= error_count_next;
+      if (take_buffer)
+        error_read <= (error_read == 2'(ERROR_DEPTH - 1)) ? 2'd0 : error_read + 2'd1;
+      if (store)
+        error_write <= (error_write == 2'(ERROR_DEPTH - 1)) ? 2'd0 : error_write + 2'd1;
+    end
   end
 
   always_ff @(posedge clk) begin
     if (!reset_n)
       error_load_q <= 1'b1;
     else
-      error_load_q <= sampling | (w_valid & result.record);
+      error_load_q <= sampling;
   end
 
   dce_clock_gate u_error_gate (
@@ -135,20 +144,24 @@
   );
 
   always_ff @(posedge error_clk) begin
-    if (store)
-      error_q <= store_word;
+    for (int i = 0; i < ERROR_DEPTH; i++)
+      if (store && error_write == 2'(i))
+        error_q[i] <= error_new;
   end
 
   // Collect lost events
-  // A refused error push is retried, so it gives back the lost flag it carried.
+  // A refused error push is retried, so it gives back the lost flag it
+  // carried. The FIFO's write side in reset counts as a loss in every cycle,
+  // so the first word written after a FIFO reset carries the flag.
   assign loss = (refused & !push_error)
               | (error_retry & push_data[61])
+              | record_drop
               | error_drop
-              | flushed;
+              | write_reset;
   assign lost_now = lost_q | loss;
 
   always_comb begin
-    if (record_event)
+    if (take_record)
       push_data_d = {changed ? EVENT_CHANGE : EVENT_PENDING, lost_now, 4'd0, result.defects, result.context_id};
     else
       push_data_d = {EVENT_ERROR, lost_now, 47'd0, error_word};
@@ -174,7 +187,7 @@
     if (!reset_n)
       push_load_q <= 1'b1;
     else
-      push_load_q <= (w_valid & result.record) | sampling | keep_full | store | (push_d & push_error_d);
+      push_load_q <= (w_valid & result.record) | sampling | (error_count_next != 2'd0) | (push_d & push_error_d);
   end
 
   dce_clock_gate u_push_gate (
diff -ruN a/rtl/dce_event_fifo.sv b/rtl/dce_event_fifo.sv
--- a/rtl/dce_event_fifo.sv
+++ b/rtl/dce_event_fifo.sv
@@ -9,7 +9,6 @@
   input  logic        push,
   input  logic [63:0] push_data,
   output logic        room,
-  output logic        flushed,
   output logic        write_reset,
   output logic        evt_valid,
   input  logic        evt_ready,
@@ -37,7 +36,6 @@
   logic       write_accept;
   logic       full_next;
   logic       room_next;
-  logic       flush_pending;
   logic       write_pointer_clk;
 
   // Read side
@@ -152,17 +150,12 @@
     end
   end
 
-  // Room and flush report
+  // Report room
   always_ff @(posedge core_clk) begin
-    if (core_hold || write_reset_q) begin
+    if (core_hold || write_reset_q)
       room <= 1'b0;
-      flushed <= 1'b0;
-      flush_pending <= 1'b1;
-    end else begin
+    else
       room <= room_next;
-      flushed <= flush_pending & room_next;
-      flush_pending <= flush_pending & !room_next;
-    end
   end
 
   // Bring write side state into mgmt_clk
diff -ruN a/rtl/mojarra_dce.sv b/rtl/mojarra_dce.sv
--- a/rtl/mojarra_dce.sv
+++ b/rtl/mojarra_dce.sv
@@ -81,7 +81,6 @@
   logic                 push;
   logic [63:0]          push_data;
   logic                 room;
-  logic                 flushed;
   logic                 fifo_write_reset;
 
   // Synchronize the core reset
@@ -258,7 +257,7 @@
     .error_kind           (error_kind),
     .error_context        (error_context),
     .room                 (room),
-    .flushed              (flushed),
+    .write_reset          (fifo_write_reset),
     .push                 (push),
     .push_data            (push_data)
   );
@@ -272,7 +271,6 @@
     .push           (push),
     .push_data      (push_data),
     .room           (room),
-    .flushed        (flushed),
     .write_reset    (fifo_write_reset),
     .evt_valid      (evt_valid),
     .evt_ready      (evt_ready),
