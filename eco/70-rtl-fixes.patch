--- a/rtl/gpe_calib.sv
+++ b/rtl/gpe_calib.sv
@@ -36,6 +36,7 @@
   output logic                    rec_in_order,
   input  logic                    rec_pop,
   output logic [2:0]              upstream_gates,
+  output logic [2:0]              upstream_read,
 
   // Next-cycle enable of the calibration clock gate
   output logic                    calib_enable
@@ -249,21 +250,26 @@
   assign rec_start    = buffer_start[0];
   assign rec_in_order = buffer_in_order[0];
 
-  assign upstream_gates = 3'(skid_count) + 3'(address_valid) + 3'(read_valid) + 3'(buffer_count);
+  assign upstream_read  = 3'(address_valid) + 3'(read_valid) + 3'(buffer_count);
+  assign upstream_gates = 3'(skid_count) + upstream_read;
 
   // ------------------------------------------------------------------------
   // Calibration load
   // ------------------------------------------------------------------------
 
   logic       calib_load_start;
+  logic       discard_unread;
   logic [1:0] unread_leaving;
   logic [1:0] unread_start;
   logic [1:0] unread_next;
 
   // Gates already past the gate bus are read before the load lands, so
-  // they see the old record. At most three are unread.
-  assign unread_leaving = 2'(address_moves) + 2'(head_discard);
-  assign unread_start   = skid_count + 2'(address_valid) - unread_leaving;
+  // they see the old record. At most three are unread. A discard at the
+  // skid head counts only while the unread gates still reach into the skid
+  // buffer, since gates taken after the load started were never counted.
+  assign discard_unread = head_discard & (calib_load_ahead > 2'(address_valid));
+  assign unread_leaving = 2'(address_moves) + 2'(discard_unread);
+  assign unread_start   = skid_count + 2'(address_valid) - 2'(address_moves) - 2'(head_discard);
   assign unread_next    = (calib_load_ahead > unread_leaving) ? calib_load_ahead - unread_leaving : 2'd0;
 
   assign calib_load_start = load_req_seen & (load_kind_seen == LOAD_KIND_CALIBRATION) & !calib_load_waiting
--- a/rtl/gpe_lane.sv
+++ b/rtl/gpe_lane.sv
@@ -192,22 +192,28 @@
 
   logic               pop;
   logic               release_head;
+  logic [START_W-1:0] release_time_seen;
+  logic               release_valid_seen;
   logic               head_valid;
   logic [START_W-1:0] head_start;
   logic [63:0]        head_body;
+  logic               head_due;
 
   lane_queue #(
     .DEPTH (QUEUE_DEPTH)
   ) u_queue (
-    .clk          (clk_core),
-    .rst_n        (datapath_rst_n),
-    .insert       (carry_pulse[CARRY_STAGES-1]),
-    .insert_start (carry_start[CARRY_STAGES-1]),
-    .insert_body  ({phase, amplitude, carry_envelope[CARRY_STAGES-1], carry_duration[CARRY_STAGES-1]}),
-    .pop          (pop),
-    .head_valid   (head_valid),
-    .head_start   (head_start),
-    .head_body    (head_body)
+    .clk           (clk_core),
+    .rst_n         (datapath_rst_n),
+    .insert        (carry_pulse[CARRY_STAGES-1]),
+    .insert_start  (carry_start[CARRY_STAGES-1]),
+    .insert_body   ({phase, amplitude, carry_envelope[CARRY_STAGES-1], carry_duration[CARRY_STAGES-1]}),
+    .pop           (pop),
+    .release_time  (release_time_seen),
+    .release_valid (release_valid_seen),
+    .head_valid    (head_valid),
+    .head_start    (head_start),
+    .head_body     (head_body),
+    .head_due      (head_due)
   );
 
   // ------------------------------------------------------------------------
@@ -243,22 +249,24 @@
     .clk           (clk_core_free),
     .rst_n         (rst_core_n),
     .rst_wg_n      (rst_wg_n),
