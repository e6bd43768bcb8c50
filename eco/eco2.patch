--- a/rtl/slice/voq_flush_list.sv
+++ b/rtl/slice/voq_flush_list.sv
@@ -16,6 +16,7 @@
   input  logic                       credit_remove,
   input  logic [6:0]                 credit_queue,
   // walker
+  input  logic                       hold,
   output logic                       pick_valid,
   output logic [$clog2(ENTRIES)-1:0] pick_index,
   output logic [6:0]                 pick_queue,
@@ -89,7 +90,9 @@
     end
   end
 
-  assign pick_valid = |oldest;
+  // While flushes are held, no entry is offered, so none is marked walking and every waiting entry
+  // can still be removed by a credit or a dequeue.
+  assign pick_valid = |oldest && !hold;
 
   // ENTRY STATE
   always_ff @(posedge clk) begin
--- a/rtl/slice/voq_slice.sv
+++ b/rtl/slice/voq_slice.sv
@@ -107,6 +107,7 @@
   logic [3:0]  deq_head_class;
 
   logic                  pick_valid;
+  logic                  flush_hold;
   logic [INDEX_BITS-1:0] pick_index;
   logic [6:0]            pick_queue;
   logic                  walk_start;
@@ -359,6 +360,7 @@
     .deq_queue     (deq_head_queue),
     .credit_remove (credit_event),
     .credit_queue  (credit_event_queue),
+    .hold          (flush_hold),
     .pick_valid    (pick_valid),
     .pick_index    (pick_index),
     .pick_queue    (pick_queue),
@@ -691,6 +693,7 @@
     .age_limit      (age_limit),
     .starve_window  (starve_window),
     .aging_enable   (aging_enable),
+    .flush_hold     (flush_hold),
     .init_done      (init_done),
     .entries_in_use (entries_in_use),
     .flush_done     (walk_report_grant),
--- a/rtl/slice/voq_slice_regs.sv
+++ b/rtl/slice/voq_slice_regs.sv
@@ -15,6 +15,8 @@
   output logic [14:0] age_limit,
   output logic [14:0] starve_window,
   output logic        aging_enable,
+  // pending-flush list
+  output logic        flush_hold,
   // status
   input  logic        init_done,
   input  logic [5:0]  entries_in_use,
@@ -79,11 +81,13 @@
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       aging_enable <= 1'b0;
+      flush_hold <= 1'b0;
       flushes <= '0;
       rejects <= '0;
     end else begin
       if (write_enable && reg_addr == 6'h20) begin
         aging_enable <= reg_wdata[0];
+        flush_hold <= reg_wdata[1];
       end
       if (flush_done) begin
         flushes <= flushes + 16'd1;
@@ -102,7 +106,7 @@
       2'b01: read_value = {1'b0, starve_windows[reg_addr[3:0]]};
       2'b10: begin
         case (reg_addr[3:0])
-          4'h0: read_value = {15'd0, aging_enable};
+          4'h0: read_value = {14'd0, flush_hold, aging_enable};
           4'h1: read_value = {9'd0, entries_in_use, init_done};
           4'h2: read_value = flushes;
           4'h3: read_value = rejects;
