--- a/tb/vinca_gpe_tb.sv
+++ b/tb/vinca_gpe_tb.sv
@@ -1321,6 +1321,124 @@
     run_timeline($sformatf("timeline_stream_%s_%0d", stream_names[kind], count), kind > 0);
   endtask
 
+  // Pulses of qubit 16 * lane + 12 wait behind a full FIFO while gates on
+  // the next lane move the release time nine octants on. On the queue's
+  // 2^50 time line this brings them round to the octant below the release
+  // time. They lie above every slot of that octant, so only their far mark
+  // keeps them ahead of the slots. Pulses in the slots then arrive, first in
+  // order and then as order errors, and more order errors and later pulses
+  // follow once the FIFO opens. Each order error reaches the queue while
+  // every later pulse of the lane still waits there, so the lane must
+  // deliver all of them in start order. Amplitudes number the pulses in
+  // start order. A start wraps every two octants, so the slots, eight
+  // octants on, are written from base and the later pulses from
+  // base + OCTANT.
+  localparam logic [47:0] WAIT_START  = OCTANT - 48'h1000;
+  localparam logic [47:0] SLOT_STEP   = 48'h400;
+  localparam int          SLOTS       = 11;
+  localparam int          IN_ORDER    = 5;
+  localparam int          BEFORE_OPEN = 9;
+
+  // The order errors must reach the queue after the lane has seen the
+  // release time move, and the FIFO must open after the last of them. Each
+  // wait is twice the least that works.
+  localparam int          MOVE_WAIT   = 2;
+  localparam int          OPEN_WAIT   = 10;
+
+  // Slots in sending order: in order, order errors, order errors once the
+  // FIFO is open
+  int far_slots [SLOTS] = '{2, 4, 5, 8, 10, 1, 0, 3, 6, 7, 9};
+
+  task automatic far_passed_order(int lane, int depth);
+    string       check;
+    string       seen;
+    int          qubit;
+    int          other;
+    int          first;
+    int          skip;
+    int          later;
+    int          count;
+    int          last;
+    int          size;
+    bit          ordered;
+    logic [47:0] base;
+
+    check = $sformatf("far_passed_lane%0d_depth%0d", lane, depth);
+    qubit = 16 * lane + TIMELINE_QUBIT;
+    other = 16 * ((lane + 1) % 8) + TIMELINE_QUBIT;
+    first = FIFO_ENTRIES + depth + 1;
+    skip  = depth > QUEUE_ENTRIES - BEFORE_OPEN ? depth - QUEUE_ENTRIES + BEFORE_OPEN : 0;
+    later = 0;
+    count = first - 1;
+    base  = {lane[0], 47'h0};
+    pulse_core_reset(CORE_RESET_CYCLES);
+    core_cycles(6);
+    scoreboard.label = check;
+    wg_mode[lane] = 2'd2;
+
+    // FIFO filled, then the waiting pulses
+    for (int k = 0; k < count; k++) begin
+      send(make_gate(0, qubit, 32'(k + 1) << 16, base + WAIT_START + 48'(k)));
+    end
+
+    // Release time eight octants on, one octant a gate
+    for (int k = 1; k <= 8; k++) send(make_gate(0, other, ONE, base + 48'(k) * OCTANT + 48'd8));
+
+    // Slots in order. A deeper wait leaves out the first of them, so that
+    // the queue still takes every order error.
+    for (int k = skip; k < IN_ORDER; k++) begin
+      send(make_gate(0, qubit, 32'(first + far_slots[k]) << 16,
+                     base + 48'(far_slots[k] + 1) * SLOT_STEP));
+      count++;
+    end
+
+    // One octant more, then order errors
+    send(make_gate(0, other, ONE, base + OCTANT + 48'd8));
+    wait_sent();
+    core_cycles(MOVE_WAIT);
+    for (int k = skip > IN_ORDER ? skip : IN_ORDER; k < BEFORE_OPEN; k++) begin
+      send(make_gate(0, qubit, 32'(first + far_slots[k]) << 16,
+                     base + 48'(far_slots[k] + 1) * SLOT_STEP));
+      count++;
+    end
+
+    // Later pulse where the queue has room
+    if (count - FIFO_ENTRIES < QUEUE_ENTRIES) begin
+      send(make_gate(0, qubit, 32'(first + SLOTS + later) << 16, base + OCTANT + 48'(16 + later)));
+      later++;
+      count++;
+    end
+    wait_sent();
+    core_cycles(OPEN_WAIT);
+
+    // FIFO open, order errors and later pulses between the pops
+    wg_mode[lane] = 2'd0;
+    for (int k = BEFORE_OPEN; k < SLOTS; k++) begin
+      send(make_gate(0, qubit, 32'(first + far_slots[k]) << 16,
+                     base + 48'(far_slots[k] + 1) * SLOT_STEP));
+      send(make_gate(0, qubit, 32'(first + SLOTS + later) << 16, base + OCTANT + 48'(16 + later)));
+      later++;
+      count += 2;
+    end
+    drain(check);
+
+    // Delivery in start order
+    seen = "";
+    last = 0;
+    ordered = scoreboard.delivered[lane] == count;
+    size = scoreboard.delivered_log[lane].size();
+    for (int k = size - scoreboard.delivered[lane]; k < size; k++) begin
+      ordered = ordered && int'(scoreboard.delivered_log[lane][k][39:24]) > last;
+      last = int'(scoreboard.delivered_log[lane][k][39:24]);
+      seen = {seen, $sformatf(" %0d", last)};
+    end
+    if (!ordered) begin
+      fail(check, $sformatf("lane %0d delivered %0d of %0d pulses, numbered in start order as%s",
+                            lane, scoreboard.delivered[lane], count, seen));
+    end
+    check_counters(check);
+  endtask
+
   task automatic test_ordering();
     run_vectors("ordering", 1'b0, 24,
                 '{"DR1_release_behind_held_pulse", "held_frame_order", "freq_set_then_pulse",
@@ -1376,6 +1494,9 @@
     for (int count = 6; count <= 17; count++) begin
       for (int kind = 0; kind < 4; kind++) timeline_stream(kind, count);
     end
+
+    // Waiting pulses nine octants behind the release time
+    for (int depth = 1; depth < QUEUE_ENTRIES; depth++) far_passed_order(depth % 8, depth);
     scoreboard.label = "";
   endtask
 
