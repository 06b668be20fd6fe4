--- a/rtl/gpe_cfg.sv
+++ b/rtl/gpe_cfg.sv
@@ -45,6 +45,7 @@
   input  logic [31:0]            err_order,
   input  logic [31:0]            gate_count,
   input  logic [LANES-1:0][31:0] drop_count,
+  input  logic                   error_seen,
   input  logic                   core_in_reset,
   input  logic [LANES-1:0]       wg_in_reset
 );
@@ -252,10 +253,10 @@
   logic        rvalid_next;
   logic        read_error;
 
-  assign status_word = {16'b0, wg_in_reset, 6'b0, load_req, core_in_reset};
+  assign status_word = {16'b0, wg_in_reset, 5'b0, error_seen, load_req, core_in_reset};
 
-  // Counters come straight from clk_core registers. The crossing is timed,
-  // since clk_cfg is divided from clk_core on the block.
+  // Counters and STATUS[2] come straight from clk_core registers. The
+  // crossing is timed, since clk_cfg is divided from clk_core on the block.
   always_comb begin
     read_value = '0;
     case (axi_araddr[15:2])
--- a/rtl/gpe_ingress.sv
+++ b/rtl/gpe_ingress.sv
@@ -26,9 +26,11 @@
 
   // Counters
   input  logic                 clear_errors,
+  input  logic                 same_frame_seen,
   output logic [31:0]          err_field,
   output logic [31:0]          err_order,
-  output logic [31:0]          gate_count
+  output logic [31:0]          gate_count,
+  output logic                 error_seen
 );
 
   localparam int ENTRY_W = GATE_W - 6;
@@ -150,7 +152,11 @@
       err_order      <= '0;
       field_low_full <= 1'b0;
       order_low_full <= 1'b0;
+      error_seen     <= 1'b0;
     end else begin
+      if (field_seen || order_seen || same_frame_seen) begin
+        error_seen <= 1'b1;
+      end
       if (field_seen) begin
         err_field[15:0] <= err_field[15:0] + 16'd1;
         field_low_full  <= err_field[15:0] == 16'hFFFE;
--- a/rtl/gpe_order.sv
+++ b/rtl/gpe_order.sv
@@ -53,7 +53,8 @@
 
   // Counter
   input  logic                          clear_errors,
-  output logic [31:0]                   err_same_frame
+  output logic [31:0]                   err_same_frame,
+  output logic                          same_frame_seen
 );
 
   localparam int SLOT_W = $clog2(HOLD_DEPTH + 1);
@@ -766,7 +767,6 @@
   // Same-frame counter
   // ------------------------------------------------------------------------
 
-  logic same_frame_seen;
   logic clear_seen;
   logic same_frame_low_full;
 
--- a/rtl/vinca_gpe.sv
+++ b/rtl/vinca_gpe.sv
@@ -128,6 +128,8 @@
   logic [31:0]                       err_same_frame;
   logic [31:0]                       err_order;
   logic [31:0]                       gate_count;
+  logic                              same_frame_seen;
+  logic                              error_seen;
   logic [LANES-1:0][31:0]            drop_count;
   logic [LANES-1:0]                  wg_in_reset;
 
@@ -165,6 +167,7 @@
     .err_order      (err_order),
     .gate_count     (gate_count),
     .drop_count     (drop_count),
+    .error_seen     (error_seen),
     .core_in_reset  (!core_rst_n),
     .wg_in_reset    (wg_in_reset)
   );
@@ -184,24 +187,26 @@
   logic [1:0]                        skid_count;
 
   gpe_ingress u_ingress (
-    .clk_core      (clk_core),
-    .core_rst_n    (core_rst_n),
-    .gate_valid    (gate_valid),
-    .gate_data     (gate_data),
-    .gate_ready    (gate_ready),
-    .head_valid    (head_valid),
-    .head_discard  (head_discard),
-    .head_qubit    (head_qubit),
-    .head_type     (head_type),
-    .head_angle    (head_angle),
-    .head_start    (head_start),
-    .head_in_order (head_in_order),
-    .head_take     (head_take),
-    .skid_count    (skid_count),
-    .clear_errors  (clear_errors),
-    .err_field     (err_field),
-    .err_order     (err_order),
-    .gate_count    (gate_count)
+    .clk_core        (clk_core),
+    .core_rst_n      (core_rst_n),
+    .gate_valid      (gate_valid),
+    .gate_data       (gate_data),
+    .gate_ready      (gate_ready),
+    .head_valid      (head_valid),
+    .head_discard    (head_discard),
+    .head_qubit      (head_qubit),
+    .head_type       (head_type),
+    .head_angle      (head_angle),
+    .head_start      (head_start),
+    .head_in_order   (head_in_order),
+    .head_take       (head_take),
+    .skid_count      (skid_count),
+    .clear_errors    (clear_errors),
+    .same_frame_seen (same_frame_seen),
+    .err_field       (err_field),
+    .err_order       (err_order),
+    .gate_count      (gate_count),
+    .error_seen      (error_seen)
   );
 
   // ------------------------------------------------------------------------
