diff -ruN a/rtl/export_output.sv b/rtl/export_output.sv
--- a/rtl/export_output.sv
+++ b/rtl/export_output.sv
@@ -67,30 +67,37 @@
   end
 
   // Data registers
-  // Both are clock gated on their loads, because they change only during an export.
+  // Both are clock gated, because they change only during an export. The gates open
+  // while data is at hand and the loads, which depend on exp_tready, select the data.
+  // The tree clocks a gate about 200 ps ahead of the registers, so a gate enable from
+  // exp_tready had too little of the 833 ps period left after the port's 416 ps.
   logic output_clk;
   logic hold_clk;
 
   clock_gate u_output_gate (
     .clk         (clk),
-    .enable      (output_load),
+    .enable      (hold_valid || read_valid),
     .test_enable (scan_en),
     .gated_clk   (output_clk)
   );
 
   clock_gate u_hold_gate (
     .clk         (clk),
-    .enable      (hold_load),
+    .enable      (read_valid),
     .test_enable (scan_en),
     .gated_clk   (hold_clk)
   );
 
   always_ff @(posedge output_clk) begin
-    exp_tdata <= hold_valid ? hold_data : read_data;
+    if (output_load) begin
+      exp_tdata <= hold_valid ? hold_data : read_data;
+    end
   end
 
   always_ff @(posedge hold_clk) begin
-    hold_data <= read_data;
+    if (hold_load) begin
+      hold_data <= read_data;
+    end
   end
 
   assign export_done = transfer && exp_tlast;
