diff -ruN a/rtl/counter_memory.sv b/rtl/counter_memory.sv
--- a/rtl/counter_memory.sv
+++ b/rtl/counter_memory.sv
@@ -38,6 +38,8 @@
 
   logic [ADDRESS_WIDTH-1:0] read_address [COPIES];
   logic [DEPTHS-1:0]        read_enable [COPIES];
+  logic [DEPTHS-1:0]        read_clock_enable [COPIES];
+  logic [DEPTHS-1:0]        write_clock_enable [COPIES];
   logic [ADDRESS_WIDTH-1:0] write_address [COPIES];
   logic [DEPTHS-1:0]        write_enable [COPIES];
   logic [COPIES-1:0]        write_keep;
@@ -64,6 +66,17 @@
     end
   end
 
+  // Macro clock gates
+  // A gate opens exactly when its port is used: the reads are the pipeline's and the
+  // scanner's, and the write register already holds every sweep, pipeline and scanner
+  // write a cycle ahead.
+  always_comb begin
+    for (int copy = 0; copy < COPIES; copy++) begin
+      read_clock_enable[copy] = read_enable[copy];
+      write_clock_enable[copy] = write_enable[copy];
+    end
+  end
+
   // Write port registers. The sweep and the scanner write zero, so only the pipeline's
   // writes keep the data word.
   always_ff @(posedge clk) begin
@@ -113,13 +126,16 @@
   for (genvar copy = 0; copy < COPIES; copy++) begin : g_copy
     for (genvar deep = 0; deep < DEPTHS; deep++) begin : g_deep
       sram_1r1w_128x64 u_counter_macro (
-        .clk           (clk),
-        .read_enable   (read_enable[copy][deep]),
-        .read_address  (read_address[copy]),
-        .read_data     (read_data[copy][deep]),
-        .write_enable  (write_enable[copy][deep]),
-        .write_address (write_address[copy]),
-        .write_data    (write_data[copy])
+        .clk                (clk),
+        .test_enable        (scan_en),
+        .read_clock_enable  (read_clock_enable[copy][deep]),
+        .write_clock_enable (write_clock_enable[copy][deep]),
+        .read_enable        (read_enable[copy][deep]),
+        .read_address       (read_address[copy]),
+        .read_data          (read_data[copy][deep]),
+        .write_enable       (write_enable[copy][deep]),
+        .write_address      (write_address[copy]),
+        .write_data         (write_data[copy])
       );
     end
   end
