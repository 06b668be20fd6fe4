--- a/tb/gpe_tb_axi.sv
+++ b/tb/gpe_tb_axi.sv
@@ -52,6 +52,11 @@
   int unsigned slverr_reads;
   logic [31:0] last_read_data;
 
+  // Monitor sample times of the last B response and read address handshakes,
+  // half a clk_cfg cycle ahead of the edges that take them
+  realtime     write_response_seen;
+  realtime     read_address_seen;
+
   // The monitor also checks that each response comes in the cycle after its
   // access executes, where the bench asks for it
   bit          exact_timing;
@@ -84,6 +89,8 @@
     slverr_writes = 0;
     slverr_reads = 0;
     last_read_data = '0;
+    write_response_seen = 0.0;
+    read_address_seen = 0.0;
     exact_timing = 1'b0;
     scramble = 1'b0;
     noise = new(64'd29);
@@ -443,6 +450,38 @@
     busy = 1'b0;
   endtask
 
+  // A write, then a read taken at the first rising edge after the write's
+  // B response. The monitor counts the response half a cycle ahead of the
+  // edge that takes it, so the read address goes on the bus just after
+  // that edge.
+  task automatic write_then_read(input logic [15:0] write_address, input logic [31:0] data,
+                                 input logic [3:0] strobe, input logic [15:0] read_address,
+                                 output logic [31:0] value, input int response_delay = 0);
+    int unsigned answered;
+    bit          ok;
+    busy = 1'b1;
+    answered = write_responses;
+    fork
+      send_write_addresses('{write_address});
+      send_write_words('{data}, strobe);
+      take_write_responses(1, response_delay);
+      begin
+        wait (write_responses != answered || !rst_n);
+        if (rst_n) begin
+          @(posedge clk);
+          #(NEXT_DELAY);
+          arvalid <= 1'b1;
+          araddr <= read_address;
+          await(AR_READY, $sformatf("read address 0x%04h", read_address), ok);
+          arvalid <= 1'b0;
+        end
+      end
+      take_read_data(1);
+    join
+    value = last_read_data;
+    busy = 1'b0;
+  endtask
+
   // ------------------------------------------------------------------------
   // Idle buses
   // ------------------------------------------------------------------------
@@ -593,6 +632,7 @@
                                            wanted));
           end
           write_responses++;
+          write_response_seen = $realtime;
           if (bresp === RESP_SLVERR) slverr_writes++;
         end
       end
@@ -629,6 +669,7 @@
         write_due = !(write_loads[0] && write_addresses[0][15:2] == REG_LOAD_CMD[15:2]);
       end
       if (read_taken) begin
+        read_address_seen = $realtime;
         read_addresses.push_back(araddr);
         read_due = 1'b1;
       end
--- a/tb/gpe_tb_pkg.sv
+++ b/tb/gpe_tb_pkg.sv
@@ -209,6 +209,7 @@
     logic [31:0] err_same_frame;
     logic [31:0] err_order;
     logic [31:0] gate_count;
+    bit          error_seen;
     logic [47:0] highest;
     bit          have_highest;
     int          pulses_accepted [LANES];
@@ -224,6 +225,7 @@
       err_same_frame = 0;
       err_order = 0;
       gate_count = 0;
+      error_seen = 0;
       have_highest = 0;
       highest = '0;
       foreach (pulses_accepted[i]) pulses_accepted[i] = 0;
@@ -233,6 +235,7 @@
       err_field = 0;
       err_same_frame = 0;
       err_order = 0;
+      error_seen = 0;
     endfunction
 
     function void load_record(int index, word_t word);
@@ -298,6 +301,7 @@
       if (gate[95:90] != 6'd0) begin
         result.discarded = 1;
         err_field++;
+        error_seen = 1;
         return result;
       end
 
@@ -305,6 +309,7 @@
       if (have_highest && earlier(start, highest)) begin
         result.order_error = 1;
         err_order++;
+        error_seen = 1;
       end else begin
         highest = start;
         have_highest = 1;
@@ -345,6 +350,7 @@
           if (result.frame_b == result.frame_a) begin
             result.same_frame = 1;
             err_same_frame++;
+            error_seen = 1;
             return result;
           end
           if (!frame_known[result.frame_b]) begin
--- a/tb/vinca_gpe_tb.sv
+++ b/tb/vinca_gpe_tb.sv
@@ -631,14 +631,38 @@
     load_word(2'd2, address, word);
   endtask
 
-  // Counters against the reference, and delivered plus dropped against
-  // accepted on every lane
+  // STATUS[2] against the reference, the other bits against wanted
+  task automatic check_status(string check, logic [31:0] wanted, string what);
+    logic [31:0] value;
+    axi_read(REG_STATUS, value);
+    expect_equal(check, 64'(value & ~32'h4), 64'(wanted), what);
+    if (value[2] !== reference.error_seen) begin
+      fail("error_seen", $sformatf("%s: STATUS 0x%08h %s, reference error seen %b", check, value,
+                                   what, reference.error_seen));
+    end
+  endtask
+
+  // Counters against the reference, error seen against both, and delivered
+  // plus dropped against accepted on every lane
   task automatic check_counters(string check);
     logic [31:0] value;
+    logic [31:0] status;
+    bit          counted;
+    axi_read(REG_STATUS, status);
+    counted = 1'b0;
     for (int offset = 16'h10; offset <= 16'h1C; offset += 4) begin
       axi_read(16'(offset), value);
       expect_equal(check, 64'(value), 64'(reference.read_counter(16'(offset))),
                    $sformatf("counter 0x%02h", offset));
+      if (16'(offset) != REG_GATE_COUNT && value != 32'd0) counted = 1'b1;
+    end
+    if (status[2] !== reference.error_seen) begin
+      fail("error_seen", $sformatf("%s: STATUS 0x%08h, reference error seen %b", check, status,
+                                   reference.error_seen));
+    end
+    if (status[2] !== counted) begin
+      fail("error_seen_counters", $sformatf("%s: STATUS 0x%08h with the error counters %s", check,
+                                            status, counted ? "not all 0" : "all 0"));
     end
     for (int lane = 0; lane < 8; lane++) begin
       axi_read(REG_DROP_COUNT + 16'(4 * lane), value);
@@ -870,6 +894,8 @@
     command_t    model_pulses [8][$];
     int          first;
     int          last;
+    bit          errors_due;
+    logic [31:0] status;
 
     prefix = {"tests/cases/", case_name};
     foreach (stimulus_words[k]) stimulus_words[k] = '0;
@@ -982,12 +1008,16 @@
       end
     end
 
-    // Counters
+    // Counters, and error seen where an error counter is due to be nonzero
+    errors_due = 1'b0;
     for (int k = 0; k < expected_count; k++) begin
       if (expected_words[k][127:124] == 4'd2) begin
         logic [31:0] value;
         logic [15:0] offset;
         offset = expected_words[k][111:96];
+        if (offset >= REG_ERR_FIELD && offset <= REG_ERR_ORDER && expected_words[k][31:0] != 32'd0) begin
+          errors_due = 1'b1;
+        end
         axi_read(offset, value);
         expect_equal(offset == REG_ERR_SAME_FRAME ? "DR7_same_frame_count" : "counters",
                      64'(value), 64'(expected_words[k][31:0]), $sformatf("register 0x%04h", offset));
@@ -998,6 +1028,11 @@
         end
       end
     end
+    axi_read(REG_STATUS, status);
+    if (status[2] !== errors_due) begin
+      fail("error_seen", $sformatf("case %s: STATUS 0x%08h, error counters due %s", case_name,
+                                   status, errors_due ? "not all 0" : "all 0"));
+    end
 
     // The bench reference and the model must agree pulse for pulse
     for (int lane = 0; lane < 8; lane++) begin
@@ -1101,7 +1136,7 @@
 
     // Register map at rest
     check_register("register_map", REG_ID, ID_VALUE, "ID");
-    check_register("register_map", REG_STATUS, 32'd0, "STATUS at rest");
+    check_status("register_map", 32'd0, "STATUS at rest");
     check_register("register_map", REG_CTRL, 32'd0, "CTRL");
     check_register("register_map", REG_LOAD_CMD, 32'd0, "LOAD_CMD at rest");
     foreach (unmapped[k]) begin
@@ -1120,7 +1155,7 @@
     check_register("register_map", REG_ID, ID_VALUE, "ID after a write");
     check_register("register_map", REG_GATE_COUNT, gates, "GATE_COUNT after a write");
     check_register("register_map", REG_ERR_ORDER, reference.err_order, "ERR_ORDER after a write");
-    check_register("register_map", REG_STATUS, 32'd0, "STATUS after a write");
+    check_status("register_map", 32'd0, "STATUS after a write");
 
     // Staging registers honour the byte strobes
     axi_write(REG_LOAD_DATA_LO, 32'h0000_0000);
@@ -1145,7 +1180,7 @@
     axi_write(REG_LOAD_CMD, 32'd3);
     axi_write(REG_LOAD_CMD, 32'd0);
     axi_write(REG_LOAD_CMD, 32'h0000_0101, 4'b0010);
-    check_register("register_map", REG_STATUS, 32'd0, "STATUS after ignored commands");
+    check_status("register_map", 32'd0, "STATUS after ignored commands");
     send(make_gate(0, 1, ONE, reference.highest + 48'd1));
     drain("register_map_load_cmd");
 
@@ -1395,7 +1430,7 @@
         end
       end
     join
-    check_register("load_busy_status", REG_STATUS, 32'd0, "STATUS after the load");
+    check_status("load_busy_status", 32'd0, "STATUS after the load");
     start += 48'd1;
     send(make_gate(0, 37, ONE, start));
     drain("load_busy_status");
@@ -1601,6 +1636,9 @@
         if (status[0] !== 1'b1) begin
           fail(check, $sformatf("STATUS 0x%08h during a core reset", status));
         end
+        if (status[2] !== 1'b0) begin
+          fail("error_seen_core_reset", $sformatf("STATUS 0x%08h during a core reset", status));
+        end
       end
     join
     risen = core_rise_time;
@@ -1767,7 +1805,7 @@
       if (scoreboard.matched_alternative.exists(probe) && scoreboard.matched_alternative[probe] == 1) begin
         reference.frames[frame_address(6, STD_FRAME_A)] = next;
       end
-      check_register("reset_cfg_load", REG_STATUS, 32'd0, "STATUS after a cfg reset in a load");
+      check_status("reset_cfg_load", 32'd0, "STATUS after a cfg reset in a load");
     end
     check_counters("reset_cfg_counters");
   endtask
@@ -2229,7 +2267,7 @@
         axi_write(address, mapped_offset(address) ? harmless_value(address) : 32'd1);
       end
     end
-    check_register("slverr_no_effect", REG_STATUS, 32'd0, "STATUS after unmapped writes");
+    check_status("slverr_no_effect", 32'd0, "STATUS after unmapped writes");
     check_staging("slverr_no_effect");
     check_counters("slverr_no_effect");
 
@@ -2249,7 +2287,7 @@
     check_register("slverr_mapped_ro_wo", REG_CTRL, 32'd0, "CTRL");
     check_register("slverr_mapped_ro_wo", REG_LOAD_CMD, 32'd0, "LOAD_CMD");
     check_register("slverr_mapped_ro_wo", REG_ID, ID_VALUE, "ID after a write");
-    check_register("slverr_mapped_ro_wo", REG_STATUS, 32'd0, "STATUS after writes without effect");
+    check_status("slverr_mapped_ro_wo", 32'd0, "STATUS after writes without effect");
     check_staging("slverr_mapped_ro_wo");
     check_counters("slverr_no_effect_writes");
     axi_write(REG_CTRL, 32'd1);
@@ -2334,7 +2372,7 @@
       end
     join
     reference.load_frame(frame_f, next);
-    check_register("slverr_write_held_in_load", REG_STATUS, 32'd0, "STATUS after the load");
+    check_status("slverr_write_held_in_load", 32'd0, "STATUS after the load");
     send(lane2_pulse());
     drain("slverr_write_held_in_load");
 
@@ -2354,7 +2392,7 @@
         u_axi.take_write_responses(2);
       join
       reference.load_record(record_r, next);
-      check_register("slverr_write_data_before_aw_after_load", REG_STATUS, 32'd0, "STATUS after the load");
+      check_status("slverr_write_data_before_aw_after_load", 32'd0, "STATUS after the load");
       send(lane2_pulse());
       drain("slverr_write_data_before_aw_after_load");
     end
@@ -2387,6 +2425,9 @@
         if (status[0] !== 1'b1) begin
           fail("slverr_after_core_reset", $sformatf("STATUS 0x%08h during a core reset", status));
         end
+        if (status[2] !== 1'b0) begin
+          fail("error_seen_core_reset", $sformatf("STATUS 0x%08h during a core reset", status));
+        end
         axi_read(16'h000C, value);
         wait (rst_core_n == 1'b1);
         axi_read(16'h00FC, value);
@@ -2477,6 +2518,348 @@
   endtask
 
   // ------------------------------------------------------------------------
+  // test=error_seen
+  // ------------------------------------------------------------------------
+
+  // Qubit 37 (lane 2) plays PULSE, VIRTUAL_Z and TWO_QUBIT on frame 5 of
+  // lane 2. A TWO_QUBIT gate that names lane 2 frame 5 again as frame B is
+  // a same-frame error.
+  localparam int ERROR_FIELD      = 0;
+  localparam int ERROR_SAME_FRAME = 1;
+  localparam int ERROR_ORDER      = 2;
+  localparam int ERROR_BOTH       = 3;
+
+  localparam logic [47:0] FAR_START = 48'h7FFF_FFFF_F000;
+
+  string error_names [4] = '{"field", "same_frame", "order", "same_frame_and_order"};
+  int    seen_frames [4];
+
+  function automatic gate_t error_gate(int kind);
+    logic [31:0] pair;
+    logic [47:0] behind;
+    pair = two_qubit_angle(2, 5, random.below(1 << 23));
+    behind = traffic_start - (random.chance(25) ? FAR_START : 48'(random.range(1, 1000)));
+    case (kind)
+      ERROR_FIELD: begin
+        return make_gate(random.chance(50) ? 0 : 4, 37, random_angle(),
+                         traffic_start + 48'(random.below(1000)), 6'(random.range(1, 63)));
+      end
+      ERROR_SAME_FRAME: begin
+        traffic_start += 48'd1;
+        return make_gate(4, 37, pair, traffic_start);
+      end
+      ERROR_ORDER: return make_gate(0, 37, random_angle(), behind);
+      default:     return make_gate(4, 37, pair, behind);
+    endcase
+  endfunction
+
+  // Two-qubit pairs in one lane and on equal frame numbers of two lanes,
+  // repeated start times, and a start nearly half the range ahead. A start
+  // exactly half the range ahead is avoided, because the release time of
+  // release 1.2 does not follow it.
+  task automatic error_free_traffic(string check, int count);
+    for (int k = 0; k < count; k++) begin
+      case (random.below(5))
+        0: send(lane2_pulse());
+        1: begin
+          traffic_start += 48'd1;
+          send(make_gate(1, 37, random.word32(), traffic_start));
+        end
+        2: begin
+          traffic_start += 48'd1;
+          send(make_gate(4, 37, two_qubit_angle(2, 6, random.below(1 << 23)), traffic_start));
+        end
+        3: begin
+          traffic_start += 48'd1;
+          send(make_gate(4, 37, two_qubit_angle(5, 5, random.below(1 << 23)), traffic_start));
+        end
+        default: send(make_gate(0, 37, random_angle(), traffic_start));
+      endcase
+    end
+    drain(check);
+    traffic_start += FAR_START;
+    send(make_gate(0, 37, random_angle(), traffic_start));
+    drain(check);
+  endtask
+
+  task automatic check_error_seen(string check, bit wanted, string what);
+    logic [31:0] status;
+    axi_read(REG_STATUS, status);
+    if (status[2] !== wanted) begin
+      fail(check, $sformatf("STATUS 0x%08h %s, expected error seen %b", status, what, wanted));
+    end
+  endtask
+
+  task automatic clear_errors(logic [15:0] address = REG_CTRL, logic [31:0] data = 32'd1,
+                              logic [3:0] strobe = 4'hF);
+    axi_write(address, data, strobe);
+    reference.clear_errors();
+  endtask
+
+  task automatic set_errors(string check, int kinds [$]);
+    foreach (kinds[k]) send(error_gate(kinds[k]));
+    send(lane2_pulse());
+    drain(check);
+    check_error_seen(check, 1'b1, "after an error");
+  endtask
+
+  task automatic reload_seen_frames();
+    foreach (seen_frames[k]) begin
+      if (!reference.frame_known[seen_frames[k]]) load_frame(seen_frames[k], random_frame());
+    end
+  endtask
+
+  task automatic test_error_seen();
+    logic [31:0] status;
+    logic [31:0] value;
+    logic [15:0] clear_addresses [4];
+    logic [31:0] clear_data [4];
+    logic [3:0]  clear_strobes [4];
+    logic [15:0] kept_addresses [10];
+    logic [31:0] kept_data [10];
+    logic [3:0]  kept_strobes [10];
+    string       outcomes [4];
+    int          counted [4];
+
+    // Value after power-up
+    axi_read(REG_STATUS, status);
+    if (status[2] !== 1'b0) begin
+      fail("error_seen_reset", $sformatf("STATUS 0x%08h after power-up", status));
+    end
+    check_counters("error_seen_reset");
+
+    load_record(record_index(37, 0), random_record(PULSE, 5));
+    load_record(record_index(37, 1), random_record(VIRTUAL_Z, 5));
+    load_record(record_index(37, 4), random_record(TWO_QUBIT, 5));
+    seen_frames[0] = frame_address(2, 5);
+    seen_frames[1] = frame_address(2, 6);
+    seen_frames[2] = frame_address(5, 5);
+    seen_frames[3] = frame_address(5, 6);
+    foreach (seen_frames[k]) load_frame(seen_frames[k], random_frame());
+    traffic_start = 48'h0000_0004_0000;
+
+    // Error-free traffic
+    error_free_traffic("error_seen_error_free", 60);
+    check_error_seen("error_seen_error_free", 1'b0, "after error-free traffic");
+    check_counters("error_seen_error_free");
+
+    // Each error alone, then a clear in each accepted form
+    clear_addresses = '{REG_CTRL, REG_CTRL, REG_CTRL | 16'h0003, REG_CTRL | 16'h0001};
+    clear_data = '{32'd1, 32'hFFFF_FFFF, 32'd1, 32'h8000_0001};
+    clear_strobes = '{4'hF, 4'hF, 4'b0001, 4'b1001};
+    for (int kind = 0; kind < 4; kind++) begin
+      string check;
+      check = {"error_seen_", error_names[kind]};
+      set_errors(check, '{kind});
+      check_counters(check);
+      set_errors(check, '{kind});
+      clear_errors(clear_addresses[kind], clear_data[kind], clear_strobes[kind]);
+      check_error_seen(check, 1'b0, $sformatf("after writing 0x%08h with strobes %b to 0x%04h",
+                                               clear_data[kind], clear_strobes[kind],
+                                               clear_addresses[kind]));
+      check_counters(check);
+      error_free_traffic(check, 20);
+      check_error_seen(check, 1'b0, "after error-free traffic that followed a clear");
+    end
+
+    // Writes that must not clear
+    kept_addresses = '{REG_CTRL, REG_CTRL, REG_CTRL, REG_CTRL, REG_CTRL, 16'h8008, 16'h0408,
+                       16'h100A, REG_STATUS, REG_ERR_FIELD};
+    kept_data = '{32'd1, 32'd1, 32'd0, 32'hFFFF_FFFE, 32'h0000_0101, 32'd1, 32'd1, 32'd1,
+                  32'hFFFF_FFFB, 32'd0};
+    kept_strobes = '{4'b1110, 4'b0000, 4'hF, 4'hF, 4'b0010, 4'hF, 4'hF, 4'hF, 4'hF, 4'hF};
+    set_errors("error_seen_clear_strobes", '{ERROR_FIELD, ERROR_ORDER});
+    foreach (kept_addresses[k]) begin
+      axi_write(kept_addresses[k], kept_data[k], kept_strobes[k]);
+      check_error_seen("error_seen_clear_strobes", 1'b1,
+                       $sformatf("after writing 0x%08h with strobes %b to 0x%04h", kept_data[k],
+                                 kept_strobes[k], kept_addresses[k]));
+    end
+    check_counters("error_seen_clear_strobes");
+    clear_errors();
+    check_error_seen("error_seen_clear_strobes", 1'b0, "after a clear");
+
+    // Reads taken at the first edge after the clear's B response, then no
+    // event until the next error
+    for (int round = 0; round < 8; round++) begin
+      logic [15:0] target;
+      realtime     after;
+      target = round % 4 == 0 ? REG_STATUS : REG_ERR_FIELD + 16'(4 * (round % 4 - 1));
+      set_errors("error_seen_read_after_clear", '{ERROR_FIELD, ERROR_SAME_FRAME, ERROR_ORDER});
+      u_axi.write_then_read(REG_CTRL, 32'd1, 4'hF, target, value, round < 4 ? 0 : 3);
+      reference.clear_errors();
+      after = u_axi.read_address_seen - u_axi.write_response_seen;
+      if (after < 2.0 * core_period - 0.02 || after > 2.0 * core_period + 0.02) begin
+        fail("bench_setup", $sformatf("read taken %0.3f ns after the clear's B response, not one clk_cfg cycle",
+                                      after));
+      end
+      if (target == REG_STATUS ? value[2] !== 1'b0 : value !== 32'd0) begin
+        fail("error_seen_read_after_clear", $sformatf("0x%04h read 0x%08h at the first edge after the clear's B response",
+                                                      target, value));
+      end
+      core_cycles(200);
+      check_error_seen("error_seen_read_after_clear", 1'b0, "200 clk_core cycles after the clear");
+      error_free_traffic("error_seen_read_after_clear", 10);
+      check_error_seen("error_seen_read_after_clear", 1'b0, "after error-free traffic");
+      set_errors("error_seen_read_after_clear", '{round % 4});
+      check_counters("error_seen_read_after_clear");
+    end
+
+    // Error in each clk_core cycle around the clear. The clear write starts
+    // 32 clk_core cycles in, and the gate is offered offset cycles from
+    // then. An earlier error of another kind, seen before the clear, must
+    // be gone.
+    for (int kind = 0; kind < 4; kind++) begin
+      outcomes[kind] = "";
+      counted[kind] = 0;
+      for (int offset = -32; offset <= 24; offset++) begin
+        int          earlier_kind;
+        int          number;
+        logic [31:0] counts [3];
+        bit          any;
+        bit          race [3];
+        realtime     accepted;
+
+        earlier_kind = kind == ERROR_BOTH ? ERROR_FIELD : (kind + 1) % 3;
+        race = '{kind == ERROR_FIELD, kind == ERROR_SAME_FRAME || kind == ERROR_BOTH,
+                 kind == ERROR_ORDER || kind == ERROR_BOTH};
+        set_errors("error_seen_clear_race", '{earlier_kind});
+        number = gate_number;
+        fork
+          begin
+            core_cycles(32);
+            axi_write(REG_CTRL, 32'd1);
+          end
+          begin
+            core_cycles(32 + offset);
+            send(error_gate(kind));
+          end
+        join
+        wait_sent();
+        accepted = gate_number > number ? accept_times[gate_number - 1] : 0.0;
+        send(lane2_pulse());
+        drain("error_seen_clear_race");
+
+        axi_read(REG_STATUS, status);
+        any = 1'b0;
+        for (int k = 0; k < 3; k++) begin
+          axi_read(REG_ERR_FIELD + 16'(4 * k), counts[k]);
+          if (counts[k] !== 32'd0 && !(race[k] && counts[k] === 32'd1)) begin
+            fail("error_seen_clear_race_counters", $sformatf("%s error at offset %0d: counter 0x%02h read %0d after the clear",
+                                                              error_names[kind], offset,
+                                                              REG_ERR_FIELD + 16'(4 * k), counts[k]));
+          end
+          any |= counts[k] != 32'd0;
+        end
+        if (status[2] !== any) begin
+          fail("error_seen_clear_race", $sformatf("%s error at offset %0d: STATUS 0x%08h, error counters %0d %0d %0d",
+                                                  error_names[kind], offset, status, counts[0],
+                                                  counts[1], counts[2]));
+        end
+
+        // A gate taken well after the B response counts after the clear
+        if (gate_number == number) begin
+          fail("bench_setup", $sformatf("%s error at offset %0d not accepted", error_names[kind], offset));
+        end else if (accepted - u_axi.write_response_seen > 8.0 * core_period && !any) begin
+          fail("error_seen_clear_race_late", $sformatf("%s error accepted %0.3f ns after the clear's B response not counted",
+                                                       error_names[kind],
+                                                       accepted - u_axi.write_response_seen));
+        end
+        outcomes[kind] = {outcomes[kind], any ? "1" : "0"};
+        counted[kind] += any;
+        reference.err_field = counts[0];
+        reference.err_same_frame = counts[1];
+        reference.err_order = counts[2];
+        reference.error_seen = any;
+      end
+      $display("clear race, %s error at offsets -32 to 24: %s", error_names[kind], outcomes[kind]);
+
+      // The sweep must span the clear
+      if (counted[kind] == 0 || counted[kind] == outcomes[kind].len()) begin
+        fail("bench_setup", $sformatf("%s error: the offsets did not span the clear", error_names[kind]));
+      end
+    end
+    check_counters("error_seen_clear_race");
+
+    // Core reset with errors counted and more arriving as it falls
+    set_errors("error_seen_core_reset", '{ERROR_FIELD, ERROR_SAME_FRAME, ERROR_ORDER});
+    for (int k = 0; k < 24; k++) send(error_gate(ERROR_FIELD));
+    core_cycles(6);
+    fork
+      pulse_core_reset(CORE_RESET_CYCLES, 0.19);
+      begin
+        wait (rst_core_n == 1'b0);
+        u_gate.flush();
+        core_cycles(4);
+        axi_read(REG_STATUS, status);
+        if (status[0] !== 1'b1 || status[2] !== 1'b0) begin
+          fail("error_seen_core_reset", $sformatf("STATUS 0x%08h during a core reset", status));
+        end
+        axi_read(REG_ERR_FIELD, value);
+        expect_equal("error_seen_core_reset", 64'(value), 64'd0, "ERR_FIELD during a core reset");
+      end
+    join
+    axi_read(REG_STATUS, status);
+    if (status[2] !== 1'b0) begin
+      fail("error_seen_core_reset", $sformatf("STATUS 0x%08h after a core reset", status));
+    end
+    reload_seen_frames();
+    check_counters("error_seen_core_reset");
+
+    // The first gate after the reset is never an order error
+    traffic_start -= 48'd5000;
+    send(lane2_pulse());
+    drain("error_seen_core_reset");
+    check_error_seen("error_seen_core_reset", 1'b0, "after a first gate below the old highest start");
+    set_errors("error_seen_core_reset", '{ERROR_ORDER});
+    check_counters("error_seen_core_reset");
+
+    // Configuration resets alone, also with half a CTRL write taken
+    set_errors("error_seen_cfg_reset", '{ERROR_FIELD, ERROR_SAME_FRAME});
+    for (int round = 0; round < 3; round++) begin
+      for (int k = 0; k < 20; k++) send(lane2_pulse(), random.below(3));
+      case (round)
+        1: u_axi.send_write_addresses('{REG_CTRL});
+        2: u_axi.send_write_words('{32'd1});
+        default: ;
+      endcase
+      cfg_cycles(3);
+      pulse_cfg_reset(CFG_RESET_CYCLES, 0.19 + 0.2 * round);
+      cfg_cycles(6);
+      u_axi.check_latency = 1'b1;
+      check_error_seen("error_seen_cfg_reset", 1'b1,
+                       round == 0 ? "after a cfg reset" : "after a cfg reset with half a CTRL write");
+      drain("error_seen_cfg_reset");
+      check_counters("error_seen_cfg_reset");
+    end
+
+    // Beside load busy
+    for (int k = 0; k < 8; k++) begin
+      traffic_start += 48'd1;
+      send(make_gate(1, 37, random.word32(), traffic_start));
+    end
+    wait_sent();
+    fork
+      load_frame(frame_address(2, 5), random_frame());
+      begin
+        do @(posedge clk_cfg_out);
+        while (!(axi_awvalid && axi_awready && axi_awaddr == REG_LOAD_CMD));
+        axi_read(REG_STATUS, status);
+        if (status[1] !== 1'b1 || status[2] !== 1'b1) begin
+          fail("error_seen_load_busy", $sformatf("STATUS 0x%08h during a load with errors counted",
+                                                 status));
+        end
+      end
+    join
+    check_status("load_busy_status", 32'd0, "STATUS after the load");
+    clear_errors();
+    check_status("error_seen_load_busy", 32'd0, "STATUS after a clear");
+    send(lane2_pulse());
+    drain("error_seen_load_busy");
+    check_counters("counters");
+  endtask
+
+  // ------------------------------------------------------------------------
   // Run selection
   // ------------------------------------------------------------------------
 
@@ -2491,7 +2874,14 @@
       "workload":     test_workload();
       "random":       test_random();
       "ordering":     test_ordering();
-      "errors":       test_errors();
+      "errors": begin
+        // The bench holds twelve runs, so STATUS[2] follows the error
+        // counters' own run, from a core reset.
+        test_errors();
+        pulse_core_reset(CORE_RESET_CYCLES);
+        core_cycles(8);
+        test_error_seen();
+      end
       "loads":        test_loads();
       "backpressure": test_backpressure();
       "reset_core":   test_reset_core();
