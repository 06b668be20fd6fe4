--- a/tb/vinca_gpe_tb.sv
+++ b/tb/vinca_gpe_tb.sv
@@ -1222,15 +1222,26 @@
   localparam logic [47:0] SIXTEENTH_RANGE = 48'h1000_0000_0000;
 
   gate_t       timeline_gates [$];
+  int          timeline_idle [int];
   int          timeline_pulses [8];
   logic [47:0] order_steps [4]  = '{48'd0, QUARTER_RANGE + 48'd4, HALF_RANGE + 48'd8,
                                     HALF_RANGE + 48'd9};
   logic [47:0] stream_rises [4] = '{QUARTER_RANGE, QUARTER_RANGE, HALF_RANGE, HALF_RANGE - 48'd1};
   string       stream_names [4] = '{"one_lane", "spread", "spread_half", "spread_below_half"};
 
-  function automatic void timeline_pulse(int lane, logic [47:0] start);
+  task automatic load_timeline_records();
+    for (int lane = 0; lane < 8; lane++) begin
+      load_record(record_index(16 * lane + TIMELINE_QUBIT, 0),
+                  make_record(PULSE, 8'h5A, 16'h4000, 16'd48, TIMELINE_FRAME, 16'(lane)));
+      load_record(record_index(16 * lane + TIMELINE_QUBIT, 1),
+                  random_record(VIRTUAL_Z, TIMELINE_FRAME));
+      load_frame(frame_address(lane, TIMELINE_FRAME), random_frame());
+    end
+  endtask
+
+  function automatic void timeline_pulse(int lane, logic [47:0] start, int gate_type = 0);
     timeline_pulses[lane]++;
