diff -ru a/rtl/sdu_slice.sv b/rtl/sdu_slice.sv
--- a/rtl/sdu_slice.sv	2026-12-22 00:36:58.261485361 +0000
+++ b/rtl/sdu_slice.sv	2026-12-22 00:37:04.237124809 +0000
@@ -136,9 +136,15 @@
   logic [2:0]                credits;
   logic                      store;
   logic                      store_prepare;
+  logic [3:0]                owned_joins;
+  logic                      join_limit;
+
+  // A stream of stores that join an owned buffer would hold back the buffer's write for as long as it
+  // lasts. After 15 such joins the next store therefore waits until the bank stage selects a write.
+  assign join_limit = &owned_joins;
 
   assign store_prepare = head_present && head_store;
-  assign store_waits = store_prepare && !(queue_room && (hit || buffer_room));
+  assign store_waits = store_prepare && !(queue_room && !join_limit && (hit || buffer_room));
   assign item_out = (|head_close) || (head_store && !hit);
 
   // a credit returned in this cycle is spent at once, so four credits carry one item a cycle
@@ -282,6 +288,15 @@
     .bank_ready(bank_ready)
   );
 
+  // joins into owned buffers since the last write selection
+  always_ff @(posedge clk) begin
+    if (!reset_n || select_valid) begin
+      owned_joins <= '0;
+    end else if (store && hit_owned) begin
+      owned_joins <= owned_joins + 4'd1;
+    end
+  end
+
   // requests and close tokens, one item per credit
   always_ff @(posedge clk) begin
     if (!reset_n) begin
