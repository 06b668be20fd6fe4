--- a/rtl/gpe_order.sv
+++ b/rtl/gpe_order.sv
@@ -684,10 +684,14 @@
   logic [HOLD_DEPTH-1:0]                slot_oldest;
   logic [TIME_W-1:0]                    oldest_start_next;
 
-  // Oldest held gate; frame loads carry no start time
+  // Oldest held gate that stays past this cycle; frame loads carry no
+  // start time. A gate issued now is in its queue before the lanes see a
+  // value formed without it, and a gate entering a slot is bounded by the
+  // highest start until the next cycle. Gates behind a held gate, each a
+  // cycle in a slot, so trail no further than gates that issue at once.
   always_comb begin
     for (int e = 0; e < HOLD_DEPTH; e++) begin
-      slot_timed[e] = slot_valid[e] & (slot_op[e] != OP_LOAD);
+      slot_timed[e] = slot_valid[e] & !slot_pick[e] & (slot_op[e] != OP_LOAD);
     end
     for (int e = 0; e < HOLD_DEPTH; e++) begin
       slot_oldest[e] = slot_timed[e];
@@ -821,8 +825,9 @@
     release_start   <= release_first ? rec_start : release_moved;
   end
 
-  // Delay to the lanes, so that every gate issued before a value was
-  // formed is in its queue when the lanes see that value
+  // Delay to the lanes. A gate that issues in the cycle in which a value is
+  // formed reaches its queue in the cycle in which the lanes first see that
+  // value, so no later pulse of its lane is released ahead of it.
   localparam int RELEASE_STAGES = RELEASE_DELAY - 3;
 
   logic [RELEASE_STAGES-1:0][TIME_W-1:0]  release_pipe;
@@ -855,7 +860,9 @@
       same_frame_seen <= 1'b0;
       clear_seen      <= 1'b0;
     end else begin
-      same_frame_seen <= rec_valid & record_same_frame;
+      // Counted as the gate leaves the record stage, which it may not do
+      // at once
+      same_frame_seen <= rec_pop & record_same_frame;
       clear_seen      <= clear_errors;
     end
   end
