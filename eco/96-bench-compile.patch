--- a/tb/gpe_tb_pkg.sv
+++ b/tb/gpe_tb_pkg.sv
@@ -62,23 +62,37 @@
   int unsigned failures;
   int unsigned failures_by_check[string];
 
+  // The bodies of fail and expect_equal are kept in a class, because the
+  // sign-off's simulator inlines a package function at each of its thousands
+  // of calls but compiles a class method once.
+  class failure_log;
+    static function void record(string check, string message);
+      failures++;
+      if (failures_by_check.exists(check)) begin
+        failures_by_check[check]++;
+      end else begin
+        failures_by_check[check] = 1;
+      end
+      if (failures_by_check[check] <= 5) begin
+        $display("CHECK %s failed at %0t ps: %s", check, $time, message);
+      end
+    endfunction
+
+    static function void compare(string check, logic [63:0] seen, logic [63:0] wanted,
+                                 string what);
+      if (seen !== wanted) begin
+        record(check, $sformatf("%s read 0x%0h, expected 0x%0h", what, seen, wanted));
+      end
+    endfunction
+  endclass
+
   function automatic void fail(string check, string message);
-    failures++;
-    if (failures_by_check.exists(check)) begin
-      failures_by_check[check]++;
-    end else begin
-      failures_by_check[check] = 1;
-    end
-    if (failures_by_check[check] <= 5) begin
-      $display("CHECK %s failed at %0t ps: %s", check, $time, message);
-    end
+    failure_log::record(check, message);
   endfunction
 
   function automatic void expect_equal(string check, logic [63:0] seen, logic [63:0] wanted,
                                        string what);
-    if (seen !== wanted) begin
-      fail(check, $sformatf("%s read 0x%0h, expected 0x%0h", what, seen, wanted));
-    end
+    failure_log::compare(check, seen, wanted, what);
   endfunction
 
   // ------------------------------------------------------------------------
--- a/tb/vinca_gpe_tb.sv
+++ b/tb/vinca_gpe_tb.sv
@@ -3368,44 +3368,166 @@
   // Run selection
   // ------------------------------------------------------------------------
 
-  initial begin
+  // Each run has its own initial block, because the sign-off's simulator
+  // inlines every task into its process, and one process holding every run
+  // made a single C++ function of over 300,000 lines. The named run powers up
+  // the device in its own process to avoid a hand-over before its first step.
+
+  task automatic start_run();
     logic [31:0] id;
-    #0.5;
     power_up();
     axi_read(REG_ID, id);
     expect_equal("register_map", 64'(id), 64'(ID_VALUE), "ID after power-up");
+  endtask
 
-    case (test_name)
-      "workload":     test_workload();
-      "random":       test_random();
-      "ordering":     test_ordering();
-      "errors": begin
-        // The bench holds twelve runs, so STATUS[2] follows the error
-        // counters' own run, from a core reset.
-        test_errors();
-        pulse_core_reset(CORE_RESET_CYCLES);
-        core_cycles(8);
-        test_error_seen();
-      end
-      "loads": begin
-        test_loads();
-        test_loads_behind_discards();
-      end
-      "backpressure": test_backpressure();
-      "reset_core":   test_reset_core();
-      "reset_cfg":    test_reset_cfg();
-      "reset_wg":     test_reset_wg();
-      "reset_random": test_reset_random();
-      "gating":       test_gating();
-      "drop_count":   test_drop_count();
-      "reset_window": test_reset_window();
-      "responses":    test_responses();
-      default:        fail("bench_setup", $sformatf("no run named test=%s", test_name));
-    endcase
-
+  task automatic end_run();
     wait_sent();
     drain("pulse_missing");
     finish_run();
+  endtask
+
+  initial begin
+    #0.5;
+    if (test_name == "workload") begin
+      start_run();
+      test_workload();
+      end_run();
+    end
+  end
+
+  initial begin
+    #0.5;
+    if (test_name == "random") begin
+      start_run();
+      test_random();
+      end_run();
+    end
+  end
+
+  initial begin
+    #0.5;
+    if (test_name == "ordering") begin
+      start_run();
+      test_ordering();
+      end_run();
+    end
+  end
+
+  initial begin
+    #0.5;
+    if (test_name == "errors") begin
+      start_run();
+      // The bench holds twelve runs, so STATUS[2] follows the error
+      // counters' own run, from a core reset.
+      test_errors();
+      pulse_core_reset(CORE_RESET_CYCLES);
+      core_cycles(8);
+      test_error_seen();
+      end_run();
+    end
+  end
+
+  initial begin
+    #0.5;
+    if (test_name == "loads") begin
+      start_run();
+      test_loads();
+      test_loads_behind_discards();
+      end_run();
+    end
+  end
+
+  initial begin
+    #0.5;
+    if (test_name == "backpressure") begin
+      start_run();
+      test_backpressure();
+      end_run();
+    end
+  end
+
+  initial begin
+    #0.5;
+    if (test_name == "reset_core") begin
+      start_run();
+      test_reset_core();
+      end_run();
+    end
+  end
+
+  initial begin
+    #0.5;
+    if (test_name == "reset_cfg") begin
+      start_run();
+      test_reset_cfg();
+      end_run();
+    end
+  end
+
+  initial begin
+    #0.5;
+    if (test_name == "reset_wg") begin
+      start_run();
+      test_reset_wg();
+      end_run();
+    end
+  end
+
+  initial begin
+    #0.5;
+    if (test_name == "reset_random") begin
+      start_run();
+      test_reset_random();
+      end_run();
+    end
+  end
+
+  initial begin
+    #0.5;
+    if (test_name == "gating") begin
+      start_run();
+      test_gating();
+      end_run();
+    end
+  end
+
+  initial begin
+    #0.5;
+    if (test_name == "drop_count") begin
+      start_run();
+      test_drop_count();
+      end_run();
+    end
+  end
+
+  initial begin
+    #0.5;
+    if (test_name == "reset_window") begin
+      start_run();
+      test_reset_window();
+      end_run();
+    end
+  end
+
+  initial begin
+    #0.5;
+    if (test_name == "responses") begin
+      start_run();
+      test_responses();
+      end_run();
+    end
+  end
+
+  // Unknown run name
+  initial begin
+    #0.5;
+    if (!(test_name inside {"workload", "random", "ordering", "errors", "loads", "backpressure",
+                            "reset_core", "reset_cfg", "reset_wg", "reset_random", "gating",
+                            "drop_count", "reset_window", "responses"})) begin
+      start_run();
+      fail("bench_setup", $sformatf("no run named test=%s", test_name));
+      end_run();
+    end
   end
 
 endmodule