@@ -299,7 +304,8 @@
     .release_time     (release_time),
     .release_valid    (release_valid),
     .clear_errors     (clear_errors),
-    .err_same_frame   (err_same_frame)
+    .err_same_frame   (err_same_frame),
+    .same_frame_seen  (same_frame_seen)
   );
 
   // ------------------------------------------------------------------------
--- a/model/gpe_model.py
+++ b/model/gpe_model.py
@@ -21,6 +21,7 @@
 GATE_COUNT = 0x001C
 DROP_COUNT = [0x0020 + 4 * lane for lane in range(LANES)]
 COUNTERS = [ERR_FIELD, ERR_SAME_FRAME, ERR_ORDER, GATE_COUNT] + DROP_COUNT
+ERRORS = [ERR_FIELD, ERR_SAME_FRAME, ERR_ORDER]
 
 
 # --------------------------------------------------------------------------
@@ -124,8 +125,19 @@
 
     def reset_core(self):
         self.counters = {offset: 0 for offset in COUNTERS}
+        self.error_seen = False
         self.highest = None
 
+    # CTRL[0] write of 1
+    def clear_errors(self):
+        for offset in ERRORS:
+            self.counters[offset] = 0
+        self.error_seen = False
+
+    # At rest: core and every waveform side out of reset, no load busy
+    def status(self):
+        return int(self.error_seen) << 2
+
     # Loads
     def load_calibration(self, index, word):
         self.calibration[index & (RECORDS - 1)] = word & ((1 << 64) - 1)
@@ -142,6 +154,8 @@
 
     def count(self, offset):
         self.counters[offset] = (self.counters[offset] + 1) & MASK32
+        if offset in ERRORS:
+            self.error_seen = True
 
     # Gate bus
     def gate(self, word):
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -162,6 +162,44 @@
 
 
 # --------------------------------------------------------------------------
+# Error seen
+# --------------------------------------------------------------------------
+
+def test_error_seen():
+    engine = engine_with({(0, 1): record(gm.VIRTUAL_Z, 0),
+                          (0x20, 3): record(gm.TWO_QUBIT, 5)},
+                         {(0, 0): (0, 0), (2, 5): (0x10, 0x20)})
+    engine.gate(gm.gate_word(1, 0, 1, 100))
+    assert engine.status() == 0
+
+    # Each error counter alone sets it, and only a clear or a core reset ends it
+    errors = [(gm.ERR_ORDER, gm.gate_word(1, 0, 1, 50), 400),
+              (gm.ERR_FIELD, gm.gate_word(1, 0, 1, 10, reserved=0x01), 500),
+              (gm.ERR_SAME_FRAME, gm.gate_word(3, 0x20, 2 << 29 | 5 << 23, 600), 700)]
+    for offset, word, later in errors:
+        engine.clear_errors()
+        assert engine.status() == 0
+        engine.gate(word)
+        assert [engine.counters[error] for error in gm.ERRORS] == [int(error == offset)
+                                                                   for error in gm.ERRORS]
+        assert engine.status() == 4
+        engine.gate(gm.gate_word(1, 0, 1, later))
+        assert engine.status() == 4
+    assert engine.counters[gm.GATE_COUNT] == 7
+
+    engine.reset_core()
+    assert engine.status() == 0
+
+
+def test_error_seen_after_wrap():
+    engine = engine_with({(0, 1): record(gm.VIRTUAL_Z, 0)}, {(0, 0): (0, 0)})
+    engine.counters[gm.ERR_FIELD] = gm.MASK32
+    engine.gate(gm.gate_word(1, 0, 1, 100, reserved=0x02))
+    assert engine.counters[gm.ERR_FIELD] == 0
+    assert engine.status() == 4
+
+
+# --------------------------------------------------------------------------
 # Runner without pytest
 # --------------------------------------------------------------------------
 
