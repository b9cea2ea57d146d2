--- a/rtl/sdu_tracker.sv
+++ b/rtl/sdu_tracker.sv
@@ -133,6 +133,7 @@
 
   // acceptance and bank offers
   logic [EPOCHS-1:0]                        released_mask;
+  logic [EPOCHS-1:0]                        oldest_mask;
   logic [BANKS-1:0]                         candidate_valid;
   logic [BANKS-1:0]                         free_any;
   logic [BANKS-1:0][BANK_COUNT_WIDTH-1:0]   bank_unreleased;
@@ -206,6 +207,9 @@
 
   // pending-line banks
   logic [BANKS-1:0]                         send_ready;
+  logic [BANKS-1:0]                         send_ordered;
+  logic [BANKS-1:0]                         wait_valid;
+  logic [BANKS-1:0][EPOCH_WIDTH-1:0]        wait_epoch;
   logic [BANKS-1:0]                         send_confirm;
   logic [BANKS-1:0][BANK_INDEX_WIDTH-1:0]   send_index;
   logic [BANKS-1:0][EPOCH_WIDTH-1:0]        send_epoch;
@@ -231,6 +235,7 @@
       .rst_n(reset_n),
       .scan_mode(scan_mode),
       .released(released_mask),
+      .oldest(oldest_mask),
       .write_enable(bank_write[bank]),
       .write_epoch(write_epoch[bank]),
       .write_buffer(write_buffer[bank]),
@@ -239,6 +244,9 @@
       .free_any(free_any[bank]),
       .write_expected(bank_expected[bank]),
       .send_ready(send_ready[bank]),
+      .send_ordered(send_ordered[bank]),
+      .wait_valid(wait_valid[bank]),
+      .wait_epoch(wait_epoch[bank]),
       .send_confirm(send_confirm[bank]),
       .send_index(send_index[bank]),
       .send_epoch(send_epoch[bank]),
@@ -317,7 +325,8 @@
     .close(head_close),
     .drained(drained_q),
     .released(released_mask),
-    .retired(retired)
+    .retired(retired),
+    .oldest(oldest_mask)
   );
 
   assign released = released_mask;
@@ -334,7 +343,11 @@
     .rst_n(reset_n),
     .scan_mode(scan_mode),
     .agent_seen(agent_seen_q),
+    .oldest(oldest_mask),
     .bank_ready(send_ready),
+    .bank_ordered(send_ordered),
+    .bank_wait_valid(wait_valid),
+    .bank_wait_epoch(wait_epoch),
     .bank_confirm(send_confirm),
     .bank_index(send_index),
     .bank_epoch(send_epoch),
--- a/rtl/sdu_tracker_bank.sv
+++ b/rtl/sdu_tracker_bank.sv
@@ -7,6 +7,7 @@
   input  logic                                 rst_n,
   input  logic                                 scan_mode,
   input  logic [EPOCHS-1:0]                    released,
+  input  logic [EPOCHS-1:0]                    oldest,
 
   // allocation of the candidate entry
   input  logic                                 write_enable,
@@ -19,6 +20,9 @@
   // request to the l2
   input  logic                                 write_expected,
   output logic                                 send_ready,
+  output logic                                 send_ordered,
+  output logic                                 wait_valid,
+  output logic [EPOCH_WIDTH-1:0]               wait_epoch,
   output logic                                 send_confirm,
   output logic [$clog2(ENTRIES)-1:0]           send_index,
   output logic [EPOCH_WIDTH-1:0]               send_epoch,
@@ -64,6 +68,9 @@
   logic [ENTRIES-1:0]        holding_q;
   logic [ENTRIES-1:0]        candidate_q;
   logic [ENTRIES-1:1]        send_mask_q;
+  logic [ENTRIES-1:0]        class_q;
+  logic                      class_valid_q;
+  logic [EPOCH_WIDTH-1:0]    class_epoch_q;
 
   logic [ENTRIES-1:0] free;
   logic [ENTRIES-1:0] to_send;
@@ -114,27 +121,94 @@
   assign free_any = |(free | done);
   assign allocate = write_enable ? candidate_q : '0;
 
