diff -ru a/rtl/sdu_top_commit.sv b/rtl/sdu_top_commit.sv
--- a/rtl/sdu_top_commit.sv	2026-12-22 00:48:54.377469548 +0000
+++ b/rtl/sdu_top_commit.sv	2026-12-22 00:48:54.580879966 +0000
@@ -42,6 +42,7 @@
   logic [63:0]                       lane_data [2];
   logic [WORD_ADDR_WIDTH-1:0]        lane_addr [2];
   logic                              core_ready;
+  logic                              core_ready_before;
   logic [SLOT_WIDTH-1:0]             lane_slot [2];
   logic [CONTROL_WIDTH-1:0]          lane_control [2];
 
@@ -81,6 +82,12 @@
     end
   end
 
+  // cmt_core_ready counts only once it has been high in two successive cycles, so that a single-cycle
+  // pulse on it cannot start the credit return
+  always_ff @(posedge clk) begin
+    core_ready_before <= core_ready;
+  end
+
   for (genvar lane = 0; lane < 2; lane++) begin : g_lane
     always_ff @(posedge clk) begin
       lane_fence[lane] <= cmt_fence[lane];
@@ -194,7 +201,7 @@
       owed <= DEPTH_WIDTH'(COMMIT_DEPTH);
       held <= '0;
     end else begin
-      cmt_sdu_ready <= cmt_sdu_ready || (limits_current && core_ready);
+      cmt_sdu_ready <= cmt_sdu_ready || (limits_current && core_ready && core_ready_before);
       cmt_credit <= give;
       owed <= owed - DEPTH_WIDTH'(give[0]) - DEPTH_WIDTH'(give[1]) + DEPTH_WIDTH'(take_count);
       held <= held + DEPTH_WIDTH'(give[0]) + DEPTH_WIDTH'(give[1]) - DEPTH_WIDTH'(write_count);
