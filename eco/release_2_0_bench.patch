diff -ruN a/tb/stats_engine_tb.sv b/tb/stats_engine_tb.sv
--- a/tb/stats_engine_tb.sv
+++ b/tb/stats_engine_tb.sv
@@ -963,6 +963,103 @@
     end
   endtask
 
+`ifdef BENCH_PRESETS
+  // Bench preset of DROP_COUNTP, which core_regs holds in drop_count[P]. From the ports the
+  // count reaches saturation only after 2^32 drops, and a write can only clear it, so the
+  // bench forces the register for one core cycle. After the release it keeps the value until
+  // the next drop or write of that pipeline. Call it with no drop in flight.
+  logic [31:0] drop_count_preset;
+
+  task automatic preset_drop_count(int pipe, logic [31:0] value);
+    drop_count_preset = value;
+    @(negedge core_clk);
+    case (pipe)
+      0: force dut.u_csr.u_core_regs.drop_count[0] = drop_count_preset;
+      1: force dut.u_csr.u_core_regs.drop_count[1] = drop_count_preset;
+      2: force dut.u_csr.u_core_regs.drop_count[2] = drop_count_preset;
+      default: force dut.u_csr.u_core_regs.drop_count[3] = drop_count_preset;
+    endcase
+    @(negedge core_clk);
+    case (pipe)
+      0: release dut.u_csr.u_core_regs.drop_count[0];
+      1: release dut.u_csr.u_core_regs.drop_count[1];
+      2: release dut.u_csr.u_core_regs.drop_count[2];
+      default: release dut.u_csr.u_core_regs.drop_count[3];
+    endcase
+    model.drop_count[pipe] = longint'(value);
+  endtask
+
+  task automatic drop_counts_expect(string what);
+    for (int pipe = 0; pipe < PIPES; pipe++) begin
+      csr_expect(DROP_COUNT0 + 16'(pipe), 32'(model.drop_count[pipe]), 32'hFFFF_FFFF,
+                 $sformatf("%s: drop count of pipeline %0d", what, pipe));
+    end
+  endtask
+
+  // Update dropped while a drop count is saturated. Pipeline 1 runs into saturation and
+  // pipeline 2 starts there.
+  task automatic drops_while_saturated();
+    longint unsigned accepted_before;
+    preset_drop_count(1, 32'hFFFF_FFFE);
+    preset_drop_count(2, 32'hFFFF_FFFF);
+    drop_counts_expect("after the preset near saturation");
+    status_write(32'h8);
+
+    // the drop that saturates DROP_COUNT1
+    offer_drop(1, make_update(1, 0));
+    csr_expect(DROP_COUNT0 + 16'h1, 32'hFFFF_FFFF, 32'hFFFF_FFFF, "drop count of pipeline 1 not saturated by its last drop");
+    csr_expect(IRQ_STATUS, 32'h8, 32'hFFFF_FFFF, "update dropped not set by the drop that saturates pipeline 1");
+
+    // every drop on a saturated count sets update dropped, and a write of 1 clears it
+    for (int round = 0; round < 2; round++) begin
+      for (int pipe = 1; pipe <= 2; pipe++) begin
+        status_write(32'h8);
+        csr_expect(IRQ_STATUS, 32'h0, 32'hFFFF_FFFF,
+                   $sformatf("update dropped still set before a drop on saturated pipeline %0d", pipe));
+        offer_drop(pipe, make_update(1, 0));
+        csr_expect(IRQ_STATUS, 32'h8, 32'hFFFF_FFFF,
+                   $sformatf("update dropped not set by a drop on pipeline %0d while its drop count is saturated", pipe));
+        csr_expect(DROP_COUNT0 + 16'(pipe), 32'hFFFF_FFFF, 32'hFFFF_FFFF,
+                   $sformatf("drop count of pipeline %0d left saturation on a drop", pipe));
+      end
+    end
+
+    // back-to-back drops on a saturated count
+    status_write(32'h8);
+    accepted_before = accepted_total[2];
+    repeat (6) begin
+      pending[2].push_back(make_update(1, 0));
+    end
+    quiesce();
+    if (accepted_total[2] != accepted_before + 6) begin
+      fail($sformatf("pipeline 2 took %0d updates for six offered", accepted_total[2] - accepted_before));
+    end
+    csr_expect(IRQ_STATUS, 32'h8, 32'hFFFF_FFFF, "update dropped not set by back-to-back drops on a saturated count");
+    drop_counts_expect("after back-to-back drops on a saturated count");
+    status_write(32'h8);
+    csr_expect(IRQ_STATUS, 32'h0, 32'hFFFF_FFFF, "write of 1 to bit 3 left update dropped set with saturated drop counts");
+
+    // csr_irq from drops on saturated counts
+    irq_write(IRQ_ENABLE, 32'h8, 1'b0, "update dropped enabled with saturated drop counts and no drop since the clear");
+    irq_after_drop(1, make_update(1, 0), "drop on saturated pipeline 1 with update dropped enabled");
+    irq_write(IRQ_STATUS, 32'h8, 1'b0, "update dropped cleared while enabled, pipeline 1 saturated");
+    irq_after_drop(2, make_update(1, 0), "further drop on saturated pipeline 2 with update dropped enabled");
+    csr_expect(IRQ_STATUS, 32'h8, 32'hFFFF_FFFF, "update dropped not set again by a further drop on a saturated count");
+    irq_write(IRQ_STATUS, 32'h8, 1'b0, "update dropped cleared again while enabled, pipeline 2 saturated");
+    irq_write(IRQ_ENABLE, 32'h0, 1'b0, "update dropped disabled after the saturated drops");
+    drop_counts_expect("after the drops with update dropped enabled");
+
+    // a saturated count clears and counts again
+    for (int pipe = 1; pipe <= 2; pipe++) begin
+      csr_write_ok(DROP_COUNT0 + 16'(pipe), 32'h0);
+      model.drop_count[pipe] = 0;
+    end
+    offer_drop(1, make_update(1, 0));
+    drop_counts_expect("after clearing saturated drop counts and one more drop");
+    status_write(32'h8);
+  endtask
+`endif
+
   // ---------------------------------------------------------------------------------------
   // Counter macros
 
@@ -3038,6 +3135,11 @@
     end
     status_write(32'h8);
     csr_expect(IRQ_STATUS, 32'h0, 32'hFFFF_FFFF, "write of 1 to bit 3 left update dropped set after the timed drops");
+`ifdef BENCH_PRESETS
+    // update dropped with saturated drop counts, in the project's own run only: sign-off's
+    // bench may not reach inside the design, and the count saturates only after 2^32 drops
+    drops_while_saturated();
+`endif
     // ECC event registers clear on write
     csr_write_ok(ECC_INJECT, {1'b1, 20'h0, 11'(64 + 3)});
     list.delete();