-    timeline_gates.push_back(make_gate(0, 16 * lane + TIMELINE_QUBIT,
+    timeline_gates.push_back(make_gate(gate_type, 16 * lane + TIMELINE_QUBIT,
                                        32'(timeline_pulses[lane]) << 16, start));
   endfunction
 
@@ -1241,18 +1252,20 @@
     end
   endfunction
 
-  task automatic run_timeline(string check, bit full_rate);
+  task automatic run_timeline(string check, bit full_rate, int rate_from = 1);
     int first;
 
     pulse_core_reset(CORE_RESET_CYCLES);
     core_cycles(6);
     scoreboard.label = check;
     first = gate_number;
-    foreach (timeline_gates[k]) send(timeline_gates[k]);
+    foreach (timeline_gates[k]) begin
+      send(timeline_gates[k], timeline_idle.exists(k) ? timeline_idle[k] : 0);
+    end
     wait_sent();
 
     // One gate a cycle
-    for (int k = first + 1; full_rate && k < gate_number; k++) begin
+    for (int k = first + rate_from; full_rate && k < gate_number; k++) begin
       if (accept_times[k] - accept_times[k - 1] > 1.5 * core_period) begin
         fail(check, $sformatf("gate %0d of %0d taken %0.0f cycles after the one before",
                               k - first + 1, gate_number - first,
@@ -1279,6 +1292,7 @@
     end
     check_counters(check);
     timeline_gates.delete();
+    timeline_idle.delete();
     foreach (timeline_pulses[lane]) timeline_pulses[lane] = 0;
   endtask
 
@@ -1439,6 +1453,218 @@
     check_counters(check);
   endtask
 
+  // Qubit 16 * lane + 12 also plays TWO_QUBIT with frame A 40 and a PULSE
+  // of amplitude 1.0 on frame 47, numbered like its pulses on frame 40.
+  // Qubit 16 * lane + 13 plays VIRTUAL_Z on frames 41 to 46, which nothing
+  // else writes.
+  localparam int HELD_TWO_QUBIT = 2;
+  localparam int HELD_PASS      = 3;
+  localparam int PASS_FRAME     = 47;
+  localparam int SPARE_QUBIT    = 13;
+  localparam int SPARE_FRAME    = 41;
+  localparam int SPARE_COUNT    = 6;
+
+  task automatic load_held_records();
+    for (int lane = 0; lane < 8; lane++) begin
+      load_record(record_index(16 * lane + TIMELINE_QUBIT, HELD_TWO_QUBIT),
+                  random_record(TWO_QUBIT, TIMELINE_FRAME));
+      load_record(record_index(16 * lane + TIMELINE_QUBIT, HELD_PASS),
+                  make_record(PULSE, 8'hA5, 16'h4000, 16'd48, PASS_FRAME, 16'(lane)));
+      load_frame(frame_address(lane, PASS_FRAME), random_frame());
+      for (int k = 0; k < SPARE_COUNT; k++) begin
+        load_record(record_index(16 * lane + SPARE_QUBIT, k),
+                    random_record(VIRTUAL_Z, SPARE_FRAME + k));
+        load_frame(frame_address(lane, SPARE_FRAME + k), random_frame());
+      end
+    end
+  endtask
+
+  // Spare frame n, taken round the lanes other than skip, or round all
+  // eight when skip is negative
+  function automatic gate_t spare_z(int skip, int n, logic [47:0] start);
+    int lanes;
+    int lane;
+    lanes = skip < 0 ? 8 : 7;
+    lane = skip < 0 ? n % 8 : (skip + 1 + n % 7) % 8;
+    return make_gate((n / lanes) % SPARE_COUNT, 16 * lane + SPARE_QUBIT, random.word32(), start);
+  endfunction
+
+  // Virtual Z gates V1 and V2 on frame 40 of the lane at cycles 0 and 1,
+  // then one virtual Z a cycle round the 48 spare frames. Starts rise by 1
+  // and then by a large step. Behind V2 each gate passes through a slot,
+  // and once V2 has issued none may wait. The gates taken while V2 waits
+  // for the write of V1 are not checked, since a wait on a frame may slow
+  // the bus.
+  localparam int SMALL_RISES = 150;
+  localparam int LARGE_RISES = 256;
+  localparam int HELD_WAIT   = 8;
+
+  logic [47:0] held_rises [3]      = '{OCTANT, OCTANT - 48'd1, 48'h7000_0000_0000};
+  string       held_rise_names [3] = '{"octant", "below_octant", "seven_sixteenths"};
+
+  task automatic full_rate_after_hold(int lane, int rise);
+    logic [47:0] start;
+    start = {3'(lane + rise), 45'h0246_8ACE_1357};
+    timeline_virtual_z(lane, start + 48'd2);
+    start += 48'd1;
+    for (int k = 0; k < SMALL_RISES + LARGE_RISES; k++) begin
+      start += k < SMALL_RISES ? 48'd1 : held_rises[rise];
+      timeline_gates.push_back(spare_z(-1, k, start));
+    end
+    run_timeline($sformatf("full_rate_after_hold_%s_lane%0d", held_rise_names[rise], lane), 1'b1,
+                 HELD_WAIT + 2);
+  endtask
+
+  // A PULSE on frame 40 waits for the virtual Z before it, and pulses of
+  // the lane on frame 47 pass it. After an idle gap, gates of the other
+  // lanes follow back to back with fast rising starts. The gap sweeps the
+  // followers across the cycle in which the held pulse issues, so that the
+  // release time moves far while a gate behind it sits in a slot. The held
+  // pulse must still leave first.
+  localparam int PASS_FOLLOW = 24;
+  localparam int PASS_GAPS   = 7;
+
+  logic [47:0] pass_rises [2]      = '{OCTANT - 48'd1, SIXTEENTH_RANGE};
+  string       pass_rise_names [2] = '{"below_octant", "sixteenth"};
+  string       pass_kind_names [2] = '{"virtual_z", "pulses"};
+
+  task automatic held_pulse_passed(int lane, int passing, int gap, int rise, bit pulses);
+    logic [47:0] start;
+    start = {3'(lane + passing + gap), 45'h1A2B_3C4D_5E6F};
+    timeline_gates.push_back(make_gate(1, 16 * lane + TIMELINE_QUBIT, random.word32(), start));
+    for (int k = 1; k <= passing + 1; k++) begin
+      timeline_pulse(lane, start + 48'(k), k == 1 ? 0 : HELD_PASS);
+    end
+    timeline_idle[timeline_gates.size()] = gap;
+    start += 48'(passing + 1);
+    for (int k = 0; k < PASS_FOLLOW; k++) begin
+      start += pass_rises[rise];
+      if (pulses) timeline_pulse((lane + 1 + k % 7) % 8, start);
+      else timeline_gates.push_back(spare_z(lane, k, start));
+    end
+    run_timeline($sformatf("held_pulse_passed_lane%0d_%0d_gap%0d_%s_%s", lane, passing, gap,
+                           pass_rise_names[rise], pass_kind_names[pulses]), 1'b0);
+  endtask
+
+  // From cycle 0 after a core reset, a chain on frame 40 of lane 6 in
+  // which every gate waits for the write of the one before, then 40
+  // virtual Z gates on 32 spare frames of the other lanes, which have been
+  // idle for 200 cycles. The chain is virtual Z gates, or two-qubit gates
+  // with frame B 47 of lane 6. Each start lies a fixed step after the one
+  // before. The bounds on the cycles with gate_ready low are the figures
+  // expected for steps of 1, and for steps of 2^47 the measured figures
+  // rounded up to a multiple of 10.
+  localparam int CHAIN_LANE   = 6;
+  localparam int CHAIN_KINDS  = 4;
+  localparam int CHAIN_FOLLOW = 40;
+  localparam int CHAIN_FRAMES = 32;
+  localparam int FRAMES_IDLE  = 200;
+
+  localparam int READY_LOW_LIMIT [2][CHAIN_KINDS] = '{'{0, 10, 20, 2}, '{50, 50, 60, 40}};
+
+  int    chain_lengths [CHAIN_KINDS] = '{7, 8, 9, 5};
+  string chain_names [CHAIN_KINDS]   = '{"z_1_6", "z_1_7", "z_1_8", "two_qubit_1_4"};
+  string chain_step_names [2]        = '{"one", "octant"};
+
+  task automatic ready_low_chain(int kind, bit octant_steps);
+    string       name;
+    int          qubit;
+    int          low;
+    int unsigned waits;
+    logic [47:0] start;
+    logic [47:0] step;
+
+    name = $sformatf("ready_low_%s_%s_cycles", chain_names[kind], chain_step_names[octant_steps]);
+    qubit = 16 * CHAIN_LANE + TIMELINE_QUBIT;
+    step = octant_steps ? OCTANT : 48'd1;
+    start = {3'(kind), 45'h0FED_CBA9_8765};
+    for (int k = 0; k < chain_lengths[kind]; k++) begin
+      if (kind == CHAIN_KINDS - 1) begin
+        timeline_gates.push_back(make_gate(HELD_TWO_QUBIT, qubit,
+                                           two_qubit_angle(CHAIN_LANE, PASS_FRAME,
+                                                           random.below(1 << 23)), start));
+      end else begin
+        timeline_gates.push_back(make_gate(1, qubit, random.word32(), start));
+      end
+      start += step;
+    end
+    for (int k = 0; k < CHAIN_FOLLOW; k++) begin
+      timeline_gates.push_back(spare_z(CHAIN_LANE, k % CHAIN_FRAMES, start));
+      start += step;
+    end
+
+    core_cycles(FRAMES_IDLE);
+    waits = u_gate.wait_cycles;
+    run_timeline(name, 1'b0);
+    low = int'(u_gate.wait_cycles - waits);
+    $display("FIGURE %s %0d", name, low);
+    if (low > READY_LOW_LIMIT[octant_steps][kind]) begin
+      fail(name, $sformatf("gate_ready low %0d cycles, bound %0d", low,
+                           READY_LOW_LIMIT[octant_steps][kind]));
+    end
+  endtask
+
+  // Two or three pairs of virtual Z gates on frame 40, each pair on a lane of
+  // its own, with the second gate of each pair held for the write of the
+  // first. Virtual Z gates round the 48 spare frames follow back to back.
+  // Starts rise by 1 until 150 gates after the last pair and then by a large
+  // step. A held gate that reaches the hold queue while every gate there still
+  // waits fills a slot that stays filled until the bus pauses, and the release
+  // time then trails the stream by one more gate. The pairs lie one free gate
+  // apart, so that every held gate arrives before the first has issued. A held
+  // gate that arrives after that takes the slot of a ready gate and adds
+  // nothing. The figure counts the cycles in which the gate on the bus was not
+  // taken, from the gate HELD_WAIT + 1 after the last held gate. Each bound is
+  // the measured figure, because the run is deterministic.
+  localparam int HOLDS_FREE  = 1;
+  localparam int HOLDS_RISES = 6;
+
+  localparam int HOLDS_LIMIT [2][HOLDS_RISES] = '{'{1, 1, 1, 1, 0, 0}, '{2, 2, 2, 2, 1, 0}};
+
+  int          holds_lanes [3]                = '{1, 6, 3};
+  logic [47:0] holds_rises [HOLDS_RISES]      = '{OCTANT, OCTANT - 48'd1, 48'h7000_0000_0000,
+                                                  48'h6100_0000_0000, 48'h6000_0000_0000,
+                                                  QUARTER_RANGE};
+  string       holds_rise_names [HOLDS_RISES] = '{"octant", "below_octant", "seven_sixteenths",
+                                                  "above_three_eighths", "three_eighths",
+                                                  "quarter"};
+
+  task automatic full_rate_after_holds(int pairs, int rise);
+    string       name;
+    int          first;
+    int          from;
+    int          low;
+    logic [47:0] start;
+
+    name = $sformatf("full_rate_after_%0d_holds_%s_cycles", pairs, holds_rise_names[rise]);
+    start = {3'(pairs + rise), 45'h0369_CF25_8BE1};
+    for (int pair = 0; pair < pairs; pair++) begin
+      for (int k = 0; pair > 0 && k < HOLDS_FREE; k++) begin
+        start += 48'd1;
+        timeline_gates.push_back(spare_z(-1, timeline_gates.size(), start));
+      end
+      timeline_virtual_z(holds_lanes[pair], start + 48'd3);
+      start += 48'd2;
+    end
+    from = timeline_gates.size() + HELD_WAIT;
+    for (int k = 0; k < SMALL_RISES + LARGE_RISES; k++) begin
+      start += k < SMALL_RISES ? 48'd1 : holds_rises[rise];
+      timeline_gates.push_back(spare_z(-1, timeline_gates.size(), start));
+    end
+
+    first = gate_number;
+    run_timeline(name, 1'b0);
+    low = 0;
+    for (int k = first + from; k < gate_number; k++) begin
+      low += $rtoi((accept_times[k] - accept_times[k - 1]) / core_period + 0.5) - 1;
+    end
+    $display("FIGURE %s %0d", name, low);
+    if (low > HOLDS_LIMIT[pairs - 2][rise]) begin
+      fail(name, $sformatf("gate_ready low %0d cycles, bound %0d", low,
+                           HOLDS_LIMIT[pairs - 2][rise]));
+    end
+  endtask
+
   task automatic test_ordering();
     run_vectors("ordering", 1'b0, 24,
                 '{"DR1_release_behind_held_pulse", "held_frame_order", "freq_set_then_pulse",
@@ -1482,13 +1708,7 @@
     end
 
     // Time line past 2^48
-    for (int lane = 0; lane < 8; lane++) begin
-      load_record(record_index(16 * lane + TIMELINE_QUBIT, 0),
-                  make_record(PULSE, 8'h5A, 16'h4000, 16'd48, TIMELINE_FRAME, 16'(lane)));
-      load_record(record_index(16 * lane + TIMELINE_QUBIT, 1),
-                  random_record(VIRTUAL_Z, TIMELINE_FRAME));
-      load_frame(frame_address(lane, TIMELINE_FRAME), random_frame());
-    end
+    load_timeline_records();
     for (int run = 0; run < 16; run++) timeline_order(run % 8, run >= 8);
     for (int lane = 0; lane < 8; lane++) timeline_idle_release(lane);
     for (int count = 6; count <= 17; count++) begin
@@ -1497,9 +1717,53 @@
 
     // Waiting pulses nine octants behind the release time
     for (int depth = 1; depth < QUEUE_ENTRIES; depth++) far_passed_order(depth % 8, depth);
+
+    // Gates behind a held gate
+    load_held_records();
+    for (int run = 0; run < 6; run++) full_rate_after_hold(run % 2 == 0 ? 1 : 6, run / 2);
+    for (int run = 0; run < 16; run++) begin
+      for (int gap = 0; gap < PASS_GAPS; gap++) begin
+        held_pulse_passed((3 * run + gap) % 8, 1 + run % 4, gap, (run / 4) % 2, run >= 8);
+      end
+    end
+    for (int kind = 0; kind < CHAIN_KINDS; kind++) begin
+      ready_low_chain(kind, 1'b0);
+      ready_low_chain(kind, 1'b1);
+    end
+    for (int pairs = 2; pairs <= 3; pairs++) begin
+      for (int rise = 0; rise < HOLDS_RISES; rise++) full_rate_after_holds(pairs, rise);
+    end
     scoreboard.label = "";
   endtask
 
+  // Virtual Z gates V1 and V2 on frame 40 of the lane, V2 held for the
+  // write of V1, then virtual Z gates of the next lanes and a two-qubit
+  // gate T that names its own frame A as frame B. From V2 on each start
+  // lies exactly 2^47 after the one before. With three gates between, T
+  // lies four octants past the release time that V2 holds back, so it
+  // waits at the entry of the ordering unit. It must still count once.
+  task automatic same_frame_held(int lane, logic [47:0] start, int between);
+    string       check;
+    int          qubit;
+    logic [47:0] step;
+
+    check = $sformatf("same_frame_held_lane%0d_%0d_between_%012h", lane, between, start);
+    timeline_virtual_z(lane, start + 48'd2);
+    step = start + 48'd1;
+    for (int k = 1; k <= between; k++) begin
+      step += OCTANT;
+      timeline_gates.push_back(make_gate(1, 16 * ((lane + k) % 8) + TIMELINE_QUBIT,
+                                         random.word32(), step));
+    end
+    step += OCTANT;
+    qubit = 16 * ((lane + 4) % 8) + TIMELINE_QUBIT;
+    timeline_gates.push_back(make_gate(HELD_TWO_QUBIT, qubit,
+                                       two_qubit_angle((lane + 4) % 8, TIMELINE_FRAME,
+                                                       random.below(1 << 23)), step));
+    run_timeline(check, 1'b1);
+    check_register(check, REG_ERR_SAME_FRAME, 32'd1, "ERR_SAME_FRAME after one same-frame gate");
+  endtask
+
   task automatic test_errors();
     logic [31:0] value;
     logic [31:0] gates;
@@ -1572,6 +1836,19 @@
     send(make_gate(0, 1, ONE, reference.highest + 48'd3, 6'h10));
     drain("counter_clear");
     check_counters("counter_clear");
+
+    // Same-frame gate waiting at the entry
+    load_timeline_records();
+    load_held_records();
+    same_frame_held(0, 48'h0000_1234_5678, 3);
+    same_frame_held(3, 48'h5A5A_0000_0F0F, 3);
+    same_frame_held(5, 48'hFFFF_FFFF_FFFE, 3);
+    same_frame_held(7, 48'hFFFF_FFFF_FFFF, 3);
+    same_frame_held(2, 48'h7FFF_FFFF_FFFF, 3);
+    same_frame_held(0, 48'h0000_1234_5678, 2);
+    same_frame_held(5, 48'hFFFF_FFFF_FFFE, 2);
+    same_frame_held(6, 48'h8000_0000_0001, 2);
+    scoreboard.label = "";
   endtask
 
   // ------------------------------------------------------------------------
@@ -1619,6 +1896,114 @@
     race_gates.delete();
   endfunction
 
+  // A chain on frame 40 of lane 4 in which every gate waits for the write
+  // of the one before: virtual Z gates alone, or two two-qubit gates for
+  // every virtual Z with frame B 47 of lane 4 or of lane 1. Loads of
+  // records and frames that the chain does not use commit one after
+  // another while it runs, and the record loads stay on the chain's bank.
+  // Starts rise by 2^47, by a random step up to 2^47, or by 0 or 1.
+  //
+  // Each bound is the largest B response in clk_core cycles over seeds 1
+  // to 30, rounded up to a multiple of 10. With random steps the figure
+  // depends on the seed.
+  localparam int LOAD_CHAIN_LANE   = 4;
+  localparam int LOAD_CHAIN_GATES  = 72;
+  localparam int LOAD_QUBIT        = 14;
+  localparam int FEWEST_LOADS      = 4;
+
+  localparam int CALIB_LARGE_LIMIT = 70;
+  localparam int FRAME_LARGE_LIMIT = 90;
+  localparam int CALIB_SMALL_LIMIT = 30;
+  localparam int FRAME_SMALL_LIMIT = 70;
+
+  string load_chain_names [3] = '{"z", "two_qubit_one_lane", "two_qubit_two_lanes"};
+  string load_rise_names [3]  = '{"octant", "random", "zero_or_one"};
+  string load_step_names [2]  = '{"large", "small"};
+  string load_kind_names [2]  = '{"calib", "frame"};
+
+  function automatic logic [47:0] chain_rise(int rise);
+    case (rise)
+      0:       return OCTANT;
+      1:       return 48'({random.word32(), random.word32()}) % OCTANT + 48'd1;
+      default: return 48'(random.below(2));
+    endcase
+  endfunction
+
+  task automatic chain_loads(int kind, int rise, bit frame_loads, output int worst);
+    string       name;
+    int          qubit;
+    int          lane_b;
+    int          loads;
+    int          cycles;
+    int          limit;
+    logic [47:0] start;
+
+    name = $sformatf("%s_load_chain_%s_%s", load_kind_names[frame_loads], load_chain_names[kind],
+                     load_rise_names[rise]);
+    qubit = 16 * LOAD_CHAIN_LANE + TIMELINE_QUBIT;
+    lane_b = kind == 1 ? LOAD_CHAIN_LANE : 1;
+    if (rise == 2) limit = frame_loads ? FRAME_SMALL_LIMIT : CALIB_SMALL_LIMIT;
+    else limit = frame_loads ? FRAME_LARGE_LIMIT : CALIB_LARGE_LIMIT;
+    pulse_core_reset(CORE_RESET_CYCLES);
+    core_cycles(6);
+    scoreboard.label = name;
+    start = {3'(kind + rise), 45'h0135_7924_6801};
+    for (int k = 0; k < LOAD_CHAIN_GATES; k++) begin
+      if (kind == 0 || k % 3 == 0) begin
+        send(make_gate(1, qubit, random.word32(), start));
+      end else begin
+        send(make_gate(HELD_TWO_QUBIT, qubit,
+                       two_qubit_angle(lane_b, PASS_FRAME, random.below(1 << 23)), start));
+      end
+      start += chain_rise(rise);
+    end
+
+    // Loads until the last gate is taken
+    worst = 0;
+    loads = 0;
+    while (u_gate.pending() != 0) begin
+      if (frame_loads) begin
+        load_frame(frame_address(LOAD_CHAIN_LANE, SPARE_FRAME + loads % SPARE_COUNT),
+                   random_frame());
+      end else begin
+        load_record(record_index(16 * LOAD_CHAIN_LANE + LOAD_QUBIT, loads % 8),
+                    random_record(PULSE, SPARE_FRAME));
+      end
+      cycles = $rtoi(load_latency() / core_period + 0.5);
+      if (cycles > worst) worst = cycles;
+      loads++;
+    end
+    drain(name);
+    check_counters(name);
+
+    if (loads < FEWEST_LOADS) begin
+      fail("bench_setup", $sformatf("%s: only %0d loads while the chain ran", name, loads));
+    end
+    if (worst > limit) begin
+      fail(name, $sformatf("B response %0d clk_core cycles after the LOAD_CMD handshake, bound %0d",
+                           worst, limit));
+    end
+  endtask
+
+  task automatic chain_load_figures();
+    int worst [2][2];
+    int cycles;
+
+    foreach (worst[i, j]) worst[i][j] = 0;
+    for (int rise = 0; rise < 3; rise++) begin
+      for (int kind = 0; kind < 3; kind++) begin
+        for (int frame_loads = 0; frame_loads < 2; frame_loads++) begin
+          chain_loads(kind, rise, frame_loads != 0, cycles);
+          if (cycles > worst[rise == 2][frame_loads]) worst[rise == 2][frame_loads] = cycles;
+        end
+      end
+    end
+    foreach (worst[i, j]) begin
+      $display("FIGURE %s_load_chain_%s_steps_cycles %0d", load_kind_names[j],
+               load_step_names[i], worst[i][j]);
+    end
+  endtask
+
   task automatic test_loads();
     int          frame_f;
     int          record_r;
@@ -1814,6 +2199,15 @@
     send(make_gate(0, 37, ONE, start));
     drain("load_busy_status");
     check_counters("counters");
+
+    // Loads beside a chain of held gates, then a core reset so that the
+    // next starts need not follow the chain's
+    load_timeline_records();
+    load_held_records();
+    chain_load_figures();
+    pulse_core_reset(CORE_RESET_CYCLES);
+    core_cycles(6);
+    scoreboard.label = "";
   endtask
 
   // ------------------------------------------------------------------------