diff -ruN a/rtl/export_fifo.sv b/rtl/export_fifo.sv
--- a/rtl/export_fifo.sv
+++ b/rtl/export_fifo.sv
@@ -7,6 +7,7 @@
 (
   input  logic                    clk,
   input  logic                    rst_n,
+  input  logic                    scan_en,
 
   input  logic                    write_valid,
   input  logic [RECORD_WIDTH-1:0] write_data,
@@ -66,13 +67,16 @@
   // either the read or the write is off. The macros never see a read of the address written.
   for (genvar half = 0; half < 2; half++) begin : g_half
     sram_1r1w_128x64 u_sram (
-      .clk           (clk),
-      .read_enable   (read_enable),
-      .read_address  (read_address),
-      .read_data     (read_data[half*HALF_WIDTH +: HALF_WIDTH]),
-      .write_enable  (write_valid),
-      .write_address (write_address),
-      .write_data    (write_data[half*HALF_WIDTH +: HALF_WIDTH])
+      .clk                (clk),
+      .test_enable        (scan_en),
+      .read_clock_enable  (read_enable),
+      .write_clock_enable (write_valid),
+      .read_enable        (read_enable),
+      .read_address       (read_address),
+      .read_data          (read_data[half*HALF_WIDTH +: HALF_WIDTH]),
+      .write_enable       (write_valid),
+      .write_address      (write_address),
+      .write_data         (write_data[half*HALF_WIDTH +: HALF_WIDTH])
     );
   end
 
diff -ruN a/rtl/profile_lookup.sv b/rtl/profile_lookup.sv
--- a/rtl/profile_lookup.sv
+++ b/rtl/profile_lookup.sv
@@ -9,6 +9,7 @@
 (
   input  logic                     clk,
   input  logic                     rst_n,
+  input  logic                     scan_en,
 
   // From the spine register
   input  logic                     in_valid,
@@ -107,6 +108,8 @@
 
   sram_1rw_256x32 u_sram (
     .clk          (clk),
+    .test_enable  (scan_en),
+    .clock_enable (sram_enable),
     .enable       (sram_enable),
     .write_enable (sram_write),
     .address      (sram_address),
diff -ruN a/rtl/sram_1r1w_128x64.sv b/rtl/sram_1r1w_128x64.sv
--- a/rtl/sram_1r1w_128x64.sv
+++ b/rtl/sram_1r1w_128x64.sv
@@ -1,5 +1,11 @@
+// Each clock pin of the macro has its own gate, opened by the owner in every cycle that
+// may use that port. A macro whose read clock is held keeps its last word on read_data,
+// and the owner never uses it, since the model and the data sheet promise nothing then.
 module sram_1r1w_128x64 (
   input  logic        clk,
+  input  logic        test_enable,
+  input  logic        read_clock_enable,
+  input  logic        write_clock_enable,
   input  logic        read_enable,
   input  logic [6:0]  read_address,
   output logic [63:0] read_data,
@@ -8,12 +14,30 @@
   input  logic [63:0] write_data
 );
 
+  logic read_clock;
+  logic write_clock;
+
+  // Clock gates
+  clock_gate u_read_gate (
+    .clk         (clk),
+    .enable      (read_clock_enable),
+    .test_enable (test_enable),
+    .gated_clk   (read_clock)
+  );
+
+  clock_gate u_write_gate (
+    .clk         (clk),
+    .enable      (write_clock_enable),
+    .test_enable (test_enable),
+    .gated_clk   (write_clock)
+  );
+
   fakeregfile_128x64 u_macro (
-    .rclk      (clk),
+    .rclk      (read_clock),
     .ren_in    (read_enable),
     .raddr_in  (read_address),
     .rdata_out (read_data),
-    .wclk      (clk),
+    .wclk      (write_clock),
     .wen_in    (write_enable),
     .waddr_in  (write_address),
     .wdata_in  (write_data),
diff -ruN a/rtl/sram_1rw_256x32.sv b/rtl/sram_1rw_256x32.sv
--- a/rtl/sram_1rw_256x32.sv
+++ b/rtl/sram_1rw_256x32.sv
@@ -1,5 +1,8 @@
+// The macro's clock is gated, and the owner opens the gate in every cycle that may use it.
 module sram_1rw_256x32 (
   input  logic        clk,
+  input  logic        test_enable,
+  input  logic        clock_enable,
   input  logic        enable,
   input  logic        write_enable,
   input  logic [7:0]  address,
@@ -7,8 +10,17 @@
   output logic [31:0] read_data
 );
 
+  logic macro_clock;
+
+  clock_gate u_gate (
+    .clk         (clk),
+    .enable      (clock_enable),
+    .test_enable (test_enable),
+    .gated_clk   (macro_clock)
+  );
+
   fakeram7_256x32 u_macro (
-    .clk    (clk),
+    .clk    (macro_clock),
     .ce_in  (enable),
     .we_in  (write_enable),
     .addr_in(address),
diff -ruN a/rtl/stats_engine.sv b/rtl/stats_engine.sv
--- a/rtl/stats_engine.sv
+++ b/rtl/stats_engine.sv
@@ -214,6 +214,7 @@
     profile_lookup u_lookup (
       .clk          (core_clk),
       .rst_n        (core_reset_n[RESET_PIPE + pipe]),
+      .scan_en      (scan_en),
       .in_valid     (t1_valid),
       .in_ready     (t1_ready),
       .in_id        (t1_id),
@@ -509,6 +510,7 @@
   export_fifo u_export_fifo (
     .clk           (core_clk),
     .rst_n         (core_reset_n[RESET_SHARED]),
+    .scan_en       (scan_en),
     .write_valid   (fifo_write),
     .write_data    (fifo_wdata),
     .full          (fifo_full),
