--- a/rtl/slice/voq_bank_arbiter.sv
+++ b/rtl/slice/voq_bank_arbiter.sv
@@ -25,6 +25,8 @@
   logic [1:0] walk_bank;
   logic       deq_clash;
   logic       walk_clash;
+  logic       walk_first;
+  logic [2:0] walk_losses [4];     // consecutive losses to dequeue fetch, per bank
   logic [1:0] deq_last_bank;
   logic [1:0] walk_last_bank;
 
@@ -34,9 +36,31 @@
   assign walk_bank = walk_chunk[1:0];
   assign deq_clash = link_write && (link_chunk == deq_chunk);
   assign walk_clash = link_write && (link_chunk == walk_chunk);
-  assign deq_grant = deq_request && !deq_clash;
+  // A walk that has lost its bank four cycles in a row takes it from dequeue fetch. To keep the walk
+  // loop short, the count is selected by the dequeue's bank (equal to the walk's where it matters),
+  // and a clash of the walk is not checked, so that it refuses both reads for one cycle.
+  assign walk_first = walk_request && (walk_bank == deq_bank) && walk_losses[deq_bank][2];
+  assign deq_grant = deq_request && !deq_clash && !walk_first;
   assign walk_grant = walk_request && !walk_clash && !(deq_grant && deq_bank == walk_bank);
 
+  // WALK LOSSES
+  // A count stops at four, since the walk then wins unless the linker writes its entry.
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      for (int b = 0; b < 4; b++) begin
+        walk_losses[b] <= '0;
+      end
+    end else begin
+      for (int b = 0; b < 4; b++) begin
+        if (!walk_request || walk_bank != 2'(b) || walk_grant) begin
+          walk_losses[b] <= '0;
+        end else if (!walk_clash) begin
+          walk_losses[b] <= walk_losses[b] + 3'd1;
+        end
+      end
+    end
+  end
+
   // BANK PINS
   always_comb begin
     for (int b = 0; b < 4; b++) begin
