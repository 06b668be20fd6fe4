--- a/rtl/gpe_calib.sv
+++ b/rtl/gpe_calib.sv
@@ -15,7 +15,7 @@
   input  logic [QUBIT_W-1:0]      head_qubit,
   input  logic [TYPE_W-1:0]       head_type,
   input  logic [ANGLE_W-1:0]      head_angle,
-  input  logic [START_W-1:0]      head_start,
+  input  logic [TIME_W-1:0]       head_start,
   input  logic                    head_in_order,
   input  logic [1:0]              skid_count,
   output logic                    head_take,
@@ -32,7 +32,7 @@
   output logic [RECORD_W-1:0]     rec_record,
   output logic [2:0]              rec_lane,
   output logic [ANGLE_W-1:0]      rec_angle,
-  output logic [START_W-1:0]      rec_start,
+  output logic [TIME_W-1:0]       rec_start,
   output logic                    rec_in_order,
   input  logic                    rec_pop,
   output logic [2:0]              upstream_gates,
@@ -55,7 +55,7 @@
   logic [7:0]                     address_row;
   logic [2:0]                     address_lane;
   logic [ANGLE_W-1:0]             address_angle;
-  logic [START_W-1:0]             address_start;
+  logic [TIME_W-1:0]              address_start;
   logic                           address_in_order;
 
   logic [BANKS-1:0]               ram_ce;
@@ -69,7 +69,7 @@
   logic [1:0]                     read_bank;
   logic [2:0]                     read_lane;
   logic [ANGLE_W-1:0]             read_angle;
-  logic [START_W-1:0]             read_start;
+  logic [TIME_W-1:0]              read_start;
   logic                           read_in_order;
 
   // Two-entry record buffer; entry 0 is the record stage
@@ -77,7 +77,7 @@
   logic [1:0][RECORD_W-1:0]       buffer_record;
   logic [1:0][2:0]                buffer_lane;
   logic [1:0][ANGLE_W-1:0]        buffer_angle;
-  logic [1:0][START_W-1:0]        buffer_start;
+  logic [1:0][TIME_W-1:0]         buffer_start;
   logic [1:0]                     buffer_in_order;
 
   // Load
--- a/rtl/gpe_ingress.sv
+++ b/rtl/gpe_ingress.sv
@@ -19,7 +19,7 @@
   output logic [QUBIT_W-1:0]   head_qubit,
   output logic [TYPE_W-1:0]    head_type,
   output logic [ANGLE_W-1:0]   head_angle,
-  output logic [START_W-1:0]   head_start,
+  output logic [TIME_W-1:0]    head_start,
   output logic                 head_in_order,
   input  logic                 head_take,
   output logic [1:0]           skid_count,
@@ -47,6 +47,7 @@
   logic [ENTRY_W-1:0] tail_entry;
   logic               tail_bad;
   logic               gate_bad;
+  logic [START_W-1:0] head_gate_start;
 
   assign gate_bad   = gate_reserved(gate_data) != 6'd0;
   assign push       = gate_valid & gate_ready;
@@ -80,21 +81,40 @@
   end
 
   // A gate with reserved bits set leaves the head at once
