--- a/tb/vinca_gpe_tb.sv
+++ b/tb/vinca_gpe_tb.sv
@@ -1103,6 +1103,48 @@
     check_counters(check);
   endtask
 
+  // Starts that move by half the range. Once the bus is idle every queued
+  // pulse must come, and the drain's bounded wait fails any that does not.
+  localparam logic [47:0] HALF_RANGE    = 48'h8000_0000_0000;
+  localparam logic [47:0] QUARTER_RANGE = 48'h4000_0000_0000;
+
+  // A start exactly half the range ahead is the new highest, and a later
+  // order error on lane 0 is not later than the release time
+  task automatic release_half_range(int far_qubit, string check);
+    logic [47:0] base;
+    pulse_core_reset(CORE_RESET_CYCLES);
+    core_cycles(6);
+    base = 48'h1234_5678_9ABC;
+    send(make_gate(0, 7, ONE, base));
+    send(make_gate(0, far_qubit, ONE, base + HALF_RANGE));
+    send(make_gate(0, 23, ONE, base + HALF_RANGE + 48'd1));
+    send(make_gate(0, 7, ONE, base + 48'd100));
+    drain(check);
+    check_counters(check);
+  endtask
+
+  // Lane 0 holds four pulses in its queue while the release time moves
+  // more than half the range past them. Each step is a legal new highest
+  // start on a lane of its own, because pulses of one lane that span half
+  // the range have no start order.
+  task automatic queue_half_range(string check);
+    logic [47:0] base;
+    pulse_core_reset(CORE_RESET_CYCLES);
+    core_cycles(6);
+    base = 48'h0000_00AB_0000;
+    wg_mode[0] = 2'd2;
+    for (int k = 0; k < 12; k++) send(make_gate(0, 7, ONE, base + 48'(k)));
+    send(make_gate(0, 23, ONE, base + 48'd12));
+    send(make_gate(0, 39, ONE, base + 48'd12 + QUARTER_RANGE));
+    send(make_gate(0, 55, ONE, base + 48'd11 + HALF_RANGE));
+    send(make_gate(0, 71, ONE, base + 48'd20 + HALF_RANGE));
+    wait_sent();
+    core_cycles(100);
+    wg_mode[0] = 2'd0;
+    drain(check);
+    check_counters(check);
+  endtask
+
   task automatic test_ordering();
     run_vectors("ordering", 1'b0, 24,
                 '{"DR1_release_behind_held_pulse", "held_frame_order", "freq_set_then_pulse",
@@ -1119,10 +1161,18 @@
     load_frame(frame_address(0, 20), random_frame());
     load_frame(frame_address(0, 21), random_frame());
     load_frame(frame_address(1, 20), random_frame());
+    for (int lane = 2; lane <= 4; lane++) begin
+      load_record(record_index(16 * lane + 7, 0), random_record(PULSE, 20));
+      load_frame(frame_address(lane, 20), random_frame());
+    end
 
     release_after_reset(48'hA000_0000_0000, "R4_upper_half_after_reset");
     release_after_reset(48'h0000_0000_0100, "R4_lower_start_after_reset");
     release_after_reset(48'hFFFF_FFFF_FFF8, "R4_wrap_after_reset");
+
+    release_half_range(7, "release_half_range_lane0");
+    release_half_range(23, "release_half_range_lane1");
+    queue_half_range("queue_half_range");
   endtask
 
   task automatic test_errors();
@@ -1438,6 +1488,225 @@
   endtask
 
   // ------------------------------------------------------------------------
+  // test=loads, behind a discarded gate
+  // ------------------------------------------------------------------------
+
+  // Frame F is lane 5's frame 9, on which qubit 90 plays PULSE and
+  // VIRTUAL_Z. Qubits 40 and 56 play PULSE on frame 12 of lanes 2 and 3,
+  // record R is qubit 41's PULSE in lane 2, and qubits 12, 28, 76 and 108
+  // play VIRTUAL_Z on frame 40 of lanes 0, 1, 4 and 6.
+  localparam int DISCARD_FRAME  = 5 * 64 + 9;
+  localparam int DISCARD_RECORD = 41 * 8;
+
+  int hold_qubits [4] = '{12, 28, 76, 108};
+
+  function automatic gate_t next_gate(int qubit, int gate_type, logic [31:0] angle = ONE,
+                                      logic [5:0] reserved = 6'd0);
+    traffic_start += 48'd1;
+    return make_gate(gate_type, qubit, angle, traffic_start, reserved);
+  endfunction
+
+  task automatic wait_accepted(int number, string check, int limit = 1000);
+    int cycles;
+    cycles = 0;
+    while (gate_number < number && cycles < limit) begin
+      @(posedge clk_core);
+      cycles++;
+    end
+    if (gate_number < number) begin
+      fail("bench_setup", $sformatf("%s: gate %0d not accepted in %0d cycles", check, number, limit));
+    end
+  endtask
+
+  task automatic stage_load(int address, word_t word);
+    axi_write(REG_LOAD_DATA_LO, word[31:0]);
+    axi_write(REG_LOAD_DATA_HI, word[63:32]);
+    axi_write(REG_LOAD_ADDR, 32'(address));
+  endtask
+
+  task automatic await_load_command();
+    do @(posedge clk_cfg_out);
+    while (!(axi_awvalid && axi_awready && axi_awaddr == REG_LOAD_CMD));
+  endtask
+
+  // A virtual Z on F waits behind a lane without credits when the frame
+  // load of F commits. A discarded gate follows the commit.
+  task automatic frame_load_behind_credits(int count, int delay);
+    word_t       loaded;
+    logic [31:0] angle;
+    int          z_number;
+    int          probe;
+    realtime     z_time;
+    realtime     command_time;
+
+    loaded = random_frame();
+    angle = random.word32();
+    stage_load(DISCARD_FRAME, loaded);
+    wg_mode[2] = 2'd2;
+    for (int k = 0; k < count; k++) send(next_gate(40, 0, random_angle()));
+    send(next_gate(90, 1, angle));
+    z_number = gate_number + count + 1;
+    wait_accepted(z_number, "frame_load_behind_credits");
+    z_time = accept_times[z_number - 1];
+    core_cycles(150);
+    fork
+      axi_write(REG_LOAD_CMD, 32'd2);
+      begin
+        await_load_command();
+        core_cycles(delay);
+        send(next_gate(40, 0, ONE, 6'd36));
+        send(next_gate(56, 0, random_angle()));
+        core_cycles(20);
+        wg_mode[2] = 2'd0;
+      end
+    join
+    command_time = u_axi.address_time;
+    if (z_time >= command_time) begin
+      fail("bench_setup", "frame_load_behind_credits: virtual Z not accepted before the LOAD_CMD handshake");
+    end
+
+    // The pulse on F must see the loaded word alone
+    reference.load_frame(DISCARD_FRAME, loaded);
+    race_frame = DISCARD_FRAME;
+    race_frame_new = {loaded[63:32], loaded[31:0] + angle};
+    send(next_gate(90, 0, ONE));
+    wait_sent();
+    probe = gate_number;
+    drain("frame_load_behind_credits");
+    race_frame = -1;
+    race_gates.delete();
+    if (scoreboard.matched_alternative.exists(probe) && scoreboard.matched_alternative[probe] == 1) begin
+      fail("frame_load_behind_credits", $sformatf("discard %0d cycles after the commit: virtual Z accepted %0.1f ns before the LOAD_CMD handshake applied after the load",
+                                                  delay, command_time - z_time));
+    end
+  endtask
+
+  // Every gate waits for a frame written four gates earlier, so the hold
+  // queue fills. The commit is swept over the cycles around the pulse on F.
+  task automatic frame_load_behind_hold_queue(int count, int offset);
+    word_t   loaded;
+    int      pulse_number;
+    realtime pulse_time;
+
+    loaded = random_frame();
+    stage_load(DISCARD_FRAME, loaded);
+    race_frame = DISCARD_FRAME;
+    race_frame_new = loaded;
+    for (int k = 0; k < count; k++) send(next_gate(hold_qubits[k % 4], 1, random.word32()));
+    send(next_gate(90, 1, random.word32()));
+    send(next_gate(90, 0, random_angle()));
+    send(next_gate(40, 0, ONE, 6'd36));
+    pulse_number = gate_number + count + 2;
+    wait_accepted(pulse_number - 1, "frame_load_behind_hold_queue");
+    core_cycles(offset);
+    fork
+      axi_write(REG_LOAD_CMD, 32'd2);
+      begin
+        await_load_command();
+        send(next_gate(40, 0, ONE, 6'd37));
+      end
+    join
+    pulse_time = accept_times[pulse_number - 1];
+    if (verbose) begin
+      $display("hold queue %0d, offset %0d: pulse on F accepted %0.1f clk_core cycles before the LOAD_CMD handshake",
+               count, offset, (u_axi.address_time - pulse_time) / core_period);
+    end
+    reference.load_frame(DISCARD_FRAME, loaded);
+    drain("frame_load_behind_hold_queue");
+    check_race("frame_load_behind_hold_queue", u_axi.address_time, u_axi.response_time);
+    race_frame = -1;
+  endtask
+
+  // A gate of record R waits behind a lane without credits when the
+  // calibration load of R commits. A discarded gate follows the commit.
+  task automatic calib_load_behind_credits(int count, int delay);
+    word_t   replacement;
+    int      number;
+    realtime command_time;
+
+    replacement = random_record(PULSE, 12);
+    stage_load(DISCARD_RECORD, replacement);
+    race_record = DISCARD_RECORD;
+    race_record_new = replacement;
+    wg_mode[3] = 2'd2;
+    for (int k = 0; k < count; k++) send(next_gate(56, 0, random_angle()));
+    send(next_gate(41, 0, random_angle()));
+    number = gate_number + count + 1;
+    wait_accepted(number, "calib_load_behind_credits");
+    core_cycles(150);
+    fork
+      axi_write(REG_LOAD_CMD, 32'd1);
+      begin
+        await_load_command();
+        core_cycles(delay);
+        send(next_gate(40, 0, ONE, 6'd37));
+        core_cycles(20);
+        wg_mode[3] = 2'd0;
+      end
+    join
+    command_time = u_axi.address_time;
+    if (gate_number < number || accept_times[number - 1] >= command_time) begin
+      fail("bench_setup", "calib_load_behind_credits: gate of R not accepted before the LOAD_CMD handshake");
+    end
+    reference.load_record(DISCARD_RECORD, replacement);
+    drain("calib_load_behind_credits");
+    check_race("calib_load_behind_credits", command_time, u_axi.response_time);
+    race_record = -1;
+  endtask
+
+  task automatic test_loads_behind_discards();
+    int unsigned so_far;
+    int          failed;
+
+    load_record(record_index(90, 0), random_record(PULSE, 9));
+    load_record(record_index(90, 1), random_record(VIRTUAL_Z, 9));
+    load_record(record_index(40, 0), random_record(PULSE, 12));
+    load_record(record_index(56, 0), random_record(PULSE, 12));
+    load_record(DISCARD_RECORD, random_record(PULSE, 12));
+    load_frame(DISCARD_FRAME, random_frame());
+    load_frame(frame_address(2, 12), random_frame());
+    load_frame(frame_address(3, 12), random_frame());
+    foreach (hold_qubits[k]) begin
+      load_record(record_index(hold_qubits[k], 1), random_record(VIRTUAL_Z, 40));
+      load_frame(frame_address(hold_qubits[k] / 16, 40), random_frame());
+    end
+    traffic_start = 48'h0000_0010_0000;
+
+    failed = 0;
+    for (int count = 25; count <= 26; count++) begin
+      for (int delay = 60; delay <= 140; delay += 40) begin
+        so_far = failures;
+        frame_load_behind_credits(count, delay);
+        failed += failures != so_far;
+      end
+    end
+    $display("frame load behind credits, discard after the commit: %0d of 6 cases failed", failed);
+
+    failed = 0;
+    for (int count = 20; count <= 44; count += 8) begin
+      for (int offset = 0; offset <= 3; offset++) begin
+        so_far = failures;
+        frame_load_behind_hold_queue(count, offset);
+        failed += failures != so_far;
+      end
+    end
+    $display("frame load behind a full hold queue, discard after the commit: %0d of 16 cases failed",
+             failed);
+
+    failed = 0;
+    for (int count = 24; count <= 28; count++) begin
+      for (int delay = 0; delay <= 80; delay += 40) begin
+        so_far = failures;
+        calib_load_behind_credits(count, delay);
+        failed += failures != so_far;
+      end
+    end
+    $display("calibration load behind credits, discard after the commit: %0d of 15 cases failed",
+             failed);
+    check_counters("counters");
+  endtask
+
+  // ------------------------------------------------------------------------
   // test=backpressure
   // ------------------------------------------------------------------------
 
@@ -1601,6 +1870,34 @@
     send(pulse_gate(1, 0));
     drain("DR3_idle_lane");
     check_counters("counters");
+    idle_lane_in_wg_reset();
+  endtask
+
+  // Idle stretches with every reset released, then with rst_wg0_n held
+  // low, the gate bus and AXI quiet and every waveform generator ready.
+  // The gating probe in tests/probes measures the gated share over both.
+  localparam int IDLE_STRETCH = 2000;
+
+  task automatic idle_lane_in_wg_reset();
+    core_cycles(IDLE_STRETCH);
+    #0.31;
+    rst_wg_n[0] = 1'b0;
+    wg_reset_begin(0);
+    core_cycles(IDLE_STRETCH);
+
+    // Held reset seen, its lane dropping, the other lanes running
+    check_wg_status(0, 1'b1, "wg_reset_held");
+    send(pulse_gate(0, 0));
+    send(pulse_gate(4, 0));
+    drain("wg_reset_held");
+    #0.31;
+    rst_wg_n[0] = 1'b1;
+    lane_dropping[0] = 1'b0;
+    cfg_cycles(8);
+    check_wg_status(0, 1'b0, "wg_reset_held");
+    send(pulse_gate(0, 1));
+    drain("wg_reset_held");
+    check_counters("wg_reset_held");
   endtask
 
   // ------------------------------------------------------------------------
@@ -2882,7 +3179,10 @@
         core_cycles(8);
         test_error_seen();
       end
-      "loads":        test_loads();
+      "loads": begin
+        test_loads();
+        test_loads_behind_discards();
+      end
       "backpressure": test_backpressure();
       "reset_core":   test_reset_core();
       "reset_cfg":    test_reset_cfg();
--- /dev/null
+++ b/tests/probes/gating_probe.sv
@@ -0,0 +1,109 @@
+// ==========================================================================
+// gating_probe.sv    Gated share of clk_core registers in idle stretches
+// ==========================================================================
+
+`timescale 1ns/1ps
+
+module gating_probe;
+
+  import gpe_tb_pkg::*;
+
+  vinca_gpe_tb tb ();
+
+  // Registers behind each regional gate of the release 1.3 top, as the
+  // trunk report counts them on its netlist: 217 at the top and 4,038 in
+  // the lane behind each lane gate, 382 behind the calibration gate
+  localparam int  LANE_REGISTERS  = 4255;
+  localparam int  CALIB_REGISTERS = 382;
+  localparam int  CORE_REGISTERS  = 39100;
+  localparam real SHARE_MIN       = 0.85;
+
+  // A stretch starts SETTLE cycles after the last gate offer, AXI valid,
+  // pulse transfer or reset pin change, and is judged from SHORTEST cycles
+  localparam int SETTLE   = 64;
+  localparam int SHORTEST = 200;
+
+  wire [7:0] clk_lane  = tb.dut.clk_lane;
+  wire       clk_calib = tb.dut.clk_calib;
+
+  int unsigned edges [9];
+  int unsigned seen [9];
+
+  for (genvar i = 0; i < 8; i++) begin : g_lane
+    always @(posedge clk_lane[i]) edges[i]++;
+  end
+
+  always @(posedge clk_calib) edges[8]++;
+
+  // Current stretch
+  int          quiet = 0;
+  int          cycles = 0;
+  int          opened [9];
+  real         share_sum = 0.0;
+  real         share_least = 1.0;
+  realtime     started = 0.0;
+  logic [9:0]  pins;
+  logic [9:0]  last_pins = '1;
+  logic [7:0]  stretch_pins;
+  int          judged = 0;
+  int          below = 0;
+
+  function automatic void close_stretch();
+    string gates;
+    if (cycles >= SHORTEST) begin
+      gates = "";
+      foreach (opened[i]) gates = {gates, $sformatf(" %0d", opened[i])};
+      $display("PROBE %0d idle cycles from %0.1f ns, rst_wg_n 0x%02h: gated share %0.2f%% least, %0.2f%% mean; cycles open, lanes 0 to 7 and calibration:%s",
+               cycles, started, stretch_pins, 100.0 * share_least, 100.0 * share_sum / cycles, gates);
+      judged++;
+      if (share_least < SHARE_MIN) begin
+        below++;
+        fail("gated_share", $sformatf("%0d idle cycles from %0.1f ns with rst_wg_n 0x%02h: %0.2f%% of clk_core registers behind a closed gate in the worst cycle",
+                                      cycles, started, stretch_pins, 100.0 * share_least));
+      end
+    end
+    cycles = 0;
+    share_sum = 0.0;
+    share_least = 1.0;
+    foreach (opened[i]) opened[i] = 0;
+  endfunction
+
+  // Each gate's edges of the last clk_core cycle have landed by its fall
+  always @(negedge tb.clk_core) begin
+    int  closed;
+    real share;
+    bit  busy;
+
+    pins = {tb.rst_core_n, tb.rst_cfg_n, tb.rst_wg_n};
+    busy = tb.gate_valid !== 1'b0 || tb.axi_awvalid !== 1'b0 || tb.axi_wvalid !== 1'b0 ||
+           tb.axi_arvalid !== 1'b0 || tb.axi_bvalid !== 1'b0 || tb.axi_rvalid !== 1'b0 ||
+           (tb.pulse_valid & tb.pulse_ready) !== '0 || pins !== last_pins;
+    last_pins = pins;
+    quiet = busy ? 0 : quiet + 1;
+
+    if (quiet > SETTLE && tb.monitors_on) begin
+      if (cycles == 0) begin
+        started = $realtime;
+        stretch_pins = pins[7:0];
+      end
+      closed = 0;
+      for (int i = 0; i < 9; i++) begin
+        if (edges[i] == seen[i]) closed += i < 8 ? LANE_REGISTERS : CALIB_REGISTERS;
+        else opened[i]++;
+      end
+      share = real'(closed) / real'(CORE_REGISTERS);
+      share_sum += share;
+      if (share < share_least) share_least = share;
+      cycles++;
+    end else if (cycles > 0) begin
+      close_stretch();
+    end
+    seen = edges;
+  end
+
+  final begin
+    if (cycles > 0) close_stretch();
+    $display("PROBE %0d idle stretches judged, %0d below %0.0f%%", judged, below, 100.0 * SHARE_MIN);
+  end
+
+endmodule
