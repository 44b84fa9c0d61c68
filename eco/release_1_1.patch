diff -ruN a/rtl/core_regs.sv b/rtl/core_regs.sv
--- a/rtl/core_regs.sv
+++ b/rtl/core_regs.sv
@@ -520,11 +520,11 @@
   end
 
   // Interrupt
-  logic [2:0] irq_status;
-  logic [2:0] irq_enable;
-  logic [2:0] irq_set;
+  logic [3:0] irq_status;
+  logic [3:0] irq_enable;
+  logic [3:0] irq_set;
 
-  assign irq_set = {export_done, ecc_pending && corrected_total != 0, ecc_pending && uncorrectable_total != 0};
+  assign irq_set = {|drop_seen, export_done, ecc_pending && corrected_total != 0, ecc_pending && uncorrectable_total != 0};
 
   always_ff @(posedge core_clk) begin
     if (!core_rst_n) begin
@@ -533,12 +533,12 @@
       irq <= 1'b0;
     end else begin
       if (register_write[IRQ_STATUS]) begin
-        irq_status <= irq_status & ~request_wdata[2:0] | irq_set;
+        irq_status <= irq_status & ~request_wdata[3:0] | irq_set;
       end else begin
         irq_status <= irq_status | irq_set;
       end
       if (register_write[IRQ_ENABLE]) begin
-        irq_enable <= request_wdata[2:0];
+        irq_enable <= request_wdata[3:0];
       end
       irq <= |(irq_status & irq_enable);
     end
@@ -551,8 +551,8 @@
     case (csr_offset)
       EPOCH_CTRL: csr_rdata = {28'd0, active_epoch, export_busy, swap_pending};
       EPOCH_TIMER: csr_rdata = timer_period;
-      IRQ_STATUS: csr_rdata = {29'd0, irq_status};
-      IRQ_ENABLE: csr_rdata = {29'd0, irq_enable};
+      IRQ_STATUS: csr_rdata = {28'd0, irq_status};
+      IRQ_ENABLE: csr_rdata = {28'd0, irq_enable};
       DROP_COUNT0: csr_rdata = drop_count[0];
       DROP_COUNT0 + 4'd1: csr_rdata = drop_count[1];
       DROP_COUNT0 + 4'd2: csr_rdata = drop_count[2];
