--- a/tb/sdu_tb.sv
+++ b/tb/sdu_tb.sv
@@ -2474,14 +2474,14 @@
 
   // l2 request order with one request credit per lane
 
-  // Three epochs of new lines are committed at full rate. A store reaches the
+  // Epochs of new lines are committed at full rate. A store reaches the
   // tracker's entries well within ORDER_SETTLE_CYCLES of its commit, so from then
   // on every request is waiting, and a request may leave only when no request of
   // an older epoch is still waiting.
   localparam int ORDER_SETTLE_CYCLES = 32;
 
-  task automatic l2_order_round(input bit check_order, output longint release_wait);
-    int counts [3];
+  task automatic l2_order_round(input bit check_order, input int counts [$], input bit close_last,
+                                input bit hold_oldest, output longint release_wait);
     bit [39:0] lines [$];
     int epochs [$];
     longint fences_before;
@@ -2494,17 +2494,21 @@
     int late;
     int violations;
     string first;
-    counts = '{12, 10, 10};
     wait_idle();
     fences_before = core.fences;
-    for (int epoch = 0; epoch < 3; epoch++) begin
+    for (int epoch = 0; epoch < counts.size(); epoch++) begin
       for (int i = 0; i < counts[epoch]; i++) begin
         lines.push_back(fresh_line(i % 4));
         epochs.push_back(epoch);
+        if (hold_oldest && lines.size() == 1) begin
+          l2.hold(lines[0]);
+        end
         store(lines[lines.size() - 1], i % 8, 8'hff, epoch != 0 && i == 0);
       end
     end
-    fence_only();
+    if (close_last) begin
+      fence_only();
+    end
 
     // fence of the second epoch, end of the commits, last ack of the first epoch
     fence_cycle = -1;
@@ -2524,6 +2528,16 @@
       if (completed >= 0 && commit_end >= 0) begin
         break;
       end
+      // a held acknowledgment keeps the first epoch the oldest until every other request has left
+      if (hold_oldest && l2.hold_until[lines[0]] > cycle) begin
+        sent = 0;
+        foreach (lines[i]) begin
+          sent += (i != 0 && l2.request_cycle.exists(lines[i])) ? 1 : 0;
+        end
+        if (sent == lines.size() - 1) begin
+          l2.release_line(lines[0], cycle);
+        end
+      end
       tick(start, 3000, "the acknowledgments of the oldest epoch");
       if (fence_cycle < 0 && core.fences > fences_before) begin
         fence_cycle = cycle;
@@ -2568,6 +2582,7 @@
 
   task automatic test_l2_order();
     longint low_wait;
+    longint wrap_wait;
     longint ample_wait;
     watchdog = 30000;
     quiet_models();
@@ -2576,13 +2591,24 @@
     power_on();
     l2.credit_on_ack = 1;
     step("L2 order: three epochs of new lines, one request credit per lane, credits back with the acks");
-    l2_order_round(1, low_wait);
+    l2_order_round(1, '{12, 10, 10}, 1, 0, low_wait);
+
+    // Eight epochs in flight from epoch 3, whose first line's acknowledgment the L2 holds until
+    // every other request has left: epoch 3 stays the oldest, and the youngest epochs, 1 and 2,
+    // have the most requests, so an order that misjudges the age of wrapped epoch numbers
+    // sends them first. The round leaves its last epoch open, and the next round takes the
+    // same traffic from it, epoch 2, so that the oldest epoch's index is 3 and then 2.
+    for (int round = 0; round < 2; round++) begin
+      step($sformatf("L2 order: eight epochs of new lines from epoch %0d, the oldest held, one request credit per lane",
+                     core.unit_epoch()));
+      l2_order_round(1, '{2, 2, 2, 2, 2, 2, 8, 8}, 0, 1, wrap_wait);
+    end
     l2.credit_on_ack = 0;
     l2.extra_credit[0] = 14;
     l2.extra_credit[1] = 14;
     wait_cycles(40);
-    step("L2 order: the same traffic with fifteen request credits per lane");
-    l2_order_round(0, ample_wait);
+    step("L2 order: the three epochs again with fifteen request credits per lane");
+    l2_order_round(0, '{12, 10, 10}, 1, 0, ample_wait);
     sdu_tb_log::note($sformatf("release wait %0d cycles with one credit per lane, %0d with fifteen",
                                low_wait, ample_wait));
     $display("FIGURE low_credit_release_delay_cycles %0d", low_wait - ample_wait);
