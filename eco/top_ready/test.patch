diff -ru a/tb/bench.mk b/tb/bench.mk
--- a/tb/bench.mk	2026-12-22 00:48:54.378122167 +0000
+++ b/tb/bench.mk	2026-12-22 00:49:12.131920677 +0000
@@ -12,7 +12,7 @@
 
 # one run per entry, plusargs separated by commas
 BENCH_RUNS := test=workload test=new_line test=latency test=random,seed=1 test=random,seed=2 \
-              test=limits test=errors test=resets test=hazards test=model test=l2_order
+              test=limits test=errors test=resets test=hazards test=model test=l2_order test=core_ready
 
 .PHONY: bench bench-build
 
diff -ru a/tb/sdu_tb.sv b/tb/sdu_tb.sv
--- a/tb/sdu_tb.sv	2026-12-22 00:48:54.378271413 +0000
+++ b/tb/sdu_tb.sv	2026-12-22 01:14:04.670081240 +0000
@@ -2681,6 +2681,65 @@
     finish_run();
   endtask
 
+  // a single-cycle pulse of cmt_core_ready before the core is ready starts nothing
+
+  task automatic expect_no_start(input string what);
+    longint start;
+    start = cycle;
+    while (core.ready_count < core.ready_delay) begin
+      @(posedge clk);
+      if (cmt_sdu_ready || cmt_credit != 0) begin
+        sdu_tb_log::error($sformatf("%s: cmt_sdu_ready %b and cmt_credit %b after a one-cycle pulse of cmt_core_ready %0d cycles out of reset, %0d cycles before the core is ready",
+                                    what, cmt_sdu_ready, cmt_credit, core.ready_pulse_count, core.ready_delay - core.ready_pulse_count));
+        finish_fail();
+      end
+      if (cycle - start > 4000) begin
+        sdu_tb_log::error($sformatf("%s: the core did not come out of reset", what));
+        finish_fail();
+      end
+    end
+    wait_ready(0);
+    check_status(what);
+  endtask
+
+  task automatic test_core_ready();
+    watchdog = 40000;
+
+    // the pulse comes once the limits have arrived, so that nothing else holds back cmt_sdu_ready
+    step("one-cycle pulse of cmt_core_ready after power-on");
+    core.ready_pulse_count = LIMIT_DELIVERY + 100;
+    core.ready_delay = LIMIT_DELIVERY + 300;
+    rst_n = 0;
+    presetn = 0;
+    wait_cycles(24);
+    apb_reset_release();
+    core_reset_release();
+    first_reset_done = 1;
+    expect_no_start("after power-on");
+
+    make_pool(2, 5);
+    busy_models(40, 10, 20);
+    start_traffic();
+    wait_cycles(1000);
+    traffic_on = 0;
+    wait_idle();
+    quiet_models();
+
+    step("one-cycle pulse of cmt_core_ready after a core reset");
+    core.ready_pulse_count = LIMIT_DELIVERY + 150;
+    core.ready_delay = LIMIT_DELIVERY + 160;
+    core_reset_assert();
+    wait_cycles(40);
+    core_reset_release();
+    expect_no_start("after a core reset");
+
+    core.ready_pulse_count = -1;
+    core.ready_delay = 3;
+    start_traffic();
+    wait_cycles(1000);
+    finish_run();
+  endtask
+
   task automatic run_test();
     case (test_name)
       "workload": test_workload();
@@ -2693,6 +2752,7 @@
       "hazards": test_hazards();
       "model": test_model();
       "l2_order": test_l2_order();
+      "core_ready": test_core_ready();
       default: begin
         $display("ERROR: unknown test %s", test_name);
         finish_fail();
diff -ru a/tb/sdu_tb_core.sv b/tb/sdu_tb_core.sv
--- a/tb/sdu_tb_core.sv	2026-12-22 00:48:54.378475372 +0000
+++ b/tb/sdu_tb_core.sv	2026-12-22 00:49:12.130471595 +0000
@@ -19,6 +19,7 @@
   longint slots_accepted;
   int ready_delay;
   int ready_count;
+  int ready_pulse_count;
   bit core_ready;
   longint core_ready_cycle;
   bit sdu_ready_seen;
@@ -52,6 +53,7 @@
     slots_accepted = 0;
     ready_delay = 3;
     ready_count = 0;
+    ready_pulse_count = -1;
     core_ready = 0;
     core_ready_cycle = 0;
     sdu_ready_seen = 0;
@@ -164,7 +166,7 @@
       core_ready = 1;
       core_ready_cycle = cycle;
     end
-    drive_core_ready = core_ready;
+    drive_core_ready = core_ready || ready_count == ready_pulse_count;
 
     if (sdu_ready && !sdu_ready_seen) begin
       if (!core_ready || core_ready_cycle >= cycle) begin
