--- a/tb/gpe_tb_pkg.sv
+++ b/tb/gpe_tb_pkg.sv
@@ -195,6 +195,7 @@
     bit       has_pulse;
     int       pulse_lane;
     command_t command;
+    longint   line_start;
     int       frame_a;
     int       frame_b;
   } outcome_t;
@@ -211,6 +212,7 @@
     logic [31:0] gate_count;
     bit          error_seen;
     logic [47:0] highest;
+    longint      highest_line;
     bit          have_highest;
     int          pulses_accepted [LANES];
 
@@ -285,6 +287,7 @@
       int          lane;
       logic [31:0] angle;
       logic [47:0] start;
+      logic [47:0] distance;
       logic [31:0] t32;
       logic [31:0] frequency;
       logic [31:0] phase;
@@ -305,14 +308,20 @@
         return result;
       end
 
+      // Order check and place on the time line
       start = gate[47:0];
       if (have_highest && earlier(start, highest)) begin
         result.order_error = 1;
         err_order++;
         error_seen = 1;
+        distance = highest - start;
+        result.line_start = highest_line - longint'(distance);
       end else begin
+        distance = start - highest;
+        highest_line = have_highest ? highest_line + longint'(distance) : longint'(start);
         highest = start;
         have_highest = 1;
+        result.line_start = highest_line;
       end
 
       index = record_index(int'(gate[86:80]), int'(gate[89:87]));
@@ -378,9 +387,13 @@
   // Pulse scoreboard
   // ------------------------------------------------------------------------
 
+  // A pulse listed before its gate is accepted lies after every accepted start
+  localparam longint NOT_ACCEPTED = 64'h7FFF_FFFF_FFFF_FFFF;
+
   typedef struct {
     command_t command;
     command_t alternative;
+    longint   line_start; // start on the time line
     bit       has_alternative;
     bit       free;       // leaves anywhere in its lane (order error)
     bit       optional;   // may be dropped by a reset
@@ -410,10 +423,12 @@
       return label == "" ? check : {label, "/", check};
     endfunction
 
-    function void add(int lane, command_t command, bit free, bit optional, int number);
+    function void add(int lane, command_t command, longint line_start, bit free, bit optional,
+                      int number);
       expected_t entry;
       entry.command = command;
       entry.alternative = command;
+      entry.line_start = line_start;
       entry.has_alternative = 0;
       entry.free = free;
       entry.optional = optional;
@@ -423,12 +438,24 @@
     endfunction
 
     // Either of two commands may come, as where a load races a gate
-    function void add_alternative(int lane, command_t command, command_t alternative, int number);
-      add(lane, command, 0, 0, number);
+    function void add_alternative(int lane, command_t command, command_t alternative,
+                                  longint line_start, int number);
+      add(lane, command, line_start, 0, 0, number);
       expected[lane][expected[lane].size() - 1].alternative = alternative;
       expected[lane][expected[lane].size() - 1].has_alternative = 1;
     endfunction
 
+    // Pulses listed ahead of their gates are placed as the gates are accepted
+    function void place(int lane, logic [47:0] start, longint line_start);
+      for (int k = 0; k < expected[lane].size(); k++) begin
+        if (expected[lane][k].line_start == NOT_ACCEPTED &&
+            expected[lane][k].command[111:64] === start) begin
+          expected[lane][k].line_start = line_start;
+          return;
+        end
+      end
+    endfunction
+
     // Every pulse still expected on the lane may now be dropped
     function void make_optional(int lane);
       for (int k = 0; k < expected[lane].size(); k++) expected[lane][k].optional = 1;
@@ -449,8 +476,7 @@
     endfunction
 
     function void deliver(int lane, command_t command);
-      int          match;
-      logic [47:0] start;
+      int match;
 
       match = -1;
       for (int k = 0; k < expected[lane].size(); k++) begin
@@ -482,13 +508,14 @@
         return;
       end
 
-      start = command[111:64];
+      // Start order on the time line
       if (!expected[lane][match].free) begin
         for (int k = 0; k < expected[lane].size(); k++) begin
           if (!expected[lane][k].free && !expected[lane][k].optional &&
-              earlier(expected[lane][k].command[111:64], start)) begin
-            fail(named("pulse_order"), $sformatf("lane %0d delivered start 0x%012h ahead of start 0x%012h",
-                                          lane, start, expected[lane][k].command[111:64]));
+              expected[lane][k].line_start < expected[lane][match].line_start) begin
+            fail(named("pulse_order"), $sformatf("lane %0d delivered start 0x%012h ahead of start 0x%012h, 0x%0h earlier on the time line",
+                                          lane, command[111:64], expected[lane][k].command[111:64],
+                                          expected[lane][match].line_start - expected[lane][k].line_start));
             break;
           end
         end
