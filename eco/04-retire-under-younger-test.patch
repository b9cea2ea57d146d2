--- a/tb/sdu_tb.sv
+++ b/tb/sdu_tb.sv
@@ -2205,6 +2205,69 @@
     end
   endtask
 
+  // A slice reports an epoch drained once its close token is in and it holds no buffer of
+  // that epoch, whatever buffers of younger epochs it holds. With the epoch limit at 2, the
+  // older epoch's last buffer waits for its acknowledgment in the slice while the next epoch
+  // takes every other buffer, whose acknowledgments the L2 then holds. Once the older buffer
+  // is written, the older epoch must retire, so that a fence can open a third epoch. The
+  // older buffer sits in entry 0 in the first eight rounds and in entry 1 in the next eight,
+  // and each round starts three epochs after the last, so every buffer holds the next epoch
+  // while each epoch number drains.
+  task automatic case_retire_under_younger(int slice);
+    bit [39:0] first;
+    bit [39:0] older;
+    bit [39:0] younger [$];
+    longint received;
+    longint passed;
+    longint start;
+    step($sformatf("each epoch retires while the next one holds every other buffer of slice %0d unacknowledged", slice));
+    set_limit(REG_LIMIT_EPOCHS, LIMIT_EPOCHS_MIN);
+    for (int round = 0; round < 2 * EPOCHS; round++) begin
+      wait_idle();
+      if (round >= EPOCHS) begin
+        first = fresh_line(slice);
+        store(first, 0, 8'hff, 0);
+      end
+      older = fresh_line(slice);
+      l2.hold(older);
+      store(older, random.below(8), random_mask(), 0);
+      if (round >= EPOCHS) begin
+        start = cycle;
+        while (reference.pending_count(first) != 0) begin
+          tick(start, 2000, "the write of the line before the older one");
+        end
+      end
+      younger.delete();
+      for (int i = 0; i < LB_ENTRIES - 1; i++) begin
+        younger.push_back(fresh_line(slice));
+        l2.hold(younger[i]);
+        store(younger[i], random.below(8), random_mask(), i == 0);
+      end
+      wait_sent();
+      l2.release_line(older, cycle);
+      start = cycle;
+      while (reference.pending_count(older) != 0) begin
+        tick(start, 2000, "the write of the older epoch's last buffer");
+      end
+      settle(COMMIT_CREDITS);
+      received = core.credits_received;
+      fence_only();
+      settle(COMMIT_CREDITS);
+      passed = core.credits_received - received;
+      if (passed != 1) begin
+        sdu_tb_log::error($sformatf("round %0d: %0d slots left the commit buffer for the fence after epoch %0d, expected 1, with the older epoch written and the next one in every other buffer of slice %0d",
+                                    round, passed, (core.unit_epoch() + 6) % 8, slice));
+      end
+      foreach (younger[i]) begin
+        l2.release_line(younger[i], cycle);
+      end
+      wait_idle();
+      fence_only();
+    end
+    restore_limits();
+    wait_idle();
+  endtask
+
   task automatic test_hazards();
     watchdog = 80000;
     power_on();
@@ -2226,6 +2289,9 @@
     case_pick_order();
     case_entry_reuse();
     case_unreleased_merge();
+    for (int slice = 0; slice < 4; slice++) begin
+      case_retire_under_younger(slice);
+    end
     finish_run();
   endtask
 
