diff -ru a/tb/bench.mk b/tb/bench.mk
--- a/tb/bench.mk	2026-12-22 00:36:58.263105417 +0000
+++ b/tb/bench.mk	2026-12-22 00:37:25.289272373 +0000
@@ -12,7 +12,7 @@
 
 # one run per entry, plusargs separated by commas
 BENCH_RUNS := test=workload test=new_line test=latency test=random,seed=1 test=random,seed=2 \
-              test=limits test=errors test=resets test=hazards test=model test=l2_order
+              test=limits test=errors test=resets test=hazards test=model test=l2_order test=stream
 
 .PHONY: bench bench-build
 
diff -ru a/tb/sdu_tb.sv b/tb/sdu_tb.sv
--- a/tb/sdu_tb.sv	2026-12-22 00:36:58.263394556 +0000
+++ b/tb/sdu_tb.sv	2026-12-22 00:41:02.424832240 +0000
@@ -2681,6 +2681,54 @@
     finish_run();
   endtask
 
+  // a long stream of stores to one line is written while the stream still arrives
+
+  task automatic stream_one_line(input int slice, input int stores);
+    bit [39:0] line;
+    longint start;
+    longint beats;
+    line = fresh_line(slice);
+    reference.watch_line = line;
+    reference.watch_armed = 1;
+    reference.watch_cycle = -1;
+    beats = banks[slice].beats;
+    for (int i = 0; i < stores; i++) begin
+      store(line, random.below(8), random_mask(), 0);
+    end
+    start = cycle;
+    while (core.queue.size() != 0) begin
+      tick(start, 4 * stores, "the last slot of the stream");
+    end
+    beats = banks[slice].beats - beats;
+    if (reference.watch_cycle < 0) begin
+      sdu_tb_log::error($sformatf("%0d stores streamed to %s: the line was not written before the last slot left the core at cycle %0d",
+                                  stores, sdu_tb_reference::line_text(line), cycle));
+    end else if (beats < 3) begin
+      sdu_tb_log::error($sformatf("%0d stores streamed to %s: %0d beats before the last slot left the core, two writes at least expected",
+                                  stores, sdu_tb_reference::line_text(line), beats));
+    end else begin
+      sdu_tb_log::note($sformatf("%0d stores streamed to %s: first write at cycle %0d, %0d beats before the last slot at cycle %0d",
+                                 stores, sdu_tb_reference::line_text(line), reference.watch_cycle, beats, cycle));
+    end
+    reference.watch_armed = 0;
+    wait_idle();
+  endtask
+
+  task automatic test_stream();
+    watchdog = 40000;
+    power_on();
+    quiet_models();
+    for (int slice = 0; slice < 4; slice++) begin
+      step($sformatf("stream of stores to one line of slice %0d", slice));
+      stream_one_line(slice, 160);
+    end
+    banks[2].stall_per_mille = 150;
+    step("stream of stores to one line of slice 2 under bank stalls");
+    stream_one_line(2, 160);
+    banks[2].stall_per_mille = 0;
+    finish_run();
+  endtask
+
   task automatic run_test();
     case (test_name)
       "workload": test_workload();
@@ -2693,6 +2741,7 @@
       "hazards": test_hazards();
       "model": test_model();
       "l2_order": test_l2_order();
+      "stream": test_stream();
       default: begin
         $display("ERROR: unknown test %s", test_name);
         finish_fail();