-  // round-robin pick of a waiting request, else the entry allocated in this cycle
+  // Waiting requests of the oldest epoch with one in this bank form its class, which is
+  // found from the registers of the cycle before, so that the search stays off the send
+  // path. An entry allocated in that cycle joins the class, and one sent in it drops out.
+  function automatic logic [EPOCHS-1:0] rotate_down(input logic [EPOCHS-1:0] vector, input logic [EPOCHS-1:0] start);
+    logic [2*EPOCHS-1:0] doubled;
+    logic [EPOCHS-1:0] result;
+    doubled = {vector, vector};
+    result = '0;
+    for (int shift = 0; shift < EPOCHS; shift++) begin
+      result |= start[shift] ? doubled[shift +: EPOCHS] : '0;
+    end
+    return result;
+  endfunction
+
+  function automatic logic [EPOCHS-1:0] rotate_up(input logic [EPOCHS-1:0] vector, input logic [EPOCHS-1:0] start);
+    logic [2*EPOCHS-1:0] doubled;
+    logic [EPOCHS-1:0] result;
+    doubled = {vector, vector};
+    result = '0;
+    for (int shift = 0; shift < EPOCHS; shift++) begin
+      result |= start[shift] ? doubled[EPOCHS - shift +: EPOCHS] : '0;
+    end
+    return result;
+  endfunction
+
+  logic [ENTRIES-1:0] class_members;
+  logic [EPOCHS-1:0]  class_present;
+  logic [EPOCHS-1:0]  class_rotated;
+  logic [EPOCHS-1:0]  class_hot;
+  logic [ENTRIES-1:0] class_d;
+  logic [EPOCH_WIDTH-1:0] class_epoch_d;
+
+  assign class_members = to_send | (write_expected ? candidate_q : '0);
+
+  always_comb begin
+    class_present = '0;
+    for (int entry = 0; entry < ENTRIES; entry++) begin
+      class_present |= to_send[entry] ? epoch_hot[entry] : '0;
+    end
+    class_present |= write_expected ? (EPOCHS'(1) << write_epoch) : '0;
+  end
+
+  assign class_rotated = rotate_down(class_present, oldest);
+  assign class_hot = rotate_up(class_rotated & (~class_rotated + EPOCHS'(1)), oldest);
 
-  // a new entry is offered to the lanes before its acceptance is known and
-  // confirmed late, to keep the acceptance off the lane selection
+  always_comb begin
+    class_epoch_d = '0;
+    for (int epoch = 0; epoch < EPOCHS; epoch++) begin
+      class_epoch_d |= class_hot[epoch] ? EPOCH_WIDTH'(epoch) : '0;
+    end
+    for (int entry = 0; entry < ENTRIES; entry++) begin
+      class_d[entry] = to_send[entry] && |(epoch_hot[entry] & class_hot);
+    end
+    for (int entry = 0; entry < ENTRIES; entry++) begin
+      class_d[entry] |= write_expected && candidate_q[entry] && class_hot[write_epoch];
+    end
+  end
+
+  // Round-robin pick among the class, else the entry allocated in this cycle. A new entry is
+  // offered to the lanes before its acceptance is known and confirmed late, to keep the
+  // acceptance off the lane selection. When the class has just been sent, another waiting
+  // request is offered without order, which the lanes take only with credits to spare.
   logic               queued;
+  logic               class_waiting;
+  logic [ENTRIES-1:0] eligible;
   logic [ENTRIES-1:0] after_last;
   logic [ENTRIES-1:1] above;
   logic [ENTRIES-1:0] queued_pick;
   logic [ENTRIES-1:0] send_pick;
 
   assign queued = |to_send;
-  assign after_last = to_send & {send_mask_q, 1'b0};
+  assign class_waiting = |(to_send & class_q);
+  assign eligible = class_waiting ? (to_send & class_q) : to_send;
+  assign after_last = eligible & {send_mask_q, 1'b0};
   for (genvar entry = 1; entry < ENTRIES; entry++) begin : g_above
     assign above[entry] = |send_pick[entry-1:0];
   end
-  assign queued_pick = (after_last != '0) ? lowest(after_last) : lowest(to_send);
+  assign queued_pick = (after_last != '0) ? lowest(after_last) : lowest(eligible);
   assign send_pick = queued ? queued_pick : candidate_q;
   assign send_ready = queued | write_expected;
   assign send_confirm = queued | write_enable;
   assign sent = (send_taken && send_confirm) ? send_pick : '0;
 
+  // the oldest epoch that waits here, for the lanes' order
+  assign send_ordered = queued ? class_waiting : 1'b1;
+  assign wait_valid = queued ? class_valid_q : write_expected;
+  assign wait_epoch = queued ? class_epoch_q : write_epoch;
+
   always_comb begin
     send_index = '0;
     send_epoch = queued ? '0 : write_epoch;
@@ -241,9 +315,15 @@
       holding_q <= '0;
       candidate_q <= '0;
       send_mask_q <= '0;
+      class_q <= '0;
+      class_valid_q <= 1'b0;
+      class_epoch_q <= '0;
     end else begin
       holding_q <= holding_next;
       candidate_q <= candidate_d;
+      class_q <= class_d;
+      class_valid_q <= |class_present;
+      class_epoch_q <= class_epoch_d;
       if (send_taken) begin
         send_mask_q <= above;
       end
--- a/rtl/sdu_tracker_epochs.sv
+++ b/rtl/sdu_tracker_epochs.sv
@@ -16,7 +16,8 @@
   input  logic [SLICES-1:0][EPOCHS-1:0]      drained,
 
   output logic [EPOCHS-1:0]                  released,
-  output logic [EPOCHS-1:0]                  retired
+  output logic [EPOCHS-1:0]                  retired,
+  output logic [EPOCHS-1:0]                  oldest
 );
 
   localparam int COUNT_WIDTH = PENDING_INDEX_WIDTH;
@@ -103,6 +104,8 @@
     end
   end
 
+  assign oldest = oldest_q;
+
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       count_q <= '0;
--- a/rtl/sdu_tracker_send.sv
+++ b/rtl/sdu_tracker_send.sv
@@ -8,9 +8,13 @@
   input  logic                                           rst_n,
   input  logic                                           scan_mode,
   input  logic                                           agent_seen,
+  input  logic [EPOCHS-1:0]                              oldest,
 
   // one candidate request per bank
   input  logic [BANKS-1:0]                               bank_ready,
+  input  logic [BANKS-1:0]                               bank_ordered,
+  input  logic [BANKS-1:0]                               bank_wait_valid,
+  input  logic [BANKS-1:0][EPOCH_WIDTH-1:0]              bank_wait_epoch,
   input  logic [BANKS-1:0]                               bank_confirm,
   input  logic [BANKS-1:0][$clog2(BANK_ENTRIES)-1:0]     bank_index,
   input  logic [BANKS-1:0][EPOCH_WIDTH-1:0]              bank_epoch,
@@ -39,54 +43,87 @@
     end
   end
 
-  // first two ready banks in round-robin order from start_q
-  function automatic logic [BANKS-1:0] rotate_down(input logic [BANKS-1:0] vector, input logic [BANKS-1:0] start);
-    logic [2*BANKS-1:0] doubled;
-    logic [BANKS-1:0] result;
-    doubled = {vector, vector};
-    result = '0;
-    for (int shift = 0; shift < BANKS; shift++) begin
-      if (start[shift]) begin
-        result = doubled[shift +: BANKS];
-      end
+  // Banks are ranked by the age of their offer's epoch, counted from the oldest epoch in
+  // flight, then in round-robin order from start_q. An offer without order ranks last.
+  logic [EPOCH_WIDTH-1:0]             oldest_index;
+  logic [BANKS-1:0][EPOCH_WIDTH:0]    rank;
+  logic [BANKS-1:0][EPOCH_WIDTH-1:0]  age;
+  logic [BANKS-1:0][BANKS-1:0]        ahead;
+  logic [BANKS-1:0]                   is_oldest;
+
+  always_comb begin
+    oldest_index = '0;
+    for (int epoch = 0; epoch < EPOCHS; epoch++) begin
+      oldest_index |= oldest[epoch] ? EPOCH_WIDTH'(epoch) : '0;
+    end
+    for (int bank = 0; bank < BANKS; bank++) begin
+      age[bank] = bank_wait_epoch[bank] - oldest_index;
+      rank[bank] = bank_ordered[bank] ? {1'b0, age[bank]} : {1'b1, EPOCH_WIDTH'(0)};
+    end
+  end
+
+  function automatic int turn(input int bank, input logic [BANKS-1:0] start);
+    int first_bank;
+    first_bank = 0;
+    for (int index = 0; index < BANKS; index++) begin
+      first_bank = start[index] ? index : first_bank;
     end
-    return result;
+    return (bank - first_bank + BANKS) % BANKS;
   endfunction
 
-  function automatic logic [BANKS-1:0] rotate_up(input logic [BANKS-1:0] vector, input logic [BANKS-1:0] start);
-    logic [2*BANKS-1:0] doubled;
-    logic [BANKS-1:0] result;
-    doubled = {vector, vector};
-    result = '0;
-    for (int shift = 0; shift < BANKS; shift++) begin
-      if (start[shift]) begin
-        result = doubled[BANKS - shift +: BANKS];
+  always_comb begin
+    for (int bank = 0; bank < BANKS; bank++) begin
+      is_oldest[bank] = bank_ordered[bank];
+      for (int other = 0; other < BANKS; other++) begin
+        ahead[bank][other] = rank[bank] < rank[other]
+                             || (rank[bank] == rank[other] && turn(bank, start_q) < turn(other, start_q));
+        if (bank_wait_valid[other] && age[other] < age[bank]) begin
+          is_oldest[bank] = 1'b0;
+        end
       end
     end
-    return result;
-  endfunction
+  end
 
-  logic [BANKS-1:0] ready_rotated;
-  logic [BANKS-1:0] first_rotated;
-  logic [BANKS-1:0] second_rotated;
+  // first and second ready banks in that order
   logic [BANKS-1:0] first;
   logic [BANKS-1:0] second;
 
-  assign ready_rotated = rotate_down(bank_ready, start_q);
-  assign first_rotated = ready_rotated & (~ready_rotated + BANKS'(1));
-  assign second_rotated = (ready_rotated & ~first_rotated) & (~(ready_rotated & ~first_rotated) + BANKS'(1));
-  assign first = rotate_up(first_rotated, start_q);
-  assign second = rotate_up(second_rotated, start_q);
+  always_comb begin
+    for (int bank = 0; bank < BANKS; bank++) begin
+      first[bank] = bank_ready[bank];
+      for (int other = 0; other < BANKS; other++) begin
+        if (other != bank && bank_ready[other] && !ahead[bank][other]) begin
+          first[bank] = 1'b0;
+        end
+      end
+    end
+    for (int bank = 0; bank < BANKS; bank++) begin
+      second[bank] = bank_ready[bank] && !first[bank];
+      for (int other = 0; other < BANKS; other++) begin
+        if (other != bank && bank_ready[other] && !first[other] && !ahead[bank][other]) begin
+          second[bank] = 1'b0;
+        end
+      end
+    end
+  end
 
-  // lane assignment by credit
+  // Lane assignment by credit. A lane's last credit is kept for the oldest waiting epoch,
+  // so that younger epochs cannot hold up its release while credits are few.
   logic [1:0]       lane_open;
+  logic [1:0]       lane_spare;
+  logic             first_lane0;
+  logic [BANKS-1:0] lane1_offer;
   logic [BANKS-1:0] lane_pick [2];
   logic [1:0]       lane_send;
 
   assign lane_open[0] = agent_seen && credit_q[0] != 4'd0;
   assign lane_open[1] = agent_seen && credit_q[1] != 4'd0;
-  assign lane_pick[0] = lane_open[0] ? first : '0;
-  assign lane_pick[1] = lane_open[1] ? (lane_open[0] ? second : first) : '0;
+  assign lane_spare[0] = credit_q[0] > 4'd1;
+  assign lane_spare[1] = credit_q[1] > 4'd1;
+  assign first_lane0 = lane_open[0] && (lane_spare[0] || |(first & is_oldest));
+  assign lane1_offer = first_lane0 ? second : first;
+  assign lane_pick[0] = first_lane0 ? first : '0;
+  assign lane_pick[1] = (lane_open[1] && (lane_spare[1] || |(lane1_offer & is_oldest))) ? lane1_offer : '0;
   assign lane_send[0] = |(lane_pick[0] & bank_confirm);
   assign lane_send[1] = |(lane_pick[1] & bank_confirm);
   assign bank_taken = lane_pick[0] | lane_pick[1];
