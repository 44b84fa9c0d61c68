diff -ruN a/rtl/core_regs.sv b/rtl/core_regs.sv
--- a/rtl/core_regs.sv
+++ b/rtl/core_regs.sv
@@ -58,7 +58,7 @@
   output logic                                inject_valid,
   output logic [INDEX_WIDTH-1:0]              inject_index,
   output logic                                inject_double,
-  input  logic                                inject_done,
+  input  logic                                inject_pending,
 
   output logic                                irq
 );
@@ -387,14 +387,11 @@
   end
 
   // Epoch control and injection pulses
-  logic inject_armed;
-
   always_ff @(posedge core_clk) begin
     if (!core_rst_n) begin
       swap_request <= 1'b0;
       timer_restart <= 1'b0;
       inject_valid <= 1'b0;
-      inject_armed <= 1'b0;
       inject_index <= '0;
       inject_double <= 1'b0;
     end else begin
@@ -405,11 +402,6 @@
         inject_index <= request_wdata[INDEX_WIDTH-1:0];
         inject_double <= request_wdata[12];
       end
-      if (register_write[ECC_INJECT] && request_wdata[31]) begin
-        inject_armed <= 1'b1;
-      end else if (inject_done) begin
-        inject_armed <= 1'b0;
-      end
     end
   end
 
@@ -560,7 +552,7 @@
       ECC_CORRECTED: csr_rdata = ecc_corrected_count;
       ECC_UNCORRECTABLE: csr_rdata = ecc_uncorrectable_count;
       ECC_LAST: csr_rdata = {ecc_last.valid, ecc_last.uncorrectable, 19'd0, ecc_last.index};
-      ECC_INJECT: csr_rdata = {inject_armed, 18'd0, inject_double, 1'b0, inject_index};
+      ECC_INJECT: csr_rdata = {inject_pending, 18'd0, inject_double, 1'b0, inject_index};
       RECOVERY_INDEX: csr_rdata = {recovery_valid, 20'd0, recovery_index};
       RECOVERY_PACKETS: csr_rdata = {8'd0, recovery_packets};
       RECOVERY_BYTES: csr_rdata = recovery_bytes;
diff -ruN a/rtl/csr_block.sv b/rtl/csr_block.sv
--- a/rtl/csr_block.sv
+++ b/rtl/csr_block.sv
@@ -58,7 +58,7 @@
   output logic                                inject_valid,
   output logic [INDEX_WIDTH-1:0]              inject_index,
   output logic                                inject_double,
-  input  logic                                inject_done,
+  input  logic                                inject_pending,
 
   output logic                                irq
 );
@@ -172,7 +172,7 @@
     .inject_valid      (inject_valid),
     .inject_index      (inject_index),
     .inject_double     (inject_double),
-    .inject_done       (inject_done),
+    .inject_pending    (inject_pending),
     .irq               (irq)
   );
 
diff -ruN a/rtl/slice_command.sv b/rtl/slice_command.sv
--- a/rtl/slice_command.sv
+++ b/rtl/slice_command.sv
@@ -4,6 +4,7 @@
 (
   input  logic                                     clk,
   input  logic                                     rst_n,
+  input  logic [NUM_SLICES-1:0]                    slice_rst_n,
   input  logic                                     scan_en,
 
   // From the register port
@@ -18,7 +19,7 @@
   input  logic                                     inject_valid,
   input  logic [INDEX_WIDTH-1:0]                   inject_index,
   input  logic                                     inject_double,
-  output logic                                     inject_done,
+  output logic                                     inject_pending,
 
   // To the slices
   output logic [NUM_SLICES-1:0]                    cmd_valid,
@@ -45,17 +46,40 @@
       cmd_valid <= '0;
       slice_inject_valid <= '0;
       cnt_rsp_valid <= 1'b0;
-      inject_done <= 1'b0;
     end else begin
       for (int slice = 0; slice < NUM_SLICES; slice++) begin
         cmd_valid[slice] <= cnt_cmd_valid && cnt_cmd_index[1:0] == slice[1:0];
         slice_inject_valid[slice] <= inject_valid && inject_index[1:0] == slice[1:0];
       end
       cnt_rsp_valid <= |rsp_valid;
-      inject_done <= |slice_inject_done;
     end
   end
 
+  // Armed injections, one flag a slice
+  // A slice that takes a new arm in the cycle in which it applies its old one reports
+  // that done a cycle later. A done in the cycle after an arm therefore belongs to the
+  // replaced arm and is ignored. Each flag is cleared by its slice's own reset copy.
+  logic [NUM_SLICES-1:0] inject_sent;
+  logic [NUM_SLICES-1:0] inject_armed;
+
+  always_ff @(posedge clk) begin
+    inject_sent <= slice_inject_valid;
+  end
+
+  always_ff @(posedge clk) begin
+    for (int slice = 0; slice < NUM_SLICES; slice++) begin
+      if (!slice_rst_n[slice]) begin
+        inject_armed[slice] <= 1'b0;
+      end else if (slice_inject_valid[slice]) begin
+        inject_armed[slice] <= 1'b1;
+      end else if (slice_inject_done[slice] && !inject_sent[slice]) begin
+        inject_armed[slice] <= 1'b0;
+      end
+    end
+  end
+
+  assign inject_pending = |inject_armed;
+
   // Command and injection fields
   logic command_clk;
   logic inject_clk;
diff -ruN a/rtl/stats_engine.sv b/rtl/stats_engine.sv
--- a/rtl/stats_engine.sv
+++ b/rtl/stats_engine.sv
@@ -125,7 +125,7 @@
   logic                     inject_valid;
   logic [INDEX_WIDTH-1:0]   inject_index;
   logic                     inject_double;
-  logic                     inject_done;
+  logic                     inject_pending;
 
   // The interrupt leaves the engine on csr_irq, from the register side of the port.
   /* verilator lint_off UNUSEDSIGNAL */
@@ -300,6 +300,7 @@
   slice_command u_command (
     .clk                 (core_clk),
     .rst_n               (core_reset_n[RESET_SHARED]),
+    .slice_rst_n         (core_reset_n[RESET_SLICE +: NUM_SLICES]),
     .scan_en             (scan_en),
     .cnt_cmd_valid       (cnt_cmd_valid),
     .cnt_cmd_op          (cnt_cmd_op),
@@ -312,7 +313,7 @@
     .inject_valid        (inject_valid),
     .inject_index        (inject_index),
     .inject_double       (inject_double),
-    .inject_done         (inject_done),
+    .inject_pending      (inject_pending),
     .cmd_valid           (cmd_valid),
     .cmd_op              (cmd_op),
     .cmd_packets         (cmd_packets),
@@ -577,7 +578,7 @@
     .inject_valid      (inject_valid),
     .inject_index      (inject_index),
     .inject_double     (inject_double),
-    .inject_done       (inject_done),
+    .inject_pending    (inject_pending),
     .irq               (irq)
   );
 