-  assign head_valid   = (skid_count != 2'd0) & !head_bad;
-  assign head_discard = (skid_count != 2'd0) & head_bad;
-  assign head_qubit   = gate_qubit(GATE_W'(head_entry));
-  assign head_type    = gate_type(GATE_W'(head_entry));
-  assign head_angle   = gate_angle(GATE_W'(head_entry));
-  assign head_start   = gate_start(GATE_W'(head_entry));
+  assign head_valid      = (skid_count != 2'd0) & !head_bad;
+  assign head_discard    = (skid_count != 2'd0) & head_bad;
+  assign head_qubit      = gate_qubit(GATE_W'(head_entry));
+  assign head_type       = gate_type(GATE_W'(head_entry));
+  assign head_angle      = gate_angle(GATE_W'(head_entry));
+  assign head_gate_start = gate_start(GATE_W'(head_entry));
 
   // ------------------------------------------------------------------------
   // Order check
   // ------------------------------------------------------------------------
 
   logic [START_W-1:0] highest_start;
+  logic [1:0]         highest_lap;
   logic               highest_valid;
+  logic [1:0]         head_lap;
 
-  assign head_in_order = !highest_valid | !start_earlier(head_start, highest_start);
+  assign head_in_order = !highest_valid | !start_earlier(head_gate_start, highest_start);
+
+  // Laps of 2^48 on the time line of the highest starts. A later start
+  // below the highest's value has wrapped into the next lap, and an earlier
+  // start above it lies in the lap before. Two bits suffice, because every
+  // start in the core lies within 2^49 of the release time.
+  always_comb begin
+    head_lap = highest_lap;
+    if (!highest_valid) begin
+      head_lap = '0;
+    end else if (head_in_order) begin
+      head_lap = highest_lap + 2'(head_gate_start < highest_start);
+    end else begin
+      head_lap = highest_lap - 2'(head_gate_start > highest_start);
+    end
+  end
+
+  assign head_start = {head_lap, head_gate_start};
 
   always_ff @(posedge clk_core) begin
     if (!core_rst_n) begin
@@ -106,7 +126,8 @@
 
   always_ff @(posedge clk_core) begin
     if (head_take & head_in_order) begin
-      highest_start <= head_start;
+      highest_start <= head_gate_start;
+      highest_lap   <= head_lap;
     end
   end
 
--- a/rtl/gpe_lane.sv
+++ b/rtl/gpe_lane.sv
@@ -17,13 +17,12 @@
   input  logic                    req_valid,
   input  logic [2:0]              req_op,
   input  logic [FRAME_W-1:0]      req_frame,
-  input  logic [START_W-1:0]      req_start,
+  input  logic [TIME_W-1:0]       req_start,
   input  logic [ANGLE_W-1:0]      req_angle,
   input  logic [AMP_W-1:0]        req_amplitude,
   input  logic [ENV_W-1:0]        req_envelope,
   input  logic [DUR_W-1:0]        req_duration,
   input  logic [OFFSET_W-1:0]     req_offset,
-  input  logic [FRAME_WORD_W-1:0] req_load,
   input  logic [FRAME_WORD_W-1:0] frame_rdata,
 
   // Frame write-back
@@ -32,7 +31,7 @@
   output logic [FRAME_WORD_W-1:0] wb_data,
 
   // Release and credits
-  input  logic [START_W-1:0]      release_time,
+  input  logic [TIME_W-1:0]       release_time,
   input  logic                    release_valid,
   output logic                    credit_return,
   output logic                    pulse_dropped,
@@ -85,13 +84,12 @@
   logic                    in_valid;
   lane_op_t                in_op;
   logic [FRAME_W-1:0]      in_frame;
-  logic [START_W-1:0]      in_start;
+  logic [TIME_W-1:0]       in_start;
   logic [ANGLE_W-1:0]      in_angle;
   logic [AMP_W-1:0]        in_amplitude;
   logic [ENV_W-1:0]        in_envelope;
   logic [DUR_W-1:0]        in_duration;
   logic [OFFSET_W-1:0]     in_offset;
-  logic [FRAME_WORD_W-1:0] in_load;
   logic [FRAME_WORD_W-1:0] in_frame_word;
 
   always_ff @(posedge clk_core) begin
@@ -105,7 +103,6 @@
       in_envelope   <= '0;
       in_duration   <= '0;
       in_offset     <= '0;
-      in_load       <= '0;
       in_frame_word <= '0;
     end else begin
       in_valid      <= req_valid;
@@ -117,7 +114,6 @@
       in_envelope   <= req_envelope;
       in_duration   <= req_duration;
       in_offset     <= req_offset;
-      in_load       <= req_load;
       in_frame_word <= frame_rdata;
     end
   end
@@ -129,6 +125,7 @@
   logic [PHASE_W-1:0] phase;
   logic [AMP_W-1:0]   amplitude;
 
+  // A frame load's word travels in the angle and the low start bits
   lane_phase u_phase (
     .clk        (clk_core),
     .rst_n      (datapath_rst_n),
@@ -138,7 +135,7 @@
     .req_time   (in_start[31:0]),
     .req_angle  (in_angle),
     .req_offset (in_offset),
-    .req_load   (in_load),
+    .req_load   ({in_angle, in_start[31:0]}),
     .frame_word (in_frame_word),
     .phase      (phase),
     .wb_valid   (wb_valid),
@@ -160,7 +157,7 @@
   // ------------------------------------------------------------------------
 
   logic               carry_pulse    [CARRY_STAGES];
-  logic [START_W-1:0] carry_start    [CARRY_STAGES];
+  logic [TIME_W-1:0]  carry_start    [CARRY_STAGES];
   logic [ENV_W-1:0]   carry_envelope [CARRY_STAGES];
   logic [DUR_W-1:0]   carry_duration [CARRY_STAGES];
 
@@ -192,10 +189,10 @@
 
   logic               pop;
   logic               release_head;
-  logic [START_W-1:0] release_time_seen;
+  logic [TIME_W-1:0]  release_time_seen;
   logic               release_valid_seen;
   logic               head_valid;
-  logic [START_W-1:0] head_start;
+  logic [TIME_W-1:0]  head_start;
   logic [63:0]        head_body;
   logic               head_due;
 
@@ -233,7 +230,7 @@
     .clk_wg        (clk_wg),
     .rst_wg_n      (rst_wg_n),
     .write         (release_head),
-    .write_data    ({head_start, head_body}),
+    .write_data    ({head_start[START_W-1:0], head_body}),
     .write_reset   (write_reset),
     .write_clear   (write_clear),
     .count         (fifo_count),
--- a/rtl/gpe_order.sv
+++ b/rtl/gpe_order.sv
@@ -13,7 +13,7 @@
   input  logic [RECORD_W-1:0]           rec_record,
   input  logic [2:0]                    rec_lane,
   input  logic [ANGLE_W-1:0]            rec_angle,
-  input  logic [START_W-1:0]            rec_start,
+  input  logic [TIME_W-1:0]             rec_start,
   input  logic                          rec_in_order,
   output logic                          rec_pop,
 
@@ -49,7 +49,7 @@
   input  logic [1:0][KEY_W-1:0]         clear_key,
 
   // Release time
-  output logic [START_W-1:0]            release_time,
+  output logic [TIME_W-1:0]             release_time,
   output logic                          release_valid,
 
   // Counter
@@ -126,19 +126,17 @@
   logic                                 frame_load_abandoned;
 
   // Release time
-  logic [START_W-1:0]                   highest_start;
+  logic [TIME_W-1:0]                    highest_start;
   logic                                 highest_valid;
-  logic [START_W-1:0]                   oldest_start;
+  logic [TIME_W-1:0]                    oldest_start;
   logic                                 oldest_valid;
-  logic [START_W-1:0]                   bound_highest;
+  logic [TIME_W-1:0]                    bound_highest;
   logic                                 bound_valid;
-  logic [START_W-1:0]                   candidate_start;
-  logic                                 candidate_near;
-  logic                                 candidate_far;
+  logic [TIME_W-1:0]                    candidate_start;
   logic                                 candidate_valid;
-  logic [START_W-1:0]                   release_start;
+  logic [TIME_W-1:0]                    release_start;
+  logic [TIME_W-1:0]                    release_moved;
   logic                                 release_formed;
-  logic                                 release_moved;
 
   // ------------------------------------------------------------------------
   // Record decode
@@ -182,6 +180,9 @@
 
   logic                                 new_room;
   logic                                 credit_ok;
+  logic [2:0]                           start_octants;
+  logic                                 start_far;
+  logic [2:0]                           wait_octant;
   logic                                 frame_load_ready;
   logic                                 load_enter;
   logic                                 gate_enter;
@@ -192,11 +193,21 @@
   assign new_room = (slot_count + SLOT_W'(new_valid)) < SLOT_W'(HOLD_DEPTH);
 
   assign credit_ok        = lane_credits[rec_lane] != '0;
+
+  // A start four octants or more ahead of the release time that its lane
+  // will see waits here, so that the lanes and the release time can
+  // compare every start in the core modulo 2^50. The check takes whole
+  // octants without the borrow, so it also waits at three octants and
+  // more, which a stream of gates without holds never reaches. The octant
+  // of the release time in the next cycle comes from a register loaded a
+  // cycle ahead, to keep the compare off the entry decision.
+  assign start_octants = rec_start[TIME_W-1:TIME_W-3] - wait_octant;
+  assign start_far     = release_formed & ((start_octants == 3'd4) | (start_octants == 3'd5));
   assign frame_load_ready = frame_load_waiting & (frame_load_ahead == 3'd0) & load_req;
   assign load_enter       = frame_load_ready & new_room;
-  assign gate_enter       = rec_valid & !record_same_frame & new_room & !load_enter
+  assign gate_enter       = rec_valid & !record_same_frame & new_room & !load_enter & !start_far
                           & (credit_ok | !record_takes_credit);
-  assign rec_pop          = gate_enter | (rec_valid & record_same_frame);
+  assign rec_pop          = gate_enter | (rec_valid & record_same_frame & !start_far);
 
   always_comb begin
     credit_take = '0;
@@ -543,7 +554,7 @@
       new_key_a         <= load_addr_seen;
       new_request       <= '0;
       new_request.angle <= load_data[63:32];
-      new_request.start <= {16'b0, load_data[31:0]};
+      new_request.start <= TIME_W'(load_data[31:0]);
     end else begin
       new_op            <= record_op;
       new_key_a         <= record_key_a;
@@ -671,7 +682,7 @@
 
   logic [HOLD_DEPTH-1:0]                slot_timed;
   logic [HOLD_DEPTH-1:0]                slot_oldest;
-  logic [START_W-1:0]                   oldest_start_next;
+  logic [TIME_W-1:0]                    oldest_start_next;
 
   // Oldest held gate; frame loads carry no start time
   always_comb begin
@@ -688,7 +699,7 @@
     end
     oldest_start_next = '0;
     for (int e = 0; e < HOLD_DEPTH; e++) begin
-      oldest_start_next = oldest_start_next | ({START_W{slot_oldest[e]}} & slot_request[e].start);
+      oldest_start_next = oldest_start_next | ({TIME_W{slot_oldest[e]}} & slot_request[e].start);
     end
   end
 
@@ -707,28 +718,87 @@
     end
   end
 
-  // Three register stages: oldest held start and highest start, the
-  // candidate and its distance, and the release time. A held gate's start
-  // is never later than the highest start, so the oldest held start is the
-  // candidate while a timed gate is held; it may lie behind the release
-  // time (an order error). The distance holds only while the release time
-  // stays put, so it moves at most every second cycle and may trail the
-  // candidate by a cycle, which only delays releases.
+  // Two register stages form the candidate: the oldest held start and the
+  // highest start, then the candidate. A held gate's start is never later
+  // than the highest start, so the oldest held start is the candidate while
+  // a timed gate is held. It may lie behind the release time (an order
+  // error), and the release time then keeps its value.
+  //
+  // The release time moves in every cycle, to a candidate less than an
+  // octant (2^47) ahead, or by exactly one octant toward one farther ahead.
+  // It so keeps pace with starts that rise by up to 2^47 a gate, and each
+  // lane, which clocks its queue whenever the release time enters a new
+  // octant, never sees it jump by more than two octants between two of its
+  // edges. The first gate after a core reset sets it at once, so that its
+  // lane already sees a release time when the pulse reaches the queue.
   //
-  // A move is shorter than a quarter of the range, or exactly a quarter
-  // toward a candidate farther ahead, because each lane marks its queued
-  // pulses by octant. An oldest held start two quarters or more ahead cannot
-  // be told from one behind, so the release time then waits for it to issue.
-  logic [START_W-1:0] candidate_next;
-  logic [1:0]         candidate_quarters;
-  logic               release_move;
-  logic               release_step;
+  // While the candidate and the highest start both lie in the release
+  // time's own block of 2^43, it moves at most every second cycle, which
+  // halves the toggling of the release time and the lanes' compares at the
+  // usual small steps, and adds less than 2^43 to the distance that the
+  // record-stage wait sees.
+  localparam int BLOCK_LOW = TIME_W - 7;
+
+  logic [TIME_W-1:0] candidate_next;
+  logic [2:0]        candidate_octants;
+  logic              release_first;
+  logic              release_near;
+  logic              release_holds;
+  logic              release_changed;
+
+  assign candidate_next    = oldest_valid ? oldest_start : bound_highest;
+  assign candidate_octants = time_octants(release_start, candidate_start);
+  assign release_first     = !release_formed & rec_pop & rec_in_order;
+  assign release_near      = (candidate_start[TIME_W-1:BLOCK_LOW] == release_start[TIME_W-1:BLOCK_LOW])
+                           & (highest_start[TIME_W-1:BLOCK_LOW] == release_start[TIME_W-1:BLOCK_LOW]);
+  assign release_holds     = release_changed & release_near;
+
+  always_comb begin
+    release_moved = release_start;
+    if (candidate_valid & !candidate_octants[2]) begin
+      if (candidate_octants == 3'd0) begin
+        if (!release_holds) begin
+          release_moved = candidate_start;
+        end
+      end else begin
+        release_moved[TIME_W-1:TIME_W-3] = release_start[TIME_W-1:TIME_W-3] + 3'd1;
+      end
+    end
+  end
+
+  // Octant that release_moved will have in the next cycle. Its borrow
+  // compares the next candidate's low bits with those of the value that
+  // the release time takes now, the candidate or its own.
+  logic              release_takes;
+  logic [2:0]        moved_octant;
+  logic              next_borrow;
+  logic [2:0]        next_octants;
+  logic [2:0]        next_octant;
+
+  assign release_takes = candidate_valid & (candidate_octants == 3'd0) & !release_holds;
+  assign moved_octant  = release_moved[TIME_W-1:TIME_W-3];
+  assign next_borrow   = release_takes ? (candidate_next[TIME_W-4:0] < candidate_start[TIME_W-4:0])
+                                       : (candidate_next[TIME_W-4:0] < release_start[TIME_W-4:0]);
+  assign next_octants  = candidate_next[TIME_W-1:TIME_W-3] - moved_octant - 3'(next_borrow);
 
-  assign candidate_next     = oldest_valid ? oldest_start : bound_highest;
-  assign candidate_quarters = start_quarters(release_start, candidate_next);
+  always_comb begin
+    next_octant = moved_octant;
+    if (bound_valid & !next_octants[2]) begin
+      next_octant = (next_octants == 3'd0) ? candidate_next[TIME_W-1:TIME_W-3] : moved_octant + 3'd1;
+    end
+  end
 
-  assign release_move = candidate_valid & (!release_formed | (!release_moved & (candidate_near | candidate_far)));
-  assign release_step = release_formed & candidate_far;
+  always_ff @(posedge clk_core) begin
+    wait_octant <= release_first ? rec_start[TIME_W-1:TIME_W-3] : next_octant;
+  end
+
+  always_ff @(posedge clk_core) begin
+    if (!core_rst_n) begin
+      release_changed <= 1'b0;
+    end else begin
+      release_changed <= release_takes | (candidate_valid & !candidate_octants[2] & (candidate_octants != 3'd0));
+    end
+  end
 
   always_ff @(posedge clk_core) begin
     if (!core_rst_n) begin
@@ -736,13 +806,11 @@
       bound_valid     <= 1'b0;
       candidate_valid <= 1'b0;
       release_formed  <= 1'b0;
-      release_moved   <= 1'b0;
     end else begin
       oldest_valid    <= |slot_timed;
       bound_valid     <= highest_valid;
       candidate_valid <= bound_valid;
-      release_formed  <= release_formed | candidate_valid;
-      release_moved   <= release_move;
+      release_formed  <= release_formed | release_first;
     end
   end
 
@@ -750,22 +818,14 @@
     oldest_start    <= oldest_start_next;
     bound_highest   <= highest_start;
     candidate_start <= candidate_next;
-    candidate_near  <= (candidate_quarters == 2'd0) & (candidate_next != release_start);
-    candidate_far   <= oldest_valid ? (candidate_quarters == 2'd1) : (candidate_quarters != 2'd0);
-    if (release_move) begin
-      if (release_step) begin
-        release_start[START_W-1:START_W-2] <= release_start[START_W-1:START_W-2] + 2'd1;
-      end else begin
-        release_start <= candidate_start;
-      end
-    end
+    release_start   <= release_first ? rec_start : release_moved;
   end
 
   // Delay to the lanes, so that every gate issued before a value was
   // formed is in its queue when the lanes see that value
   localparam int RELEASE_STAGES = RELEASE_DELAY - 3;
 
-  logic [RELEASE_STAGES-1:0][START_W-1:0] release_pipe;
+  logic [RELEASE_STAGES-1:0][TIME_W-1:0]  release_pipe;
   logic [RELEASE_STAGES-1:0]              release_pipe_valid;
 
   always_ff @(posedge clk_core) begin
@@ -814,4 +874,26 @@
     end
   end
 
+  // ------------------------------------------------------------------------
+  // Checks
+  // ------------------------------------------------------------------------
+
+  // The octant register foresees the release time, and a gate that enters
+  // in order lies less than four octants ahead of it. The checks wait for
+  // a first reset, because a simulation may start from any register state.
+  logic reset_seen = 1'b0;
+
+  always_ff @(posedge clk_core) begin
+    if (!core_rst_n) begin
+      reset_seen <= 1'b1;
+    end
+  end
+
+  always_ff @(posedge clk_core) begin
+    if (core_rst_n && reset_seen && release_formed) begin
+      assert (wait_octant == release_moved[TIME_W-1:TIME_W-3]);
+      assert (!(rec_pop && rec_in_order) || !time_octants(release_moved, rec_start)[2]);
+    end
+  end
+
 endmodule
--- a/rtl/gpe_pkg.sv
+++ b/rtl/gpe_pkg.sv
@@ -17,6 +17,7 @@
   // Gate word
   localparam int GATE_W      = 96;
   localparam int START_W     = 48;
+  localparam int TIME_W      = START_W + 2;
   localparam int ANGLE_W     = 32;
   localparam int QUBIT_W     = 7;
   localparam int TYPE_W      = 3;
@@ -69,7 +70,7 @@
 
   // Request fields carried from the record stage to the lane
   typedef struct packed {
-    logic [START_W-1:0]  start;
+    logic [TIME_W-1:0]   start;
     logic [ANGLE_W-1:0]  angle;
     logic [AMP_W-1:0]    amplitude;
     logic [ENV_W-1:0]    envelope;
@@ -136,12 +137,12 @@
     return (a != b) && !(a[START_W-1] ^ b[START_W-1] ^ borrow);
   endfunction
 
-  // Top two bits of (b - a) mod 2^48, the whole quarters of the range by
-  // which b lies ahead of a, built the same way
-  function automatic logic [1:0] start_quarters(input logic [START_W-1:0] a, input logic [START_W-1:0] b);
+  // Top three bits of (b - a) mod 2^50 on the time line, the whole octants
+  // (2^47) by which b lies ahead of a, built the same way
+  function automatic logic [2:0] time_octants(input logic [TIME_W-1:0] a, input logic [TIME_W-1:0] b);
     logic borrow;
-    borrow = b[START_W-3:0] < a[START_W-3:0];
-    return b[START_W-1:START_W-2] - a[START_W-1:START_W-2] - 2'(borrow);
+    borrow = b[TIME_W-4:0] < a[TIME_W-4:0];
+    return b[TIME_W-1:TIME_W-3] - a[TIME_W-1:TIME_W-3] - 3'(borrow);
   endfunction
 
 endpackage
--- a/rtl/lane_ctrl.sv
+++ b/rtl/lane_ctrl.sv
@@ -10,11 +10,11 @@
   input  logic               rst_wg_n,
 
   // Release time from the top
-  input  logic [START_W-1:0] release_time,
+  input  logic [TIME_W-1:0]  release_time,
   input  logic               release_valid,
 
   // Queue
-  output logic [START_W-1:0] release_time_seen,
+  output logic [TIME_W-1:0]  release_time_seen,
   output logic               release_valid_seen,
   input  logic               head_valid,
   input  logic               head_due,
@@ -56,7 +56,7 @@
   // Release time register
   // ------------------------------------------------------------------------
 
-  logic [START_W-1:0] release_time_q;
+  logic [TIME_W-1:0]  release_time_q;
   logic               release_valid_q;
 
   always_ff @(posedge clk) begin
@@ -74,13 +74,13 @@
 
   // The queue marks passed entries on its gated clock, so the clock is
   // opened whenever the release time enters a new octant, also for a pulse
-  // still on its way to the queue. The top holds each value for two cycles
-  // or more, which covers the two cycles from need_clock to the edge.
+  // still on its way to the queue. The edge comes two cycles later and may
+  // see the next value, which lies at most one octant further.
   logic octant_moves;
 
   assign octant_moves = release_valid
                      && (!release_valid_q
-                         || (release_time[START_W-1:START_W-3] != release_time_q[START_W-1:START_W-3]));
+                         || (release_time[TIME_W-1:TIME_W-3] != release_time_q[TIME_W-1:TIME_W-3]));
 
   // ------------------------------------------------------------------------
   // FIFO reset handshake
--- a/rtl/lane_queue.sv
+++ b/rtl/lane_queue.sv
@@ -12,33 +12,34 @@
 
   // New pulse
   input  logic               insert,
-  input  logic [START_W-1:0] insert_start,
+  input  logic [TIME_W-1:0]  insert_start,
   input  logic [63:0]        insert_body,
 
   // Head removal, released or dropped
   input  logic               pop,
 
   // Release time as the control sees it
-  input  logic [START_W-1:0] release_time,
+  input  logic [TIME_W-1:0]  release_time,
   input  logic               release_valid,
 
   // Head entry
   output logic               head_valid,
-  output logic [START_W-1:0] head_start,
+  output logic [TIME_W-1:0]  head_start,
   output logic [63:0]        head_body,
   output logic               head_due
 );
 
-  localparam int LOW_W = START_W - 3;
+  localparam int LOW_W = TIME_W - 3;
 
   // ------------------------------------------------------------------------
   // Entries, earliest first
   // ------------------------------------------------------------------------
 
   logic               valid  [DEPTH];
-  logic [START_W-1:0] start  [DEPTH];
+  logic [TIME_W-1:0]  start  [DEPTH];
   logic [63:0]        body   [DEPTH];
   logic               passed [DEPTH];
+  logic               far    [DEPTH];
 
   assign head_valid = valid[0];
   assign head_start = start[0];
@@ -48,45 +49,46 @@
   // Starts against the release time
   // ------------------------------------------------------------------------
 
-  // Starts are compared as distances from the floor of the release time's
-  // octant (an eighth of the range). An entry is marked passed once the
+  // Starts on the 2^50 time line are compared as distances from the floor
+  // of the release time's octant (2^47). An entry is marked passed once the
   // release time lies one to three octants above it, and stays due however
-  // far the release time then moves. The release time steps by at most two
-  // octants and the control clocks the queue in each octant that it enters,
-  // so no entry misses its mark. Unmarked entries lie in the release time's
-  // own octant or ahead of it. Until the first release time after a core
-  // reset, distances count from four octants below the new pulse.
+  // far the release time then moves. It is also marked far once two to
+  // four octants lie between them, since a passed entry can wait behind a
+  // full FIFO while the release time runs on past any distance. The queue
+  // sees the release time move by at most two octants from one edge of its
+  // clock to the next, so no entry misses either mark. Unmarked entries lie
+  // in the release time's own octant or less than four octants ahead of it.
   logic [2:0] floor_octant;
 
-  assign floor_octant = release_valid ? release_time[START_W-1:LOW_W] : insert_start[START_W-1:LOW_W] ^ 3'b100;
+  assign floor_octant = release_time[TIME_W-1:LOW_W];
 
-  function automatic logic [START_W-1:0] from_floor(input logic [START_W-1:0] start_time,
-                                                    input logic [2:0]         octant);
-    return {start_time[START_W-1:LOW_W] - octant, start_time[LOW_W-1:0]};
+  function automatic logic [TIME_W-1:0] from_floor(input logic [TIME_W-1:0] start_time,
+                                                   input logic [2:0]        octant);
+    return {start_time[TIME_W-1:LOW_W] - octant, start_time[LOW_W-1:0]};
   endfunction
 
-  logic [START_W-1:0] distance [DEPTH];
+  logic [TIME_W-1:0]  distance [DEPTH];
   logic               passed_now [DEPTH];
-  logic [START_W-1:0] insert_distance;
+  logic               far_now [DEPTH];
+  logic [TIME_W-1:0]  insert_distance;
   logic               insert_passed;
 
   always_comb begin
     for (int i = 0; i < DEPTH; i++) begin
       distance[i]   = from_floor(start[i], floor_octant);
-      passed_now[i] = passed[i] || (release_valid && distance[i][START_W-1] && (distance[i][START_W-2:LOW_W] != '0));
+      passed_now[i] = passed[i] || (release_valid && distance[i][TIME_W-1] && (distance[i][TIME_W-2:LOW_W] != '0));
+      far_now[i]    = far[i] || (passed_now[i] && distance[i][TIME_W-1] && (distance[i][TIME_W-2:LOW_W] != '1));
     end
   end
 
-  // A new pulse four octants away is behind the release time when its low
-  // bits are above the release time's, because no pulse reaches the queue
-  // 2^47 or more behind it.
+  // A new pulse lies less than four octants ahead of the release time or
+  // less than one behind it, so its octant alone tells whether it is
+  // passed.
   assign insert_distance = from_floor(insert_start, floor_octant);
-  assign insert_passed   = release_valid && insert_distance[START_W-1]
-                        && ((insert_distance[START_W-2:LOW_W] != '0)
-                            || (release_time[LOW_W-1:0] < insert_start[LOW_W-1:0]));
+  assign insert_passed   = release_valid && insert_distance[TIME_W-1] && (insert_distance[TIME_W-2:LOW_W] != '0);
 
   assign head_due = passed_now[0]
-                 || ((distance[0][START_W-1:LOW_W] == '0) && (start[0][LOW_W-1:0] <= release_time[LOW_W-1:0]));
+                 || ((distance[0][TIME_W-1:LOW_W] == '0) && (start[0][LOW_W-1:0] <= release_time[LOW_W-1:0]));
 
   // ------------------------------------------------------------------------
   // Insert position
@@ -94,9 +96,10 @@
 
   // place[i] is set when the new pulse belongs at or before entry i.
   // Passed entries stand ahead of all others, and a new pulse is ordered
-  // only among entries of its own kind, by distance. Equal start times go
-  // behind the entries already held. The running OR keeps the position
-  // unique whatever the compares give.
+  // only among entries of its own kind, by distance. A new pulse lies less
+  // than an octant behind the release time, so it goes behind every far
+  // entry. Equal start times go behind the entries already held. The
+  // running OR keeps the position unique whatever the compares give.
   logic [DEPTH:0] place;
   logic [DEPTH:0] after;
   logic [DEPTH:0] after_above;
@@ -106,7 +109,8 @@
     for (int i = 0; i < DEPTH; i++) begin
       logic earlier;
       earlier  = insert_distance < distance[i];
-      place[i] = !valid[i] || (insert_passed ? (!passed_now[i] || earlier) : (!passed_now[i] && earlier));
+      place[i] = !valid[i] || (insert_passed ? (!passed_now[i] || (!far_now[i] && earlier))
+                                             : (!passed_now[i] && earlier));
     end
     place[DEPTH] = 1'b1;
   end
@@ -156,24 +160,28 @@
 
   // Neighbours, with an empty entry past each end
   logic               column_valid  [DEPTH+2];
-  logic [START_W-1:0] column_start  [DEPTH+2];
+  logic [TIME_W-1:0]  column_start  [DEPTH+2];
   logic [63:0]        column_body   [DEPTH+2];
   logic               column_passed [DEPTH+2];
+  logic               column_far    [DEPTH+2];
 
   always_comb begin
     column_valid[0]        = 1'b0;
     column_start[0]        = '0;
     column_body[0]         = '0;
     column_passed[0]       = 1'b0;
+    column_far[0]          = 1'b0;
     column_valid[DEPTH+1]  = 1'b0;
     column_start[DEPTH+1]  = '0;
     column_body[DEPTH+1]   = '0;
     column_passed[DEPTH+1] = 1'b0;
+    column_far[DEPTH+1]    = 1'b0;
     for (int i = 0; i < DEPTH; i++) begin
       column_valid[i+1]  = valid[i];
       column_start[i+1]  = start[i];
       column_body[i+1]   = body[i];
       column_passed[i+1] = passed_now[i];
+      column_far[i+1]    = far_now[i];
     end
   end
 
@@ -184,6 +192,7 @@
         start[i]  <= '0;
         body[i]   <= '0;
         passed[i] <= 1'b0;
+        far[i]    <= 1'b0;
       end
     end else begin
       for (int i = 0; i < DEPTH; i++) begin
@@ -193,21 +202,25 @@
             start[i]  <= insert_start;
             body[i]   <= insert_body;
             passed[i] <= insert_passed;
+            far[i]    <= 1'b0;
           end
           TAKE_BELOW: begin
             valid[i]  <= column_valid[i+2];
             start[i]  <= column_start[i+2];
             body[i]   <= column_body[i+2];
             passed[i] <= column_passed[i+2];
+            far[i]    <= column_far[i+2];
           end
           TAKE_ABOVE: begin
             valid[i]  <= column_valid[i];
             start[i]  <= column_start[i];
             body[i]   <= column_body[i];
             passed[i] <= column_passed[i];
+            far[i]    <= column_far[i];
           end
           default: begin
             passed[i] <= passed_now[i];
+            far[i]    <= far_now[i];
           end
         endcase
       end
@@ -219,8 +232,10 @@
   // ------------------------------------------------------------------------
 
   // Credits bound the pulses in flight, so a full queue never takes a
-  // pulse without giving one up in the same cycle. The checks wait for a
-  // first reset, because a simulation may start from any register state.
+  // pulse without giving one up in the same cycle. The first gate after a
+  // core reset sets the release time as it enters the ordering unit, so no
+  // pulse arrives before the lane sees it. The checks wait for a first
+  // reset, because a simulation may start from any register state.
   logic reset_seen = 1'b0;
 
   always_ff @(posedge clk) begin
@@ -233,6 +248,7 @@
     if (rst_n && reset_seen) begin
       assert (!(insert && !pop && valid[DEPTH-1]));
       assert (!(pop && !valid[0]));
+      assert (!(insert && !release_valid));
     end
   end
 
--- a/rtl/vinca_gpe.sv
+++ b/rtl/vinca_gpe.sv
@@ -181,7 +181,7 @@
   logic [QUBIT_W-1:0]                head_qubit;
   logic [TYPE_W-1:0]                 head_type;
   logic [ANGLE_W-1:0]                head_angle;
-  logic [START_W-1:0]                head_start;
+  logic [TIME_W-1:0]                 head_start;
   logic                              head_in_order;
   logic                              head_take;
   logic [1:0]                        skid_count;
@@ -217,7 +217,7 @@
   logic [RECORD_W-1:0]               rec_record;
   logic [2:0]                        rec_lane;
   logic [ANGLE_W-1:0]                rec_angle;
-  logic [START_W-1:0]                rec_start;
+  logic [TIME_W-1:0]                 rec_start;
   logic                              rec_in_order;
   logic                              rec_pop;
   logic [2:0]                        upstream_gates;
@@ -270,7 +270,7 @@
   logic [1:0][KEY_W-1:0]             clear_key;
   logic                              load_landed;
   logic [LANES-1:0]                  credit_returned;
-  logic [START_W-1:0]                release_time;
+  logic [TIME_W-1:0]                 release_time;
   logic                              release_valid;
 
   gpe_order u_order (
@@ -378,7 +378,6 @@
   // Lanes
   // ------------------------------------------------------------------------
 
-  // A frame load's word travels in the angle and the low start bits
   gpe_lane u_lane0 (
     .clk_core      (clk_lane[0]),
     .clk_core_free (clk_core),
@@ -394,7 +393,6 @@
     .req_envelope  (req_request[0].envelope),
     .req_duration  (req_request[0].duration),
     .req_offset    (req_request[0].offset),
-    .req_load      ({req_request[0].angle, req_request[0].start[31:0]}),
     .frame_rdata   (frame_rdata[0]),
     .wb_valid      (wb_valid[0]),
     .wb_frame      (wb_frame[0]),
@@ -428,7 +426,6 @@
     .req_envelope  (req_request[1].envelope),
     .req_duration  (req_request[1].duration),
     .req_offset    (req_request[1].offset),
-    .req_load      ({req_request[1].angle, req_request[1].start[31:0]}),
     .frame_rdata   (frame_rdata[1]),
     .wb_valid      (wb_valid[1]),
     .wb_frame      (wb_frame[1]),
@@ -462,7 +459,6 @@
     .req_envelope  (req_request[2].envelope),
     .req_duration  (req_request[2].duration),
     .req_offset    (req_request[2].offset),
-    .req_load      ({req_request[2].angle, req_request[2].start[31:0]}),
     .frame_rdata   (frame_rdata[2]),
     .wb_valid      (wb_valid[2]),
     .wb_frame      (wb_frame[2]),
@@ -496,7 +492,6 @@
     .req_envelope  (req_request[3].envelope),
     .req_duration  (req_request[3].duration),
     .req_offset    (req_request[3].offset),
-    .req_load      ({req_request[3].angle, req_request[3].start[31:0]}),
     .frame_rdata   (frame_rdata[3]),
     .wb_valid      (wb_valid[3]),
     .wb_frame      (wb_frame[3]),
@@ -530,7 +525,6 @@
     .req_envelope  (req_request[4].envelope),
     .req_duration  (req_request[4].duration),
     .req_offset    (req_request[4].offset),
-    .req_load      ({req_request[4].angle, req_request[4].start[31:0]}),
     .frame_rdata   (frame_rdata[4]),
     .wb_valid      (wb_valid[4]),
     .wb_frame      (wb_frame[4]),
@@ -564,7 +558,6 @@
     .req_envelope  (req_request[5].envelope),
     .req_duration  (req_request[5].duration),
     .req_offset    (req_request[5].offset),
-    .req_load      ({req_request[5].angle, req_request[5].start[31:0]}),
     .frame_rdata   (frame_rdata[5]),
     .wb_valid      (wb_valid[5]),
     .wb_frame      (wb_frame[5]),
@@ -598,7 +591,6 @@
     .req_envelope  (req_request[6].envelope),
     .req_duration  (req_request[6].duration),
     .req_offset    (req_request[6].offset),
-    .req_load      ({req_request[6].angle, req_request[6].start[31:0]}),
     .frame_rdata   (frame_rdata[6]),
     .wb_valid      (wb_valid[6]),
     .wb_frame      (wb_frame[6]),
@@ -632,7 +624,6 @@
     .req_envelope  (req_request[7].envelope),
     .req_duration  (req_request[7].duration),
     .req_offset    (req_request[7].offset),
-    .req_load      ({req_request[7].angle, req_request[7].start[31:0]}),
     .frame_rdata   (frame_rdata[7]),
     .wb_valid      (wb_valid[7]),
     .wb_frame      (wb_frame[7]),