-    .release_time  (release_time),
-    .release_valid (release_valid),
-    .head_valid    (head_valid),
-    .head_start    (head_start),
-    .pop           (pop),
-    .release_head  (release_head),
-    .fifo_count    (fifo_count),
-    .fifo_room     (fifo_room),
-    .read_halted   (read_halted),
-    .read_cleared  (read_cleared),
-    .write_reset   (write_reset),
-    .write_clear   (write_clear),
-    .credit_return (credit_return),
-    .pulse_dropped (pulse_dropped),
-    .need_clock    (need_clock),
-    .wg_in_reset   (wg_in_reset)
+    .release_time       (release_time),
+    .release_valid      (release_valid),
+    .release_time_seen  (release_time_seen),
+    .release_valid_seen (release_valid_seen),
+    .head_valid         (head_valid),
+    .head_due           (head_due),
+    .pop                (pop),
+    .release_head       (release_head),
+    .fifo_count         (fifo_count),
+    .fifo_room          (fifo_room),
+    .read_halted        (read_halted),
+    .read_cleared       (read_cleared),
+    .write_reset        (write_reset),
+    .write_clear        (write_clear),
+    .credit_return      (credit_return),
+    .pulse_dropped      (pulse_dropped),
+    .need_clock         (need_clock),
+    .wg_in_reset        (wg_in_reset)
   );
 
 endmodule
--- a/rtl/gpe_order.sv
+++ b/rtl/gpe_order.sv
@@ -19,6 +19,7 @@
 
   // Gates between the gate bus and the record stage
   input  logic [2:0]                    upstream_gates,
+  input  logic [2:0]                    upstream_read,
   input  logic                          upstream_discard,
 
   // Frame load
@@ -131,9 +132,9 @@
   logic                                 oldest_valid;
   logic [START_W-1:0]                   bound_highest;
   logic                                 bound_valid;
-  logic                                 oldest_first;
-  logic [START_W-1:0]                   oldest_held;
-  logic [START_W-1:0]                   highest_held;
+  logic [START_W-1:0]                   candidate_start;
+  logic                                 candidate_near;
+  logic                                 candidate_far;
   logic                                 candidate_valid;
   logic [START_W-1:0]                   release_start;
   logic                                 release_formed;
@@ -595,12 +596,17 @@
   // ------------------------------------------------------------------------
 
   logic                                 frame_load_start;
+  logic                                 discard_ahead;
   logic [2:0]                           ahead_leaving;
   logic [2:0]                           ahead_start;
   logic [2:0]                           ahead_next;
 
-  assign ahead_leaving = 3'(rec_pop) + 3'(upstream_discard);
-  assign ahead_start   = upstream_gates - ahead_leaving;
+  // A discard at the skid head counts only while the gates ahead reach
+  // back past the upstream_read gates into the skid buffer, since gates
+  // taken after the load started were never counted.
+  assign discard_ahead = upstream_discard & (frame_load_ahead > upstream_read);
+  assign ahead_leaving = 3'(rec_pop) + 3'(discard_ahead);
+  assign ahead_start   = upstream_gates - 3'(rec_pop) - 3'(upstream_discard);
   assign ahead_next    = (frame_load_ahead > ahead_leaving) ? frame_load_ahead - ahead_leaving : 3'd0;
 
   assign frame_load_start = load_req_seen & (load_kind_seen == LOAD_KIND_FRAME) & !frame_load_waiting
@@ -701,16 +707,28 @@
     end
   end
 
-  // Three register stages: oldest held start and highest start, their
-  // compares, and the running maximum. The compares against the maximum
-  // hold only while it stays put, so it moves at most every second cycle
-  // and may trail the candidate by a cycle, which only delays releases.
-  logic move_to_oldest;
-  logic move_to_highest;
-  logic release_move;
+  // Three register stages: oldest held start and highest start, the
+  // candidate and its distance, and the release time. A held gate's start
+  // is never later than the highest start, so the oldest held start is the
+  // candidate while a timed gate is held; it may lie behind the release
+  // time (an order error). The distance holds only while the release time
+  // stays put, so it moves at most every second cycle and may trail the
+  // candidate by a cycle, which only delays releases.
+  //
+  // A move is shorter than a quarter of the range, or exactly a quarter
+  // toward a candidate farther ahead, because each lane marks its queued
+  // pulses by octant. An oldest held start two quarters or more ahead cannot
+  // be told from one behind, so the release time then waits for it to issue.
+  logic [START_W-1:0] candidate_next;
+  logic [1:0]         candidate_quarters;
+  logic               release_move;
+  logic               release_step;
 
