--- a/rtl/gpe_cfg.sv
+++ b/rtl/gpe_cfg.sv
@@ -68,11 +68,26 @@
 
   localparam logic [31:0] ID_VALUE              = 32'h5647_5031;
   localparam logic [1:0]  RESP_OKAY             = 2'b00;
+  localparam logic [1:0]  RESP_SLVERR           = 2'b10;
   localparam logic [1:0]  LOAD_CALIBRATION      = 2'd1;
   localparam logic [1:0]  LOAD_FRAME            = 2'd2;
 
-  assign axi_bresp = RESP_OKAY;
-  assign axi_rresp = RESP_OKAY;
+  // ------------------------------------------------------------------------
+  // Mapped offsets
+  // ------------------------------------------------------------------------
+
+  function automatic logic offset_mapped(logic [13:0] word_addr);
+    case (word_addr)
+      ID_OFFSET[15:2], STATUS_OFFSET[15:2], CTRL_OFFSET[15:2],
+      ERR_FIELD_OFFSET[15:2], ERR_SAME_FRAME_OFFSET[15:2],
+      ERR_ORDER_OFFSET[15:2], GATE_COUNT_OFFSET[15:2],
+      LOAD_DATA_LO_OFFSET[15:2], LOAD_DATA_HI_OFFSET[15:2],
+      LOAD_ADDR_OFFSET[15:2], LOAD_CMD_OFFSET[15:2]:
+        return 1'b1;
+      default:
+        return word_addr[13:3] == DROP_COUNT_OFFSET[15:5];
+    endcase
+  endfunction
 
   // ------------------------------------------------------------------------
   // Write address and data
@@ -191,6 +206,7 @@
   logic aw_full_next;
   logic w_full_next;
   logic bvalid_next;
+  logic write_error;
   logic load_req_next;
   logic write_open_next;
 
@@ -201,6 +217,11 @@
   assign load_req_next   = (load_req & !load_done) | load_start;
   assign write_open_next = !bvalid_next & !load_req_next;
 
+  // A load's B response comes from a LOAD_CMD write, which is mapped, and no
+  // write executes while a response waits, so the flag set at execution
+  // holds until the response is taken.
+  assign axi_bresp = write_error ? RESP_SLVERR : RESP_OKAY;
+
   always_ff @(posedge clk_cfg) begin
     if (!cfg_rst_n) begin
       aw_full     <= 1'b0;
@@ -208,7 +229,11 @@
       axi_bvalid  <= 1'b0;
       axi_awready <= 1'b0;
       axi_wready  <= 1'b0;
+      write_error <= 1'b0;
     end else begin
+      if (write_fire) begin
+        write_error <= !offset_mapped(write_word_addr);
+      end
       aw_full     <= aw_full_next;
       w_full      <= w_full_next;
       axi_bvalid  <= bvalid_next;
@@ -225,6 +250,7 @@
   logic [31:0] read_value;
   logic        ar_take;
   logic        rvalid_next;
+  logic        read_error;
 
   assign status_word = {16'b0, wg_in_reset, 6'b0, load_req, core_in_reset};
 
@@ -257,15 +283,18 @@
 
   assign ar_take     = axi_arvalid & axi_arready;
   assign rvalid_next = (axi_rvalid & !axi_rready) | ar_take;
+  assign axi_rresp   = read_error ? RESP_SLVERR : RESP_OKAY;
 
   always_ff @(posedge clk_cfg) begin
     if (!cfg_rst_n) begin
       axi_rdata   <= '0;
       axi_rvalid  <= 1'b0;
       axi_arready <= 1'b0;
+      read_error  <= 1'b0;
     end else begin
       if (ar_take) begin
-        axi_rdata <= read_value;
+        axi_rdata  <= read_value;
+        read_error <= !offset_mapped(axi_araddr[15:2]);
       end
       axi_rvalid  <= rvalid_next;
       axi_arready <= !rvalid_next;
