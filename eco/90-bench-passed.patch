--- a/tb/vinca_gpe_tb.sv
+++ b/tb/vinca_gpe_tb.sv
@@ -1145,6 +1145,54 @@
     check_counters(check);
   endtask
 
+  // Passed and unpassed pulses of qubit 16 * lane + 9 meet in the queue at
+  // the given depth while the lane's FIFO is full. The release time then
+  // moves one octant on, which clocks the queue with no insert or pop, and
+  // the pulse behind the boundary must still wait for the held PULSE gate
+  // on frame 31.
+  localparam logic [47:0] OCTANT        = 48'h2000_0000_0000;
+  localparam int          QUEUE_ENTRIES = 16;
+  localparam int          FIFO_ENTRIES  = 8;
+  localparam int          CHAIN_FIRST   = 4;
+  localparam int          CHAIN_NEXT    = 3;
+
+  // The FIFO opens about ten cycles after the release time leaves the
+  // first octant and twenty before the held gate issues. Opened earlier,
+  // it would drain the queued pulses before they are passed.
+  localparam int          FIFO_OPEN     = 40;
+
+  task automatic passed_boundary(int lane, int depth);
+    string       check;
+    int          qubit;
+    logic [47:0] base;
+    logic [47:0] held;
+
+    check = $sformatf("passed_boundary_lane%0d_depth%0d", lane, depth);
+    qubit = 16 * lane + 9;
+    base  = {3'(lane + depth), 45'h0_0123_4560};
+    held  = base + OCTANT;
+    pulse_core_reset(CORE_RESET_CYCLES);
+    core_cycles(6);
+    scoreboard.label = check;
+    wg_mode[lane] = 2'd2;
+
+    // FIFO filled, then the pulses to be passed
+    for (int k = 0; k < FIFO_ENTRIES + depth; k++) send(make_gate(0, qubit, ONE, base + 48'(k)));
+
+    // Frame 31 writes, the held gate and one pulse past it
+    for (int k = 0; k < CHAIN_FIRST + CHAIN_NEXT; k++) begin
+      send(make_gate(1, qubit, ONE, k < CHAIN_FIRST ? base + 48'h100 : held));
+    end
+    send(make_gate(2, qubit, ONE, held));
+    send(make_gate(0, qubit, ONE, held + 48'd1));
+
+    wait_sent();
+    core_cycles(FIFO_OPEN);
+    wg_mode[lane] = 2'd0;
+    drain(check);
+    check_counters(check);
+  endtask
+
   task automatic test_ordering();
     run_vectors("ordering", 1'b0, 24,
                 '{"DR1_release_behind_held_pulse", "held_frame_order", "freq_set_then_pulse",
@@ -1173,6 +1221,18 @@
     release_half_range(7, "release_half_range_lane0");
     release_half_range(23, "release_half_range_lane1");
     queue_half_range("queue_half_range");
+
+    for (int lane = 0; lane < 8; lane++) begin
+      load_record(record_index(16 * lane + 9, 0), random_record(PULSE, 30));
+      load_record(record_index(16 * lane + 9, 1), random_record(VIRTUAL_Z, 31));
+      load_record(record_index(16 * lane + 9, 2), random_record(PULSE, 31));
+      load_frame(frame_address(lane, 30), random_frame());
+      load_frame(frame_address(lane, 31), random_frame());
+
+      // A full queue leaves no credit for the held gate, so depth 15 is not built
+      for (int depth = 1; depth < QUEUE_ENTRIES - 1; depth++) passed_boundary(lane, depth);
+    end
+    scoreboard.label = "";
   endtask
 
   task automatic test_errors();