-  assign release_move = candidate_valid
-                      & (!release_formed | (!release_moved & (oldest_first ? move_to_oldest : move_to_highest)));
+  assign candidate_next     = oldest_valid ? oldest_start : bound_highest;
+  assign candidate_quarters = start_quarters(release_start, candidate_next);
+
+  assign release_move = candidate_valid & (!release_formed | (!release_moved & (candidate_near | candidate_far)));
+  assign release_step = release_formed & candidate_far;
 
   always_ff @(posedge clk_core) begin
     if (!core_rst_n) begin
@@ -731,13 +749,15 @@
   always_ff @(posedge clk_core) begin
     oldest_start    <= oldest_start_next;
     bound_highest   <= highest_start;
-    oldest_first    <= oldest_valid & start_earlier(oldest_start, bound_highest);
-    move_to_oldest  <= start_earlier(release_start, oldest_start);
-    move_to_highest <= start_earlier(release_start, bound_highest);
-    oldest_held     <= oldest_start;
-    highest_held    <= bound_highest;
+    candidate_start <= candidate_next;
+    candidate_near  <= (candidate_quarters == 2'd0) & (candidate_next != release_start);
+    candidate_far   <= oldest_valid ? (candidate_quarters == 2'd1) : (candidate_quarters != 2'd0);
     if (release_move) begin
-      release_start <= oldest_first ? oldest_held : highest_held;
+      if (release_step) begin
+        release_start[START_W-1:START_W-2] <= release_start[START_W-1:START_W-2] + 2'd1;
+      end else begin
+        release_start <= candidate_start;
+      end
     end
   end
 
--- a/rtl/gpe_pkg.sv
+++ b/rtl/gpe_pkg.sv
@@ -136,4 +136,12 @@
     return (a != b) && !(a[START_W-1] ^ b[START_W-1] ^ borrow);
   endfunction
 
+  // Top two bits of (b - a) mod 2^48, the whole quarters of the range by
+  // which b lies ahead of a, built the same way
+  function automatic logic [1:0] start_quarters(input logic [START_W-1:0] a, input logic [START_W-1:0] b);
+    logic borrow;
+    borrow = b[START_W-3:0] < a[START_W-3:0];
+    return b[START_W-1:START_W-2] - a[START_W-1:START_W-2] - 2'(borrow);
+  endfunction
+
 endpackage
--- a/rtl/lane_ctrl.sv
+++ b/rtl/lane_ctrl.sv
@@ -13,9 +13,11 @@
   input  logic [START_W-1:0] release_time,
   input  logic               release_valid,
 
-  // Queue head
+  // Queue
+  output logic [START_W-1:0] release_time_seen,
+  output logic               release_valid_seen,
   input  logic               head_valid,
-  input  logic [START_W-1:0] head_start,
+  input  logic               head_due,
   output logic               pop,
   output logic               release_head,
 
@@ -67,6 +69,19 @@
     end
   end
 
+  assign release_time_seen  = release_time_q;
+  assign release_valid_seen = release_valid_q;
+
+  // The queue marks passed entries on its gated clock, so the clock is
+  // opened whenever the release time enters a new octant, also for a pulse
+  // still on its way to the queue. The top holds each value for two cycles
+  // or more, which covers the two cycles from need_clock to the edge.
+  logic octant_moves;
+
+  assign octant_moves = release_valid
+                     && (!release_valid_q
+                         || (release_time[START_W-1:START_W-3] != release_time_q[START_W-1:START_W-3]));
+
   // ------------------------------------------------------------------------
   // FIFO reset handshake
   // ------------------------------------------------------------------------
@@ -179,14 +194,14 @@
 
   // need_clock in one cycle opens the lane's gated clock at the end of
   // the next, so granted marks the edges at which the queue and the FIFO
-  // storage are known to be clocked.
-  logic due;
+  // storage are known to be clocked. Outside RUN and RESUME the gated
+  // clock is needed only to drop what reaches the queue, because this
+  // block, the FIFO write pointer and the handshake run on clk_core_free.
   logic releasable;
   logic granted;
   logic drop;
 
-  assign due          = !start_earlier(release_time_q, head_start);
-  assign releasable   = running && head_valid && release_valid_q && due && fifo_room;
+  assign releasable   = running && head_valid && release_valid_q && head_due && fifo_room;
   assign release_head = granted && releasable;
   assign drop         = granted && wg_case && head_valid;
   assign pop          = release_head || drop;
@@ -221,7 +236,7 @@
     end else begin
       credit_return <= pop;
       pulse_dropped <= drop || fifo_drop;
-      need_clock    <= releasable || !running || (fifo_drops != '0);
+      need_clock    <= releasable || (wg_case && head_valid) || (fifo_drops != '0) || octant_moves;
       granted       <= need_clock;
     end
   end
--- a/rtl/lane_queue.sv
+++ b/rtl/lane_queue.sv
@@ -18,32 +18,85 @@
   // Head removal, released or dropped
   input  logic               pop,
 
+  // Release time as the control sees it
+  input  logic [START_W-1:0] release_time,
+  input  logic               release_valid,
+
   // Head entry
   output logic               head_valid,
   output logic [START_W-1:0] head_start,
-  output logic [63:0]        head_body
+  output logic [63:0]        head_body,
+  output logic               head_due
 );
 
+  localparam int LOW_W = START_W - 3;
+
   // ------------------------------------------------------------------------
   // Entries, earliest first
   // ------------------------------------------------------------------------
 
-  logic               valid [DEPTH];
-  logic [START_W-1:0] start [DEPTH];
-  logic [63:0]        body  [DEPTH];
+  logic               valid  [DEPTH];
+  logic [START_W-1:0] start  [DEPTH];
+  logic [63:0]        body   [DEPTH];
+  logic               passed [DEPTH];
 
   assign head_valid = valid[0];
   assign head_start = start[0];
   assign head_body  = body[0];
 
   // ------------------------------------------------------------------------
+  // Starts against the release time
+  // ------------------------------------------------------------------------
+
+  // Starts are compared as distances from the floor of the release time's
+  // octant (an eighth of the range). An entry is marked passed once the
+  // release time lies one to three octants above it, and stays due however
+  // far the release time then moves. The release time steps by at most two
+  // octants and the control clocks the queue in each octant that it enters,
+  // so no entry misses its mark. Unmarked entries lie in the release time's
+  // own octant or ahead of it. Until the first release time after a core
+  // reset, distances count from four octants below the new pulse.
+  logic [2:0] floor_octant;
+
+  assign floor_octant = release_valid ? release_time[START_W-1:LOW_W] : insert_start[START_W-1:LOW_W] ^ 3'b100;
+
+  function automatic logic [START_W-1:0] from_floor(input logic [START_W-1:0] start_time,
+                                                    input logic [2:0]         octant);
+    return {start_time[START_W-1:LOW_W] - octant, start_time[LOW_W-1:0]};
+  endfunction
+
+  logic [START_W-1:0] distance [DEPTH];
+  logic               passed_now [DEPTH];
+  logic [START_W-1:0] insert_distance;
+  logic               insert_passed;
+
+  always_comb begin
+    for (int i = 0; i < DEPTH; i++) begin
+      distance[i]   = from_floor(start[i], floor_octant);
+      passed_now[i] = passed[i] || (release_valid && distance[i][START_W-1] && (distance[i][START_W-2:LOW_W] != '0));
+    end
+  end
+
+  // A new pulse four octants away is behind the release time when its low
+  // bits are above the release time's, because no pulse reaches the queue
+  // 2^47 or more behind it.
+  assign insert_distance = from_floor(insert_start, floor_octant);
+  assign insert_passed   = release_valid && insert_distance[START_W-1]
+                        && ((insert_distance[START_W-2:LOW_W] != '0)
+                            || (release_time[LOW_W-1:0] < insert_start[LOW_W-1:0]));
+
+  assign head_due = passed_now[0]
+                 || ((distance[0][START_W-1:LOW_W] == '0) && (start[0][LOW_W-1:0] <= release_time[LOW_W-1:0]));
+
+  // ------------------------------------------------------------------------
   // Insert position
   // ------------------------------------------------------------------------
 
   // place[i] is set when the new pulse belongs at or before entry i.
-  // Equal start times go behind the entries already held. The running
-  // OR keeps the position unique even for start times that do not lie
-  // within half the time range of each other.
+  // Passed entries stand ahead of all others, and a new pulse is ordered
+  // only among entries of its own kind, by distance. Equal start times go
+  // behind the entries already held. The running OR keeps the position
+  // unique whatever the compares give.
   logic [DEPTH:0] place;
   logic [DEPTH:0] after;
   logic [DEPTH:0] after_above;
@@ -51,7 +104,9 @@
 
   always_comb begin
     for (int i = 0; i < DEPTH; i++) begin
-      place[i] = !valid[i] || start_earlier(insert_start, start[i]);
+      logic earlier;
+      earlier  = insert_distance < distance[i];
+      place[i] = !valid[i] || (insert_passed ? (!passed_now[i] || earlier) : (!passed_now[i] && earlier));
     end
     place[DEPTH] = 1'b1;
   end
@@ -100,50 +155,59 @@
   end
 
   // Neighbours, with an empty entry past each end
-  logic               column_valid [DEPTH+2];
-  logic [START_W-1:0] column_start [DEPTH+2];
-  logic [63:0]        column_body  [DEPTH+2];
+  logic               column_valid  [DEPTH+2];
+  logic [START_W-1:0] column_start  [DEPTH+2];
+  logic [63:0]        column_body   [DEPTH+2];
+  logic               column_passed [DEPTH+2];
 
   always_comb begin
-    column_valid[0]       = 1'b0;
-    column_start[0]       = '0;
-    column_body[0]        = '0;
-    column_valid[DEPTH+1] = 1'b0;
-    column_start[DEPTH+1] = '0;
-    column_body[DEPTH+1]  = '0;
+    column_valid[0]        = 1'b0;
+    column_start[0]        = '0;
+    column_body[0]         = '0;
+    column_passed[0]       = 1'b0;
+    column_valid[DEPTH+1]  = 1'b0;
+    column_start[DEPTH+1]  = '0;
+    column_body[DEPTH+1]   = '0;
+    column_passed[DEPTH+1] = 1'b0;
     for (int i = 0; i < DEPTH; i++) begin
-      column_valid[i+1] = valid[i];
-      column_start[i+1] = start[i];
-      column_body[i+1]  = body[i];
+      column_valid[i+1]  = valid[i];
+      column_start[i+1]  = start[i];
+      column_body[i+1]   = body[i];
+      column_passed[i+1] = passed_now[i];
     end
   end
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       for (int i = 0; i < DEPTH; i++) begin
-        valid[i] <= 1'b0;
-        start[i] <= '0;
-        body[i]  <= '0;
+        valid[i]  <= 1'b0;
+        start[i]  <= '0;
+        body[i]   <= '0;
+        passed[i] <= 1'b0;
       end
     end else begin
       for (int i = 0; i < DEPTH; i++) begin
         case (take[i])
           TAKE_NEW: begin
-            valid[i] <= 1'b1;
-            start[i] <= insert_start;
-            body[i]  <= insert_body;
+            valid[i]  <= 1'b1;
+            start[i]  <= insert_start;
+            body[i]   <= insert_body;
+            passed[i] <= insert_passed;
           end
           TAKE_BELOW: begin
-            valid[i] <= column_valid[i+2];
-            start[i] <= column_start[i+2];
-            body[i]  <= column_body[i+2];
+            valid[i]  <= column_valid[i+2];
+            start[i]  <= column_start[i+2];
+            body[i]   <= column_body[i+2];
+            passed[i] <= column_passed[i+2];
           end
           TAKE_ABOVE: begin
-            valid[i] <= column_valid[i];
-            start[i] <= column_start[i];
-            body[i]  <= column_body[i];
+            valid[i]  <= column_valid[i];
+            start[i]  <= column_start[i];
+            body[i]   <= column_body[i];
+            passed[i] <= column_passed[i];
           end
           default: begin
+            passed[i] <= passed_now[i];
           end
         endcase
       end
--- a/rtl/vinca_gpe.sv
+++ b/rtl/vinca_gpe.sv
@@ -221,6 +221,7 @@
   logic                              rec_in_order;
   logic                              rec_pop;
   logic [2:0]                        upstream_gates;
+  logic [2:0]                        upstream_read;
 
   gpe_calib u_calib (
     .clk_core        (clk_core),
@@ -248,6 +249,7 @@
     .rec_in_order    (rec_in_order),
     .rec_pop         (rec_pop),
     .upstream_gates  (upstream_gates),
+    .upstream_read   (upstream_read),
     .calib_enable    (calib_enable)
   );
 
@@ -282,6 +284,7 @@
     .rec_in_order     (rec_in_order),
     .rec_pop          (rec_pop),
     .upstream_gates   (upstream_gates),
+    .upstream_read    (upstream_read),
     .upstream_discard (head_discard),
     .load_req         (load_req),
     .load_kind        (load_kind),