--- a/tb/vinca_gpe_tb.sv
+++ b/tb/vinca_gpe_tb.sv
@@ -331,18 +331,20 @@
 
     if (model_mode) begin
       reference_pulses[outcome.pulse_lane].push_back(outcome.command);
+      scoreboard.place(outcome.pulse_lane, gate[47:0], outcome.line_start);
     end else if (race_record == index) begin
       scoreboard.add_alternative(outcome.pulse_lane, outcome.command,
-                                 pulse_command(gate, race_record_new, frame_word), gate_number);
+                                 pulse_command(gate, race_record_new, frame_word),
+                                 outcome.line_start, gate_number);
       race_gates.push_back('{gate_number, $realtime});
     end else if (race_frame >= 0 && race_frame == outcome.frame_a &&
                  reference.records[index][63:62] == PULSE) begin
       scoreboard.add_alternative(outcome.pulse_lane, outcome.command,
                                  pulse_command(gate, reference.records[index], race_frame_new),
-                                 gate_number);
+                                 outcome.line_start, gate_number);
       race_gates.push_back('{gate_number, $realtime});
     end else begin
-      scoreboard.add(outcome.pulse_lane, outcome.command, outcome.order_error,
+      scoreboard.add(outcome.pulse_lane, outcome.command, outcome.line_start, outcome.order_error,
                      lane_dropping[outcome.pulse_lane], gate_number);
     end
   endfunction
@@ -928,7 +930,7 @@
     // Expected pulses, lane by lane in delivery order
     for (int k = 0; k < expected_count; k++) begin
       if (expected_words[k][127:124] == 4'd1) begin
-        scoreboard.add(int'(expected_words[k][114:112]), expected_words[k][111:0],
+        scoreboard.add(int'(expected_words[k][114:112]), expected_words[k][111:0], NOT_ACCEPTED,
                        expected_words[k][120], 1'b0, k);
         model_pulses[int'(expected_words[k][114:112])].push_back(expected_words[k][111:0]);
       end
@@ -1146,31 +1148,42 @@
   endtask
 
   // Passed and unpassed pulses of qubit 16 * lane + 9 meet in the queue at
-  // the given depth while the lane's FIFO is full. The release time then
-  // moves one octant on, which clocks the queue with no insert or pop, and
-  // the pulse behind the boundary must still wait for the held PULSE gate
-  // on frame 31.
-  localparam logic [47:0] OCTANT        = 48'h2000_0000_0000;
+  // the given depth while the lane's FIFO is full. Gates on the next lane
+  // first move the release time four octants on while the lane is idle.
+  // Only the octant changes clock the queue then, and the queued pulses
+  // stay due only if those edges mark them. The release time then moves
+  // one octant more, and the pulse behind the boundary must still wait for
+  // the held PULSE gate on frame 31.
+  localparam logic [47:0] OCTANT        = 48'h8000_0000_0000;
   localparam int          QUEUE_ENTRIES = 16;
   localparam int          FIFO_ENTRIES  = 8;
   localparam int          CHAIN_FIRST   = 4;
   localparam int          CHAIN_NEXT    = 3;
 
-  // The FIFO opens about ten cycles after the release time leaves the
-  // first octant and twenty before the held gate issues. Opened earlier,
-  // it would drain the queued pulses before they are passed.
+  // The lane's clock must close before the release time leaves the first
+  // octant, and the frame 31 writes, which open it, must come after the
+  // release time has reached the lane four octants on. Each wait is twice
+  // the least that works.
+  localparam int          LANE_IDLE     = 8;
+  localparam int          STEPS_SETTLE  = 16;
+
+  // The FIFO opens about ten cycles after the fifth octant move of the
+  // release time and twelve before the held gate issues, so the passed
+  // pulses wait in the queue through all five moves.
   localparam int          FIFO_OPEN     = 40;
 
   task automatic passed_boundary(int lane, int depth);
     string       check;
     int          qubit;
     logic [47:0] base;
+    logic [47:0] moved;
     logic [47:0] held;
 
     check = $sformatf("passed_boundary_lane%0d_depth%0d", lane, depth);
     qubit = 16 * lane + 9;
     base  = {3'(lane + depth), 45'h0_0123_4560};
-    held  = base + OCTANT;
+    moved = base + 48'd4 * OCTANT;
+    held  = moved + OCTANT;
     pulse_core_reset(CORE_RESET_CYCLES);
     core_cycles(6);
     scoreboard.label = check;
@@ -1179,9 +1192,16 @@
     // FIFO filled, then the pulses to be passed
     for (int k = 0; k < FIFO_ENTRIES + depth; k++) send(make_gate(0, qubit, ONE, base + 48'(k)));
 
+    // Release time four octants on, one octant a gate
+    for (int k = 1; k <= 4; k++) begin
+      send(make_gate(0, 16 * ((lane + 1) % 8) + 9, ONE, base + 48'(k) * OCTANT),
+           k == 1 ? LANE_IDLE : 0);
+    end
+
     // Frame 31 writes, the held gate and one pulse past it
     for (int k = 0; k < CHAIN_FIRST + CHAIN_NEXT; k++) begin
-      send(make_gate(1, qubit, ONE, k < CHAIN_FIRST ? base + 48'h100 : held));
+      send(make_gate(1, qubit, ONE, k < CHAIN_FIRST ? moved + 48'h100 : held),
+           k == 0 ? STEPS_SETTLE : 0);
     end
     send(make_gate(2, qubit, ONE, held));
     send(make_gate(0, qubit, ONE, held + 48'd1));
@@ -1193,6 +1213,114 @@
     check_counters(check);
   endtask
 
+  // Starts on the time line past 2^48. Qubit 16 * lane + 12 plays PULSE
+  // and VIRTUAL_Z on frame 40 of its lane. Its PULSE record has amplitude
+  // 1.0, so a gate of angle k << 16 gives a pulse of amplitude k, which
+  // numbers each pulse in its lane's start order.
+  localparam int          TIMELINE_QUBIT  = 12;
+  localparam int          TIMELINE_FRAME  = 40;
+  localparam logic [47:0] SIXTEENTH_RANGE = 48'h1000_0000_0000;
+
+  gate_t       timeline_gates [$];
+  int          timeline_pulses [8];
+  logic [47:0] order_steps [4]  = '{48'd0, QUARTER_RANGE + 48'd4, HALF_RANGE + 48'd8,
+                                    HALF_RANGE + 48'd9};
+  logic [47:0] stream_rises [4] = '{QUARTER_RANGE, QUARTER_RANGE, HALF_RANGE, HALF_RANGE - 48'd1};
+  string       stream_names [4] = '{"one_lane", "spread", "spread_half", "spread_below_half"};
+
+  function automatic void timeline_pulse(int lane, logic [47:0] start);
+    timeline_pulses[lane]++;
+    timeline_gates.push_back(make_gate(0, 16 * lane + TIMELINE_QUBIT,
+                                       32'(timeline_pulses[lane]) << 16, start));
+  endfunction
+
+  // The second waits for the frame write of the first
+  function automatic void timeline_virtual_z(int lane, logic [47:0] start);
+    for (int k = 2; k > 0; k--) begin
+      timeline_gates.push_back(make_gate(1, 16 * lane + TIMELINE_QUBIT, ONE, start - 48'(k)));
+    end
+  endfunction
+
+  task automatic run_timeline(string check, bit full_rate);
+    int first;
+
+    pulse_core_reset(CORE_RESET_CYCLES);
+    core_cycles(6);
+    scoreboard.label = check;
+    first = gate_number;
+    foreach (timeline_gates[k]) send(timeline_gates[k]);
+    wait_sent();
+
+    // One gate a cycle
+    for (int k = first + 1; full_rate && k < gate_number; k++) begin
+      if (accept_times[k] - accept_times[k - 1] > 1.5 * core_period) begin
+        fail(check, $sformatf("gate %0d of %0d taken %0.0f cycles after the one before",
+                              k - first + 1, gate_number - first,
+                              (accept_times[k] - accept_times[k - 1]) / core_period));
+      end
+    end
+    drain(check);
+
+    // Start order by lane
+    for (int lane = 0; lane < 8; lane++) begin
+      string seen;
+      string wanted;
+      int    size;
+      seen = "";
+      wanted = "";
+      size = scoreboard.delivered_log[lane].size();
+      for (int k = size - scoreboard.delivered[lane]; k < size; k++) begin
+        seen = {seen, $sformatf(" %0d", scoreboard.delivered_log[lane][k][39:24])};
+      end
+      for (int k = 1; k <= timeline_pulses[lane]; k++) wanted = {wanted, $sformatf(" %0d", k)};
+      if (scoreboard.delivered[lane] == timeline_pulses[lane] && seen != wanted) begin
+        fail(check, $sformatf("lane %0d delivered pulses%s, start order is%s", lane, seen, wanted));
+      end
+    end
+    check_counters(check);
+    timeline_gates.delete();
+    foreach (timeline_pulses[lane]) timeline_pulses[lane] = 0;
+  endtask
+
+  // Four pulses on one lane, the last two more than 2^47 after the first
+  // and none an order error. In the held case two virtual Z gates on the
+  // next lane go first, and the pulses pass the second.
+  task automatic timeline_order(int lane, bit held);
+    logic [47:0] start;
+    start = {3'(lane + 3 * held), 45'h0ABC_1234_5678};
+    if (held) timeline_virtual_z((lane + 1) % 8, start);
+    foreach (order_steps[k]) timeline_pulse(lane, start + order_steps[k]);
+    run_timeline($sformatf("timeline_order_%slane%0d", held ? "held_" : "", lane), 1'b0);
+  endtask
+
+  // While the virtual Z at r is held, pulse E enters the queue of this lane
+  // 2^47 - 16 ahead of r, and B and C of another lane follow 2^47 - 16 and
+  // 2^47 - 16 + 2^44 after E. With the bus idle the release time must then
+  // reach E. A drop of E would show in the counter check.
+  task automatic timeline_idle_release(int lane);
+    logic [47:0] start;
+    int          other;
+    start = {3'(lane), SIXTEENTH_RANGE[44:0]} + 48'h7531;
+    other = (lane + 5) % 8;
+    timeline_virtual_z((lane + 2) % 8, start + 48'd1);
+    timeline_pulse(lane, start + HALF_RANGE - 48'd16);
+    timeline_pulse(other, start - 48'd32);
+    timeline_pulse(other, start - 48'd32 + SIXTEENTH_RANGE);
+    run_timeline($sformatf("timeline_idle_release_lane%0d", lane), 1'b0);
+  endtask
+
+  // Starts that rise by a fixed step, on one lane or round the eight lanes.
+  // Every stream crosses 2^48 at least once. Spread over eight lanes, the
+  // stream stays within the rate of every waveform generator.
+  task automatic timeline_stream(int kind, int count);
+    logic [47:0] start;
+    start = {3'(count + kind), 45'h1357_9BDF_0246};
+    for (int k = 0; k < count; k++) begin
+      timeline_pulse(kind == 0 ? count % 8 : (count + k) % 8, start + 48'(k) * stream_rises[kind]);
+    end
+    run_timeline($sformatf("timeline_stream_%s_%0d", stream_names[kind], count), kind > 0);
+  endtask
+
   task automatic test_ordering();
     run_vectors("ordering", 1'b0, 24,
                 '{"DR1_release_behind_held_pulse", "held_frame_order", "freq_set_then_pulse",
@@ -1228,10 +1356,26 @@
       load_record(record_index(16 * lane + 9, 2), random_record(PULSE, 31));
       load_frame(frame_address(lane, 30), random_frame());
       load_frame(frame_address(lane, 31), random_frame());
+    end
 
-      // A full queue leaves no credit for the held gate, so depth 15 is not built
+    // A full queue leaves no credit for the held gate, so depth 15 is not built
+    for (int lane = 0; lane < 8; lane++) begin
       for (int depth = 1; depth < QUEUE_ENTRIES - 1; depth++) passed_boundary(lane, depth);
     end
+
+    // Time line past 2^48
+    for (int lane = 0; lane < 8; lane++) begin
+      load_record(record_index(16 * lane + TIMELINE_QUBIT, 0),
+                  make_record(PULSE, 8'h5A, 16'h4000, 16'd48, TIMELINE_FRAME, 16'(lane)));
+      load_record(record_index(16 * lane + TIMELINE_QUBIT, 1),
+                  random_record(VIRTUAL_Z, TIMELINE_FRAME));
+      load_frame(frame_address(lane, TIMELINE_FRAME), random_frame());
+    end
+    for (int run = 0; run < 16; run++) timeline_order(run % 8, run >= 8);
+    for (int lane = 0; lane < 8; lane++) timeline_idle_release(lane);
+    for (int count = 6; count <= 17; count++) begin
+      for (int kind = 0; kind < 4; kind++) timeline_stream(kind, count);
+    end
     scoreboard.label = "";
   endtask
 
@@ -1361,6 +1505,10 @@
     logic [47:0] start;
     word_t       stalled_record;
 
+    // Gates on traffic_start lie behind the starts below and count as
+    // order errors
+    traffic_start = 48'h0000_0001_0000;
+
     // Qubits 37 (lane 2) and 53 (lane 3) share calibration bank 1
     load_record(record_index(37, 0), random_record(PULSE, 5));
     load_record(record_index(37, 1), random_record(VIRTUAL_Z, 5));
