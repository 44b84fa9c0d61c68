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
diff -ruN a/tb/stats_engine_tb.sv b/tb/stats_engine_tb.sv
--- a/tb/stats_engine_tb.sv
+++ b/tb/stats_engine_tb.sv
@@ -16,6 +16,9 @@
   // The stretch holds the register side in reset at least this many reg cycles after its pin rises
   localparam int REG_RESET_STRETCH = 16;
 
+  // The register domain leaves reset at this reg edge after its pin rises
+  localparam int REG_RESET_RELEASE_EDGE = 20;
+
   // The clear sweep writes 256 profile entries, so ports stay closed at least that long
   localparam int SWEEP_MIN_CYCLES = 256;
   localparam int SWEEP_MAX_CYCLES = 1000;
@@ -153,6 +156,14 @@
     cycle <= cycle + 1;
   end
 
+  realtime core_rise_ns;
+  realtime core_rise_previous_ns;
+
+  always @(posedge core_clk) begin
+    core_rise_previous_ns = core_rise_ns;
+    core_rise_ns = $realtime;
+  end
+
   // ---------------------------------------------------------------------------------------
   // Update sources
 
@@ -174,6 +185,7 @@
   bit core_closed;
   int accepted_index;
   longint unsigned last_accept_cycle;
+  realtime accepted_ns [PIPES];
 
   // Updates that reached a counter, with the cycle they were taken in
   typedef struct {
@@ -226,6 +238,7 @@
           end
         end
         accepted_total[pipe]++;
+        accepted_ns[pipe] = $realtime;
         last_accept_cycle = cycle;
         holding[pipe] = 1'b0;
       end
@@ -790,6 +803,167 @@
   endtask
 
   // ---------------------------------------------------------------------------------------
+  // Interrupt
+
+  task automatic status_expect(logic [31:0] causes, string what);
+    csr_expect(IRQ_STATUS, causes | model.irq_status(), 32'hFFFF_FFFF, what);
+  endtask
+
+  task automatic status_write(logic [31:0] data);
+    csr_write_ok(IRQ_STATUS, data);
+    model.write_irq_status(data);
+  endtask
+
+  // One update that its profile word drops, offered alone
+  task automatic offer_drop(int pipe, update_t update);
+    longint unsigned accepted_before;
+    if (model.lookup(pipe, update) >= 0) begin
+      fail($sformatf("update of id %0d class %0d on pipeline %0d reaches a counter", update.id, update.event_class, pipe));
+    end
+    accepted_before = accepted_total[pipe];
+    pending[pipe].push_back(update);
+    quiesce();
+    if (accepted_total[pipe] != accepted_before + 1) begin
+      fail($sformatf("pipeline %0d took %0d updates for one offered", pipe, accepted_total[pipe] - accepted_before));
+    end
+  endtask
+
+  // Write after which csr_irq reaches level within eight reg cycles of the request and stays
+  task automatic irq_write(logic [15:0] address, logic [31:0] data, logic level, string what);
+    int edges;
+    edges = 0;
+    fork
+      csr_write_ok(address, data);
+      begin
+        @(negedge reg_clk);
+        while (csr_irq !== level && edges <= 8) begin
+          @(negedge reg_clk);
+          edges++;
+        end
+      end
+    join
+    if (address == IRQ_STATUS) begin
+      model.write_irq_status(data);
+    end
+    if (edges > 8) begin
+      fail($sformatf("%s: csr_irq not %b within eight reg cycles of the write of %h at %h", what, level, data, address));
+    end
+    repeat (8) @(negedge reg_clk);
+    if (csr_irq !== level) begin
+      fail($sformatf("%s: csr_irq %b eight reg cycles after the write of %h at %h", what, csr_irq, data, address));
+    end
+  endtask
+
+  // Drop with update dropped enabled, csr_irq high within eight reg cycles of the port taking it
+  task automatic irq_after_drop(int pipe, update_t update, string what);
+    longint unsigned accepted_before;
+    accepted_before = accepted_total[pipe];
+    pending[pipe].push_back(update);
+    wait (accepted_total[pipe] != accepted_before);
+    while (csr_irq !== 1'b1 && $realtime - accepted_ns[pipe] <= 8.0 * REG_PERIOD_NS) begin
+      @(negedge reg_clk);
+    end
+    if (csr_irq !== 1'b1) begin
+      fail($sformatf("%s: csr_irq low eight reg cycles after pipeline %0d took a dropped update", what, pipe));
+    end
+    quiesce();
+  endtask
+
+  // Clearing write at address and a drop on pipeline pipe, offset core cycles after the cycle
+  // of the write. The latencies are taken from the RTL: the register side passes csr_req on at
+  // the reg_clk edge after it rises, the write acts at the sixth core_clk edge after that
+  // (three synchronizer stages, the request register, the decode), and a dropped update counts
+  // at the seventh core_clk edge after the port takes it. The bench drives both clocks, so it
+  // knows their edges, and it skips reg edges that lie within 0.1 ns of a core edge.
+  task automatic timed_drop(logic [15:0] address, logic [31:0] data, int pipe, int offset);
+    update_t update;
+    realtime period;
+    realtime pass_ns;
+    realtime first_ns;
+    realtime take_ns;
+    longint unsigned accepted_before;
+    bit aligned;
+    update = make_update(1, 0);
+    if (model.lookup(pipe, update) >= 0) begin
+      fail($sformatf("timed update on pipeline %0d reaches a counter", pipe));
+    end
+    // the register side is idle again a few edges after csr_ack falls
+    repeat (4) @(posedge reg_clk);
+    aligned = 1'b0;
+    while (!aligned) begin
+      @(negedge reg_clk);
+      period = core_rise_ns - core_rise_previous_ns;
+      pass_ns = $realtime + 1.5 * REG_PERIOD_NS;
+      first_ns = core_rise_ns + period * $floor((pass_ns - core_rise_ns) / period + 1.0);
+      aligned = first_ns - pass_ns > 0.1 && pass_ns - (first_ns - period) > 0.1;
+    end
+    take_ns = first_ns + real'(offset - 2) * period;
+    accepted_before = accepted_total[pipe];
+    fork
+      csr_write_ok(address, data);
+      begin
+        #(take_ns - 1.5 * period - $realtime);
+        pending[pipe].push_back(update);
+      end
+    join
+    quiesce();
+    if (accepted_total[pipe] != accepted_before + 1 || accepted_ns[pipe] < take_ns - 0.01 ||
+        accepted_ns[pipe] > take_ns + 0.01) begin
+      fail($sformatf("timed update on pipeline %0d taken at %0.3f ns, planned for %0.3f ns", pipe, accepted_ns[pipe],
+                     take_ns));
+    end
+  endtask
+
+  // A drop wins over a clear in the same cycle, and a drop before it is cleared. DROP_COUNT
+  // has followed that rule since release 1.0, so its outcome also confirms the timing.
+  task automatic drop_against_clear(int pipe, int offset);
+    string what;
+    string rule;
+    what = $sformatf("drop on pipeline %0d at %0d core cycles from a clearing write", pipe, offset);
+    if (offset < 0) begin
+      rule = "a drop before the write of 1 must be cleared by it";
+    end else if (offset == 0) begin
+      rule = "a drop in the cycle of the write of 1 must win and leave it set";
+    end else begin
+      rule = "a drop after the write of 1 must set it again";
+    end
+    status_write(32'h8);
+    timed_drop(IRQ_STATUS, 32'h8, pipe, offset);
+    csr_expect(IRQ_STATUS, (offset >= 0) ? 32'h8 : 32'h0, 32'hFFFF_FFFF, $sformatf("%s: update dropped, %s", what, rule));
+    model.update_dropped = offset >= 0;
+    timed_drop(DROP_COUNT0 + 16'(pipe), 32'h0, pipe, offset);
+    csr_expect(DROP_COUNT0 + 16'(pipe), (offset >= 0) ? 32'h1 : 32'h0, 32'hFFFF_FFFF,
+               {what, ": DROP_COUNT does not follow the planned timing"});
+    model.drop_count[pipe] = (offset >= 0) ? 1 : 0;
+  endtask
+
+  // csr_irq low from the fifth reg edge of a register reset until the domain leaves reset, and
+  // high again within eight reg cycles after that with a cause pending and enabled
+  task automatic irq_through_reg_reset(int width, string what);
+    @(negedge reg_clk);
+    reg_rst_n = 1'b0;
+    for (int edges = 1; edges <= width; edges++) begin
+      @(negedge reg_clk);
+      if (edges >= REG_RESET_GRACE && csr_irq !== 1'b0) begin
+        fail($sformatf("%s: csr_irq %b at reg edge %0d after reg_rst_n fell, inside the register reset", what, csr_irq,
+                       edges));
+      end
+    end
+    reg_rst_n = 1'b1;
+    for (int edges = 1; edges < REG_RESET_RELEASE_EDGE; edges++) begin
+      @(negedge reg_clk);
+      if (csr_irq !== 1'b0) begin
+        fail($sformatf("%s: csr_irq %b at reg edge %0d after reg_rst_n rose, inside the register reset", what, csr_irq,
+                       edges));
+      end
+    end
+    repeat (8) @(negedge reg_clk);
+    if (csr_irq !== 1'b1) begin
+      fail($sformatf("%s: csr_irq low eight reg cycles after the register domain left reset", what));
+    end
+  endtask
+
+  // ---------------------------------------------------------------------------------------
   // Counter macros
 
   // The macro model counts every read enable and can flip bits of a stored word. Each
@@ -1251,7 +1425,7 @@
     csr_expect(ECC_CORRECTED, 32'h0, 32'hFFFF_FFFF, "no corrected errors under the hammer");
     csr_expect(ECC_UNCORRECTABLE, 32'h0, 32'hFFFF_FFFF, "no uncorrectable errors under the hammer");
     csr_expect(ECC_LAST, 32'h0, 32'hFFFF_FFFF, "no ECC event logged under the hammer");
-    csr_expect(IRQ_STATUS, 32'h0, 32'hFFFF_FFFF, "no interrupt under the hammer");
+    status_expect(32'h0, "no interrupt under the hammer");
     // single error under a same-counter burst
     victim = counter_index(3, 1, 78);
     program_profile(0, 10, victim, 8'h01);
@@ -1259,7 +1433,7 @@
     csr_expect(ECC_CORRECTED, 32'h1, 32'hFFFF_FFFF, "single error counted once");
     csr_expect(ECC_UNCORRECTABLE, 32'h0, 32'hFFFF_FFFF, "single error is not uncorrectable");
     csr_expect(ECC_LAST, {1'b1, 1'b0, 19'h0, 11'(victim)}, 32'hFFFF_FFFF, "single error logged");
-    csr_expect(IRQ_STATUS, 32'h2, 32'hFFFF_FFFF, "corrected error interrupt");
+    status_expect(32'h2, "corrected error interrupt");
     repeat (8) @(posedge reg_clk);
     if (csr_irq !== 1'b1) begin
       fail("csr_irq low with a corrected error pending and enabled");
@@ -1278,7 +1452,7 @@
     csr_expect(ECC_UNCORRECTABLE, 32'h1, 32'hFFFF_FFFF, "double error counted once");
     csr_expect(ECC_CORRECTED, 32'h0, 32'hFFFF_FFFF, "double error is not corrected");
     csr_expect(ECC_LAST, {1'b1, 1'b1, 19'h0, 11'(victim)}, 32'hFFFF_FFFF, "double error logged");
-    csr_expect(IRQ_STATUS, 32'h1, 32'hFFFF_FFFF, "uncorrectable error interrupt");
+    status_expect(32'h1, "uncorrectable error interrupt");
     csr_write_ok(IRQ_STATUS, 32'h7);
     csr_write_ok(ECC_UNCORRECTABLE, 32'h0);
     // errors found by a register read
@@ -1377,7 +1551,7 @@
     end
     csr_expect(ECC_UNCORRECTABLE, 32'(SLICES * 2), 32'hFFFF_FFFF, "each all-ones syndrome counted once");
     csr_expect(ECC_CORRECTED, 32'h0, 32'hFFFF_FFFF, "all-ones syndrome is not corrected");
-    csr_expect(IRQ_STATUS, 32'h1, 32'hFFFF_FFFF, "uncorrectable error interrupt from the all-ones syndrome");
+    status_expect(32'h1, "uncorrectable error interrupt from the all-ones syndrome");
     // the same upset under an update restarts the counter from the update
     victim = counter_index(0, 0, 90);
     program_profile(0, 80, victim, 8'h01);
@@ -1441,7 +1615,7 @@
     wait_exports(1, 40000);
     csr_expect(ECC_CORRECTED, 32'h0, 32'hFFFF_FFFF, "scanner findings are not counted");
     csr_expect(ECC_UNCORRECTABLE, 32'h0, 32'hFFFF_FFFF, "scanner findings are not counted");
-    csr_expect(IRQ_STATUS, 32'h4, 32'hFFFF_FFFF, "only export done after a scan with errors");
+    status_expect(32'h4, "only export done after a scan with errors");
     swap_and_check("copy written back clean by the scanner");
   endtask
 
@@ -2199,6 +2373,8 @@
     spare = counter_index(1, 1, 34);
     counter_preset(spare, 3, 300);
     setup_uniform(8, lists);
+    // no uniform profile may reach the traced counter
+    watched = unreached_counter(watched, spare);
     program_profile(0, 30, watched, 8'h01);
     void'(model.trace(watched));
     stream.push_back(make_update(30, 0));
@@ -2246,6 +2422,15 @@
     quiesce();
     traced_final(watched, "stream counter after register resets");
     counter_expect_model(spare, "counter whose read-and-clear was refused");
+
+    // csr_irq through a register reset, with update dropped pending and enabled
+    offer_drop(1, make_update(200, 0));
+    csr_expect(IRQ_STATUS, 32'h8, 32'hFFFF_FFFF, "update dropped not set by a drop before a register reset");
+    irq_write(IRQ_ENABLE, 32'h8, 1'b1, "update dropped enabled before a register reset");
+    irq_through_reg_reset(6, "update dropped pending and enabled through a register reset");
+    csr_expect(IRQ_STATUS, 32'h8, 32'hFFFF_FFFF, "update dropped lost in a register reset");
+    csr_expect(IRQ_ENABLE, 32'h8, 32'hFFFF_FFFF, "interrupt enables lost in a register reset");
+    irq_write(IRQ_ENABLE, 32'h0, 1'b0, "update dropped disabled after a register reset");
     swap_and_check("after register resets");
   endtask
 
@@ -2651,6 +2836,20 @@
     for (int pipe = 0; pipe < PIPES; pipe++) begin
       csr_expect(DROP_COUNT0 + 16'(pipe), 32'(model.drop_count[pipe]), 32'hFFFF_FFFF, "drops after a core reset");
     end
+    // those drops set update dropped, and a core reset clears it and its enable
+    if (!model.update_dropped) begin
+      fail("no update dropped since the last core reset");
+    end
+    csr_expect(IRQ_STATUS, 32'h8, 32'hFFFF_FFFF, "update dropped not set by the drops after a core reset");
+    irq_write(IRQ_ENABLE, 32'hF, 1'b1, "update dropped enabled before a core reset");
+    pulse_core_reset(5.0 * core_period_ns);
+    wait_core_open();
+    csr_expect(IRQ_STATUS, 32'h0, 32'hFFFF_FFFF, "update dropped not cleared by a core reset");
+    csr_expect(IRQ_ENABLE, 32'h0, 32'hFFFF_FFFF, "interrupt enables not cleared by a core reset");
+    repeat (8) @(negedge reg_clk);
+    if (csr_irq !== 1'b0) begin
+      fail("csr_irq high after a core reset cleared its causes and enables");
+    end
     // counts from before a core reset never come back
     setup_uniform(8, lists);
     for (int pipe = 0; pipe < PIPES; pipe++) begin
@@ -2698,6 +2897,7 @@
     update_t list[$];
     int counter;
     int epoch;
+    longint unsigned drops;
     // no snapshot since reset
     csr_expect_error(1'b0, bytes_address(5, 1'b0), 32'h0);
     csr_expect_error(1'b0, bytes_address(5, 1'b1), 32'h0);
@@ -2711,7 +2911,7 @@
     csr_write_ok(SCRATCH, 32'hFFFF_FFFF);
     csr_expect(SCRATCH, 32'hFFFF_FFFF, 32'hFFFF_FFFF, "SCRATCH");
     csr_write_ok(IRQ_ENABLE, 32'hFFFF_FFFF);
-    csr_expect(IRQ_ENABLE, 32'h7, 32'hFFFF_FFFF, "IRQ_ENABLE holds three bits");
+    csr_expect(IRQ_ENABLE, 32'hF, 32'hFFFF_FFFF, "IRQ_ENABLE holds four bits");
     csr_write_ok(IRQ_ENABLE, 32'h0);
     csr_write_ok(ECC_INJECT, 32'h0000_15A5);
     csr_expect(ECC_INJECT, 32'h0000_15A5, 32'h8000_17FF, "ECC_INJECT fields");
@@ -2778,13 +2978,13 @@
     // interrupts
     csr_write_ok(IRQ_ENABLE, 32'h4);
     swap_and_check("register run, first swap");
-    csr_expect(IRQ_STATUS, 32'h4, 32'hFFFF_FFFF, "export done status");
+    status_expect(32'h4, "export done status");
     repeat (8) @(posedge reg_clk);
     if (csr_irq !== 1'b1) begin
       fail("csr_irq low with export done pending and enabled");
     end
     csr_write_ok(IRQ_STATUS, 32'h3);
-    csr_expect(IRQ_STATUS, 32'h4, 32'hFFFF_FFFF, "write of ones to other bits keeps export done");
+    status_expect(32'h4, "write of ones to other bits keeps export done");
     csr_write_ok(IRQ_ENABLE, 32'h3);
     repeat (8) @(posedge reg_clk);
     if (csr_irq !== 1'b0) begin
@@ -2792,11 +2992,52 @@
     end
     csr_write_ok(IRQ_ENABLE, 32'h4);
     csr_write_ok(IRQ_STATUS, 32'h4);
-    csr_expect(IRQ_STATUS, 32'h0, 32'hFFFF_FFFF, "export done cleared");
+    status_expect(32'h0, "export done cleared");
     repeat (8) @(posedge reg_clk);
     if (csr_irq !== 1'b0) begin
       fail("csr_irq high after its status was cleared");
     end
+    // update dropped by each pipeline
+    for (int pipe = 0; pipe < PIPES; pipe++) begin
+      status_write(32'h8);
+      csr_expect(IRQ_STATUS, 32'h0, 32'hFFFF_FFFF,
+                 $sformatf("update dropped still set before the drop on pipeline %0d", pipe));
+      drops = model.drop_count[pipe];
+      offer_drop(pipe, make_update(1, 0));
+      csr_expect(IRQ_STATUS, 32'h8, 32'hFFFF_FFFF, $sformatf("update dropped not set by a drop on pipeline %0d", pipe));
+      csr_expect(DROP_COUNT0 + 16'(pipe), 32'(drops + 1), 32'hFFFF_FFFF,
+                 $sformatf("drop count of pipeline %0d after its drop", pipe));
+      for (int other = 0; other < PIPES; other++) begin
+        csr_expect(DROP_COUNT0 + 16'(other), 32'(model.drop_count[other]), 32'hFFFF_FFFF,
+                   $sformatf("drop count of pipeline %0d after a drop on pipeline %0d", other, pipe));
+      end
+    end
+    // only a write of 1 to bit 3 clears it
+    csr_write_ok(IRQ_STATUS, 32'hFFFF_FFF7);
+    csr_expect(IRQ_STATUS, 32'h8, 32'hFFFF_FFFF, "write of ones to every other bit cleared update dropped");
+    csr_write_ok(DROP_COUNT0 + 16'h3, 32'hFFFF_FFFF);
+    model.drop_count[3] = 0;
+    csr_expect(DROP_COUNT0 + 16'h3, 32'h0, 32'hFFFF_FFFF, "drop count cleared by a write");
+    csr_expect(IRQ_STATUS, 32'h8, 32'hFFFF_FFFF, "clear of a drop count cleared update dropped");
+    status_write(32'h8);
+    csr_expect(IRQ_STATUS, 32'h0, 32'hFFFF_FFFF, "write of 1 to bit 3 left update dropped set");
+    // csr_irq from update dropped
+    offer_drop(2, make_update(1, 0));
+    irq_write(IRQ_ENABLE, 32'h7, 1'b0, "update dropped pending and not enabled");
+    irq_write(IRQ_ENABLE, 32'h8, 1'b1, "update dropped pending and enabled");
+    irq_write(IRQ_ENABLE, 32'h0, 1'b0, "update dropped pending and disabled again");
+    irq_write(IRQ_ENABLE, 32'h8, 1'b1, "update dropped pending and enabled again");
+    irq_write(IRQ_STATUS, 32'h8, 1'b0, "update dropped cleared while enabled");
+    irq_after_drop(0, make_update(1, 0), "drop with update dropped enabled");
+    irq_write(IRQ_ENABLE, 32'h0, 1'b0, "update dropped disabled after a drop");
+    // drops against a clearing write, one core cycle apart
+    for (int round = 0; round < 3; round++) begin
+      for (int offset = -2; offset <= 2; offset++) begin
+        drop_against_clear((round + offset + 2) % PIPES, offset);
+      end
+    end
+    status_write(32'h8);
+    csr_expect(IRQ_STATUS, 32'h0, 32'hFFFF_FFFF, "write of 1 to bit 3 left update dropped set after the timed drops");
     // ECC event registers clear on write
     csr_write_ok(ECC_INJECT, {1'b1, 20'h0, 11'(64 + 3)});
     list.delete();
@@ -2882,6 +3123,8 @@
         csr_expect(DROP_COUNT0 + 16'(pipe), 32'(model.drop_count[pipe]), 32'hFFFF_FFFF, "drops in the random run");
         traced_final(hot[pipe], "own counter of a port in the random run");
       end
+      status_expect((exports_done > 0) ? 32'h4 : 32'h0, "interrupt status in the random run");
+      status_write(32'h8);
       if (random.below(2) == 0) begin
         expected_exports.push_back(model.swap($sformatf("random phase %0d", phase)));
         csr_write_ok(EPOCH_CTRL, 32'h1);
diff -ruN a/tb/stats_ref_pkg.sv b/tb/stats_ref_pkg.sv
--- a/tb/stats_ref_pkg.sv
+++ b/tb/stats_ref_pkg.sv
@@ -109,6 +109,7 @@
     realtime accepted_at[$];
     int cut;
     int settled;
+    int pipe;
     longint unsigned base_packets;
     longint unsigned base_bytes;
 
@@ -117,6 +118,7 @@
       prefix_bytes.push_back(0);
       cut = 0;
       settled = 0;
+      pipe = -1;
       base_packets = 0;
       base_bytes = 0;
     endfunction
@@ -227,6 +229,7 @@
     longint unsigned exported_bytes[COUNTERS];
     longint unsigned drop_count[PIPES];
     longint unsigned accepted[PIPES];
+    bit update_dropped;
     counter_trace traces[int];
 
     function new();
@@ -241,6 +244,7 @@
         drop_count[pipe] = 0;
         accepted[pipe] = 0;
       end
+      update_dropped = 1'b0;
       for (int index = 0; index < COUNTERS; index++) begin
         packets[index] = 0;
         bytes[index] = 0;
@@ -272,6 +276,7 @@
       index = lookup(pipe, update);
       if (index < 0) begin
         drop_count[pipe] = saturate(drop_count[pipe] + 1, EVENTS_MAX);
+        update_dropped = 1'b1;
         return index;
       end
       packets[index] = saturate(packets[index] + 1, PACKETS_MAX);
@@ -279,6 +284,14 @@
       offered_packets[index] += 1;
       offered_bytes[index] += longint'(update.length);
       if (traces.exists(index)) begin
+        // Updates of two ports may reach the bank in either order, so the prefix check
+        // holds only for a counter fed by one port.
+        if (traces[index].pipe < 0) begin
+          traces[index].pipe = pipe;
+        end else if (traces[index].pipe != pipe && traces[index].pipe < PIPES) begin
+          fail($sformatf("traced counter %0d is fed by pipelines %0d and %0d", index, traces[index].pipe, pipe));
+          traces[index].pipe = PIPES;
+        end
         traces[index].add(int'(update.length), now);
       end
       return index;
@@ -293,6 +306,17 @@
       return traces[index];
     endfunction
 
+    // IRQ_STATUS as far as drops decide it, at a quiet point
+    function logic [31:0] irq_status();
+      return {28'h0, update_dropped, 3'b000};
+    endfunction
+
+    function void write_irq_status(logic [31:0] data);
+      if (data[3]) begin
+        update_dropped = 1'b0;
+      end
+    endfunction
+
     function longint unsigned expected_packets(int index);
       if (traces.exists(index)) begin
         return traces[index].packets_after(traces[index].length());
