--- a/tb/sdu_tb.sv
+++ b/tb/sdu_tb.sv
@@ -2472,6 +2472,123 @@
     finish_run();
   endtask
 
+  // l2 request order with one request credit per lane
+
+  // Three epochs of new lines are committed at full rate. A store reaches the
+  // tracker's entries well within ORDER_SETTLE_CYCLES of its commit, so from then
+  // on every request is waiting, and a request may leave only when no request of
+  // an older epoch is still waiting.
+  localparam int ORDER_SETTLE_CYCLES = 32;
+
+  task automatic l2_order_round(input bit check_order, output longint release_wait);
+    int counts [3];
+    bit [39:0] lines [$];
+    int epochs [$];
+    longint fences_before;
+    longint fence_cycle;
+    longint commit_end;
+    longint settled;
+    longint completed;
+    longint start;
+    longint sent;
+    int late;
+    int violations;
+    string first;
+    counts = '{12, 10, 10};
+    wait_idle();
+    fences_before = core.fences;
+    for (int epoch = 0; epoch < 3; epoch++) begin
+      for (int i = 0; i < counts[epoch]; i++) begin
+        lines.push_back(fresh_line(i % 4));
+        epochs.push_back(epoch);
+        store(lines[lines.size() - 1], i % 8, 8'hff, epoch != 0 && i == 0);
+      end
+    end
+    fence_only();
+
+    // fence of the second epoch, end of the commits, last ack of the first epoch
+    fence_cycle = -1;
+    commit_end = -1;
+    start = cycle;
+    forever begin
+      completed = 0;
+      for (int i = 0; i < counts[0]; i++) begin
+        if (!l2.last_ack_cycle.exists(lines[i])) begin
+          completed = -1;
+          break;
+        end
+        if (l2.last_ack_cycle[lines[i]] > completed) begin
+          completed = l2.last_ack_cycle[lines[i]];
+        end
+      end
+      if (completed >= 0 && commit_end >= 0) begin
+        break;
+      end
+      tick(start, 3000, "the acknowledgments of the oldest epoch");
+      if (fence_cycle < 0 && core.fences > fences_before) begin
+        fence_cycle = cycle;
+      end
+      if (commit_end < 0 && core.queue.size() == 0) begin
+        commit_end = cycle;
+      end
+    end
+    release_wait = completed - fence_cycle;
+    sdu_tb_log::note($sformatf("fence at cycle %0d, oldest epoch acknowledged at %0d: %0d cycles",
+                               fence_cycle, completed, release_wait));
+    wait_idle();
+
+    // every request that left after the settling time, against each older epoch
+    if (check_order) begin
+      settled = commit_end + ORDER_SETTLE_CYCLES;
+      violations = 0;
+      foreach (lines[j]) begin
+        sent = l2.request_cycle[lines[j]];
+        if (sent < settled) begin
+          continue;
+        end
+        late = 0;
+        foreach (lines[i]) begin
+          if (epochs[i] < epochs[j] && l2.request_cycle[lines[i]] > sent) begin
+            late++;
+          end
+        end
+        if (late != 0) begin
+          if (violations == 0) begin
+            first = $sformatf("%s of epoch +%0d at cycle %0d, with %0d requests of older epochs still waiting",
+                              sdu_tb_reference::line_text(lines[j]), epochs[j], sent, late);
+          end
+          violations++;
+        end
+      end
+      if (violations != 0) begin
+        sdu_tb_log::error($sformatf("%0d requests left ahead of an older epoch's, the first %s", violations, first));
+      end
+    end
+  endtask
+
+  task automatic test_l2_order();
+    longint low_wait;
+    longint ample_wait;
+    watchdog = 30000;
+    quiet_models();
+    l2.initial_credits[0] = 1;
+    l2.initial_credits[1] = 1;
+    power_on();
+    l2.credit_on_ack = 1;
+    step("L2 order: three epochs of new lines, one request credit per lane, credits back with the acks");
+    l2_order_round(1, low_wait);
+    l2.credit_on_ack = 0;
+    l2.extra_credit[0] = 14;
+    l2.extra_credit[1] = 14;
+    wait_cycles(40);
+    step("L2 order: the same traffic with fifteen request credits per lane");
+    l2_order_round(0, ample_wait);
+    sdu_tb_log::note($sformatf("release wait %0d cycles with one credit per lane, %0d with fifteen",
+                               low_wait, ample_wait));
+    $display("FIGURE low_credit_release_delay_cycles %0d", low_wait - ample_wait);
+    finish_run();
+  endtask
+
   task automatic run_test();
     case (test_name)
       "workload": test_workload();
@@ -2483,6 +2600,7 @@
       "resets": test_resets();
       "hazards": test_hazards();
       "model": test_model();
+      "l2_order": test_l2_order();
       default: begin
         $display("ERROR: unknown test %s", test_name);
         finish_fail();
--- a/tb/sdu_tb_l2.sv
+++ b/tb/sdu_tb_l2.sv
@@ -84,6 +84,7 @@
   int slice_requests [4];
   longint line_requests [bit [39:0]];
   longint last_ack_cycle [bit [39:0]];
+  longint request_cycle [bit [39:0]];
   bit [39:0] last_response_line;
   longint last_response_cycle;
   int last_response_pending;
@@ -300,6 +301,7 @@
       request.due = cycle + latency - 1;
       requests.push_back(request);
       outstanding[request.id] = 1;
+      request_cycle[request.line] = cycle;
       if (trace) begin
         sdu_tb_log::note($sformatf("l2 request %0d.%0d lane %0d %s", request.id[8:6], request.id[5:0], lane,
                                    sdu_tb_reference::line_text(request.line)));
