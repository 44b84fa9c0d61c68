diff -ruN a/tb/stats_engine_tb.sv b/tb/stats_engine_tb.sv
--- a/tb/stats_engine_tb.sv
+++ b/tb/stats_engine_tb.sv
@@ -723,6 +723,16 @@
     end
   endtask
 
+  task automatic inject_write(logic [31:0] data);
+    csr_write_ok(ECC_INJECT, data);
+    model.write_inject(data);
+  endtask
+
+  // Bit 31 and the fields that read back, as the model holds them
+  task automatic inject_expect(string what);
+    csr_expect(ECC_INJECT, model.inject_register(), 32'h8000_17FF, what);
+  endtask
+
   task automatic program_profile(int pipe, int id, int base, logic [7:0] enable);
     logic [31:0] word;
     word = {8'h0, enable, 5'h0, 11'(base)};
@@ -869,34 +879,41 @@
     quiesce();
   endtask
 
+  // Falling reg_clk edge from which a request raised lead + 1 falling edges later is passed on
+  // clear of any core_clk edge, and first_ns, the first core_clk edge after that pass. The
+  // latencies are taken from the RTL: the register side passes csr_req on at the reg_clk edge
+  // after it rises, and the write acts at the sixth core_clk edge after that (three
+  // synchronizer stages, the request register, the decode), so at first_ns + 5 periods. The
+  // bench drives both clocks, so it knows their edges, and it skips reg edges that lie within
+  // 0.1 ns of a core edge.
+  task automatic align_request(int lead, output realtime first_ns, output realtime period);
+    realtime pass_ns;
+    bit aligned;
+    aligned = 1'b0;
+    while (!aligned) begin
+      @(negedge reg_clk);
+      period = core_rise_ns - core_rise_previous_ns;
+      pass_ns = $realtime + (1.5 + real'(lead)) * REG_PERIOD_NS;
+      first_ns = core_rise_ns + period * $floor((pass_ns - core_rise_ns) / period + 1.0);
+      aligned = first_ns - pass_ns > 0.1 && pass_ns - (first_ns - period) > 0.1;
+    end
+  endtask
+
   // Clearing write at address and a drop on pipeline pipe, offset core cycles after the cycle
-  // of the write. The latencies are taken from the RTL: the register side passes csr_req on at
-  // the reg_clk edge after it rises, the write acts at the sixth core_clk edge after that
-  // (three synchronizer stages, the request register, the decode), and a dropped update counts
-  // at the seventh core_clk edge after the port takes it. The bench drives both clocks, so it
-  // knows their edges, and it skips reg edges that lie within 0.1 ns of a core edge.
+  // of the write. A dropped update counts at the seventh core_clk edge after the port takes it.
   task automatic timed_drop(logic [15:0] address, logic [31:0] data, int pipe, int offset);
     update_t update;
     realtime period;
-    realtime pass_ns;
     realtime first_ns;
     realtime take_ns;
     longint unsigned accepted_before;
-    bit aligned;
     update = make_update(1, 0);
     if (model.lookup(pipe, update) >= 0) begin
       fail($sformatf("timed update on pipeline %0d reaches a counter", pipe));
     end
     // the register side is idle again a few edges after csr_ack falls
     repeat (4) @(posedge reg_clk);
-    aligned = 1'b0;
-    while (!aligned) begin
-      @(negedge reg_clk);
-      period = core_rise_ns - core_rise_previous_ns;
-      pass_ns = $realtime + 1.5 * REG_PERIOD_NS;
-      first_ns = core_rise_ns + period * $floor((pass_ns - core_rise_ns) / period + 1.0);
-      aligned = first_ns - pass_ns > 0.1 && pass_ns - (first_ns - period) > 0.1;
-    end
+    align_request(0, first_ns, period);
     take_ns = first_ns + real'(offset - 2) * period;
     accepted_before = accepted_total[pipe];
     fork
@@ -1473,13 +1490,13 @@
 
   task automatic inject_burst(int pipe, int id, int index, bit double, int burst, string what);
     update_t single[$];
-    csr_write_ok(ECC_INJECT, {1'b1, 18'h0, double, 1'b0, 11'(index)});
-    csr_expect(ECC_INJECT, {1'b1, 18'h0, double, 1'b0, 11'(index)}, 32'h8000_17FF, {what, ": armed injection"});
+    inject_write({1'b1, 18'h0, double, 1'b0, 11'(index)});
+    inject_expect({what, ": armed injection"});
     // first write stores the bad word, the burst then reads it back once
     single.push_back(make_update(id, 0));
     start_source(pipe, single, 1, 1'b0, 100);
     quiesce();
-    csr_expect(ECC_INJECT, 32'h0, 32'h8000_0000, {what, ": injection still armed after a write"});
+    inject_expect({what, ": injection still armed after a write"});
     if (double) begin
       model.set_counter(index, 0, 0);
     end
@@ -1559,12 +1576,12 @@
     one.push_back(make_update(12, 0));
     start_source(2, one, 3, 1'b0, 100);
     quiesce();
-    csr_write_ok(ECC_INJECT, {1'b1, 20'h0, 11'(victim)});
+    inject_write({1'b1, 20'h0, 11'(victim)});
     start_source(2, one, 1, 1'b0, 100);
     quiesce();
     counter_expect_model(victim, "read of a counter with a single error");
     csr_expect(ECC_CORRECTED, 32'h1, 32'hFFFF_FFFF, "single error found by a read");
-    csr_write_ok(ECC_INJECT, {1'b1, 18'h0, 1'b1, 1'b0, 11'(victim)});
+    inject_write({1'b1, 18'h0, 1'b1, 1'b0, 11'(victim)});
     start_source(2, one, 1, 1'b0, 100);
     quiesce();
     counter_expect(victim, 0, 0, "read of a counter with a double error");
@@ -1578,12 +1595,12 @@
     for (int bank_id = 0; bank_id < SLICES * 2; bank_id++) begin
       victim = counter_index(bank_id % SLICES, bank_id / SLICES, 100 + bank_id);
       program_profile(bank_id % PIPES, 60 + bank_id, victim, 8'h01);
-      csr_write_ok(ECC_INJECT, {1'b1, 20'h0, 11'(victim)});
+      inject_write({1'b1, 20'h0, 11'(victim)});
       one.delete();
       one.push_back(make_update(60 + bank_id, 0));
       start_source(bank_id % PIPES, one, 1, 1'b0, 100);
       quiesce();
-      csr_expect(ECC_INJECT, 32'h0, 32'h8000_0000, "injection applied by the next write of its counter");
+      inject_expect("injection applied by the next write of its counter");
       start_source(bank_id % PIPES, one, 1, 1'b0, 100);
       quiesce();
       csr_expect(ECC_CORRECTED, 32'(bank_id + 1), 32'hFFFF_FFFF, "one corrected error in each bank");
@@ -1601,8 +1618,9 @@
       single_index = (order == 0) ? other : victim;
       program_profile(0, 70 + order, victim, 8'h01);
       program_profile(1, 72 + order, other, 8'h01);
-      csr_write_ok(ECC_INJECT, {1'b1, 18'h0, order == 0, 1'b0, 11'(victim)});
-      csr_write_ok(ECC_INJECT, {1'b1, 18'h0, order != 0, 1'b0, 11'(other)});
+      inject_write({1'b1, 18'h0, order == 0, 1'b0, 11'(victim)});
+      inject_write({1'b1, 18'h0, order != 0, 1'b0, 11'(other)});
+      inject_expect("arms waiting in two slices");
       one.delete();
       one.push_back(make_update(70 + order, 0));
       start_source(0, one, 1, 1'b0, 100);
@@ -1610,7 +1628,7 @@
       one.push_back(make_update(72 + order, 0));
       start_source(1, one, 1, 1'b0, 100);
       quiesce();
-      csr_expect(ECC_INJECT, 32'h0, 32'h8000_0000, "both pending injections applied");
+      inject_expect("both pending injections applied");
       counter_expect(double_index, 0, 0, "double error armed beside a single one in another slice");
       model.set_counter(double_index, 0, 0);
       counter_expect_model(single_index, "single error armed beside a double one in another slice");
@@ -1676,10 +1694,10 @@
       one.push_back(make_update(13 + item, 0));
       start_source(3, one, 6, 1'b0, 100);
       quiesce();
-      csr_write_ok(ECC_INJECT, {1'b1, 18'h0, scanned_double[item], 1'b0, 11'(scanned[item])});
+      inject_write({1'b1, 18'h0, scanned_double[item], 1'b0, 11'(scanned[item])});
       start_source(3, one, 1, 1'b0, 100);
       quiesce();
-      csr_expect(ECC_INJECT, 32'h0, 32'h8000_0000, "injection stored before the swap");
+      inject_expect("injection stored before the swap");
     end
     // and the all-ones syndrome in every bank of the copy about to be frozen
     for (int bank_id = 0; bank_id < SLICES * 2; bank_id++) begin
@@ -1716,6 +1734,641 @@
     swap_and_check("copy written back clean by the scanner");
   endtask
 
+  // ---------------------------------------------------------------------------------------
+  // Armed injections in several slices
+
+  // Core edges from the edge at which the core takes a register write to the edge at which
+  // the slice takes an arm (the injection pulse, then the slice's own), and from the edge
+  // at which a port takes an update to the edge at which the bank pipeline of an idle slice
+  // writes its counter. Both are taken from the RTL.
+  localparam int ARM_EDGES = 2;
+  localparam int WRITE_EDGES = 13;
+
+  // The arming write waits one reg cycle more than a plain write, so that an update planned
+  // to be written before the arm can still be offered in time
+  localparam int ARM_LEAD = 1;
+
+  // A sweep runs planned offsets -4 to +4, one core cycle apart
+  localparam int SWEEP_STEPS = 9;
+  localparam int SWEEP_FIRST = -4;
+
+`ifdef BENCH_PROBES
+  // Edges at which each slice takes an arm and writes each counter, seen inside the design.
+  // Sign-off's bench may not reach inside, so only the project's own runs confirm with them
+  // that the sweeps meet the offsets they plan.
+  longint unsigned probe_arm_edge [SLICES];
+  longint unsigned probe_write_edge [COUNTERS];
+  bit probe_offset_seen [SWEEP_STEPS];
+
+  function automatic void probe_slice(int slice, logic arm, logic [1:0] write_valid, logic [15:0] write_entry);
+    if (arm === 1'b1) begin
+      probe_arm_edge[slice] = cycle;
+    end
+    for (int bank = 0; bank < 2; bank++) begin
+      if (write_valid[bank] === 1'b1) begin
+        probe_write_edge[counter_index(slice, bank, int'(write_entry[8 * bank +: 8]))] = cycle;
+      end
+    end
+  endfunction
+
+  always @(posedge core_clk) begin
+    probe_slice(0, dut.slice_inject_valid[0], dut.u_slice0.write_valid, dut.u_slice0.write_entry);
+    probe_slice(1, dut.slice_inject_valid[1], dut.u_slice1.write_valid, dut.u_slice1.write_entry);
+    probe_slice(2, dut.slice_inject_valid[2], dut.u_slice2.write_valid, dut.u_slice2.write_entry);
+    probe_slice(3, dut.slice_inject_valid[3], dut.u_slice3.write_valid, dut.u_slice3.write_entry);
+  end
+`endif
+
+  function automatic void probe_clear(int slice, int index);
+`ifdef BENCH_PROBES
+    probe_arm_edge[slice] = 0;
+    probe_write_edge[index] = 0;
+`endif
+  endfunction
+
+  // Offset at which the slice took the arm after the last write of the counter, as measured
+  // inside the design, or the planned one where nothing can be measured
+  function automatic int probe_offset(string what, int slice, int index, int planned);
+`ifdef BENCH_PROBES
+    if (probe_arm_edge[slice] == 0 || probe_write_edge[index] == 0) begin
+      fail($sformatf("%s: probe saw no arm (edge %0d) or no write of counter %0d (edge %0d)", what,
+                     probe_arm_edge[slice], index, probe_write_edge[index]));
+      return planned;
+    end
+    return int'(probe_arm_edge[slice]) - int'(probe_write_edge[index]);
+`else
+    return planned;
+`endif
+  endfunction
+
+  // The measured offset must be the planned one, and the outcome must turn exactly where the
+  // slice takes the arm in the cycle of the write
+  function automatic void probe_check(string what, int measured, int planned, bit turned);
+`ifdef BENCH_PROBES
+    $display("%s: measured offset %0d, %s", what, measured, turned ? "turned" : "not turned");
+    if (measured != planned) begin
+      fail($sformatf("%s: the slice took the arm %0d cycles after the write, planned %0d", what, measured, planned));
+    end
+    if (turned != (measured >= 0)) begin
+      fail($sformatf("%s: outcome %s at measured offset %0d", what, turned ? "turned" : "not turned", measured));
+    end
+    if (measured >= SWEEP_FIRST && measured < SWEEP_FIRST + SWEEP_STEPS) begin
+      probe_offset_seen[measured - SWEEP_FIRST] = 1'b1;
+    end
+`endif
+  endfunction
+
+  // Arming write and one update on pipeline pipe, planned so that the slice takes the arm
+  // offset core cycles after the bank pipeline writes the update's counter (before it when
+  // negative)
+  task automatic timed_arm(logic [31:0] data, int pipe, update_t update, int offset);
+    realtime period;
+    realtime first_ns;
+    realtime take_ns;
+    longint unsigned accepted_before;
+    repeat (4) @(posedge reg_clk);
+    align_request(ARM_LEAD, first_ns, period);
+    take_ns = first_ns + real'(5 + ARM_EDGES - WRITE_EDGES - offset) * period;
+    if (take_ns - 1.5 * period < $realtime) begin
+      fail($sformatf("update planned at %0.3f ns can no longer be offered at %0.3f ns", take_ns, $realtime));
+    end
+    accepted_before = accepted_total[pipe];
+    fork
+      begin
+        repeat (ARM_LEAD) @(negedge reg_clk);
+        csr_write_ok(ECC_INJECT, data);
+      end
+      begin
+        #(take_ns - 1.5 * period - $realtime);
+        pending[pipe].push_back(update);
+      end
+    join
+    model.write_inject(data);
+    if (accepted_total[pipe] != accepted_before + 1 || accepted_ns[pipe] < take_ns - 0.01 ||
+        accepted_ns[pipe] > take_ns + 0.01) begin
+      fail($sformatf("timed update on pipeline %0d taken at %0.3f ns, planned for %0.3f ns", pipe, accepted_ns[pipe],
+                     take_ns));
+    end
+  endtask
+
+  task automatic ecc_events_clear();
+    csr_write_ok(ECC_CORRECTED, 32'h0);
+    csr_write_ok(ECC_UNCORRECTABLE, 32'h0);
+    csr_write_ok(ECC_LAST, 32'h0);
+    csr_write_ok(IRQ_STATUS, 32'h3);
+  endtask
+
+  task automatic ecc_events_expect(int corrected, int uncorrectable, string what);
+    csr_expect(ECC_CORRECTED, 32'(corrected), 32'hFFFF_FFFF, {what, ": corrected errors"});
+    csr_expect(ECC_UNCORRECTABLE, 32'(uncorrectable), 32'hFFFF_FFFF, {what, ": uncorrectable errors"});
+  endtask
+
+  // One update of a counter on its own, taken and written before the task returns
+  task automatic offer_update(int pipe, update_t update);
+    longint unsigned accepted_before;
+    accepted_before = accepted_total[pipe];
+    pending[pipe].push_back(update);
+    quiesce();
+    if (accepted_total[pipe] != accepted_before + 1) begin
+      fail($sformatf("pipeline %0d took %0d updates for one offered", pipe, accepted_total[pipe] - accepted_before));
+    end
+  endtask
+
+  // The outcome of a sweep turns once, at the step in which the slice takes the arm in the
+  // same cycle as the write: offset 0. It must turn within two steps of the plan's offset 0,
+  // so that the steps around it reached offsets -2 to +2.
+  function automatic void sweep_offsets(string what, bit turned[SWEEP_STEPS]);
+    int first;
+    first = -1;
+    for (int step = 0; step < SWEEP_STEPS; step++) begin
+      if (turned[step] && first < 0) begin
+        first = step;
+      end
+      if (!turned[step] && first >= 0) begin
+        fail($sformatf("%s: outcome turned at planned offset %0d and back at %0d", what, first + SWEEP_FIRST,
+                       step + SWEEP_FIRST));
+      end
+    end
+    if (first < 0) begin
+      fail($sformatf("%s: outcome never turned, so offset 0 was not reached", what));
+    end else if (first < 2 || first > SWEEP_STEPS - 3) begin
+      fail($sformatf("%s: outcome turns at planned offset %0d, so offsets -2 to +2 were not all reached", what,
+                     first + SWEEP_FIRST));
+    end else begin
+      $display("%s: offset 0 at planned offset %0d, offsets -2 to +2 reached at planned %0d to %0d", what,
+               first + SWEEP_FIRST, first + SWEEP_FIRST - 2, first + SWEEP_FIRST + 2);
+    end
+`ifdef BENCH_PROBES
+    for (int step = 0; step < SWEEP_STEPS; step++) begin
+      if (!probe_offset_seen[step] && step + SWEEP_FIRST >= -2 && step + SWEEP_FIRST <= 2) begin
+        fail($sformatf("%s: probes never measured offset %0d", what, step + SWEEP_FIRST));
+      end
+      probe_offset_seen[step] = 1'b0;
+    end
+`endif
+  endfunction
+
+  // Re-arm of a slice against the write that applies its old arm. The old arm (a single error)
+  // is applied by one update, the slice takes the new arm (a double error on another counter
+  // of the slice) offset cycles after that write, and bit 31 must read 1 until an update of
+  // the new counter applies the new arm. Whether the old counter stores its error is free
+  // within two cycles. Its outcome turns (the error is stored) from offset 0.
+  task automatic rearm_step(int slice, int pipe, int step, int offset, output bit stored);
+    string what;
+    int old_index;
+    int new_index;
+    update_t old_update;
+    update_t new_update;
+    logic [31:0] corrected;
+    int measured;
+    what = $sformatf("re-arm of slice %0d at planned offset %0d", slice, offset);
+    old_index = counter_index(slice, step % 2, 20 + step);
+    new_index = counter_index(slice, (step / 2) % 2, 40 + step);
+    program_profile(pipe, 2 * step, old_index, 8'h01);
+    program_profile(pipe, 2 * step + 1, new_index, 8'h01);
+    old_update = make_update(2 * step, 0);
+    old_update.length = 14'(300 + step);
+    new_update = make_update(2 * step + 1, 0);
+    new_update.length = 14'(500 + step);
+    inject_write({1'b1, 18'h0, 1'b0, 1'b0, 11'(old_index)});
+    inject_expect({what, ": old arm"});
+
+    probe_clear(slice, old_index);
+    timed_arm({1'b1, 18'h0, 1'b1, 1'b0, 11'(new_index)}, pipe, old_update, offset);
+    inject_expect({what, ": first read after the new arm"});
+    quiesce();
+    measured = probe_offset(what, slice, old_index, offset);
+    inject_expect({what, ": new arm waiting after the old counter's write"});
+
+    // new arm applied
+    offer_update(pipe, new_update);
+    inject_expect({what, ": new arm applied"});
+
+    // the old counter holds a single error or none, the new one its double error
+    ecc_events_expect(0, 0, {what, ", before any read"});
+    counter_expect_model(old_index, {what, ": old counter"});
+    csr_read_ok(ECC_CORRECTED, corrected);
+    stored = corrected == 32'h1;
+    if (corrected > 32'h1) begin
+      fail($sformatf("%s: %0d corrected errors from the old counter", what, corrected));
+    end
+    if (stored) begin
+      csr_expect(ECC_LAST, {1'b1, 1'b0, 19'h0, 11'(old_index)}, 32'hFFFF_FFFF, {what, ": error of the old counter"});
+    end else begin
+      csr_expect(ECC_LAST, 32'h0, 32'h8000_0000, {what, ": an error logged with none corrected"});
+    end
+    csr_expect(ECC_UNCORRECTABLE, 32'h0, 32'hFFFF_FFFF, {what, ": the old counter took the new arm's double error"});
+    counter_expect(new_index, 0, 0, {what, ": new counter restarts on its double error"});
+    model.set_counter(new_index, 0, 0);
+    ecc_events_expect(int'(stored), 1, {what, ", after both counters were read"});
+    csr_expect(ECC_LAST, {1'b1, 1'b1, 19'h0, 11'(new_index)}, 32'hFFFF_FFFF, {what, ": error of the new counter"});
+    ecc_events_clear();
+
+    if (offset <= -3 && stored) begin
+      fail($sformatf("%s: the old counter stores its error, although the new arm came before its write", what));
+    end
+    if (offset >= 3 && !stored) begin
+      fail($sformatf("%s: the old counter stores no error, although its write came before the new arm", what));
+    end
+    probe_check(what, measured, offset, stored);
+  endtask
+
+  // First arm of a slice against a write of its own counter. An arm taken before the write is
+  // applied by it, and one taken in the same cycle or later waits for the next write, which
+  // is free within two cycles. Its outcome turns (the arm waits) from offset 0.
+  task automatic first_arm_step(int slice, int pipe, int step, int offset, output bit waited);
+    string what;
+    int index;
+    update_t update;
+    logic [31:0] read_data;
+    int measured;
+    what = $sformatf("arm of slice %0d at planned offset %0d from a write of its counter", slice, offset);
+    index = counter_index(slice, step % 2, 60 + step);
+    program_profile(pipe, 20 + step, index, 8'h01);
+    update = make_update(20 + step, 0);
+    update.length = 14'(700 + step);
+    inject_expect({what, ": nothing armed before"});
+
+    probe_clear(slice, index);
+    timed_arm({1'b1, 20'h0, 11'(index)}, pipe, update, offset);
+    quiesce();
+    measured = probe_offset(what, slice, index, offset);
+    csr_read_ok(ECC_INJECT, read_data);
+    waited = read_data[31];
+    if (!waited) begin
+      void'(model.write_counter(index));
+    end
+    if ((read_data & 32'h8000_17FF) != model.inject_register()) begin
+      fail($sformatf("%s: ECC_INJECT reads %h, expected %h", what, read_data, model.inject_register()));
+    end
+
+    // a second update applies a waiting arm, or finds the error that the first one stored
+    offer_update(pipe, update);
+    inject_expect({what, ": arm applied"});
+    ecc_events_expect(waited ? 0 : 1, 0,
+                      {what, waited ? ": bit 31 read 1, so the first write stored no error"
+                                    : ": bit 31 read 0, so the first write stored the error"});
+    counter_expect_model(index, {what, ": counter"});
+    ecc_events_expect(1, 0, {what, ", after the read"});
+    csr_expect(ECC_LAST, {1'b1, 1'b0, 19'h0, 11'(index)}, 32'hFFFF_FFFF, {what, ": error logged"});
+    ecc_events_clear();
+
+    if (offset <= -3 && waited) begin
+      fail($sformatf("%s: the arm waits, although the slice took it before the write", what));
+    end
+    if (offset >= 3 && !waited) begin
+      fail($sformatf("%s: the arm was applied by a write before it", what));
+    end
+    probe_check(what, measured, offset, waited);
+  endtask
+
+  // Arms in the listed slices, applied one by one in the order given (the last two together
+  // when together is set). Bit 31 reads 1 until the last is applied, and every counter then
+  // holds the kind of error it was armed with.
+  task automatic arms_in_slices(int combination, int slices[$], int order[$], bit together);
+    string what;
+    string armed_list;
+    string order_list;
+    int index [SLICES];
+    bit double [SLICES];
+    update_t update [SLICES];
+    int slice;
+    int singles;
+    int doubles;
+    armed_list = "";
+    order_list = "";
+    foreach (slices[n]) begin
+      armed_list = {armed_list, $sformatf("%s%0d", n == 0 ? "" : " ", slices[n])};
+      order_list = {order_list, $sformatf("%s%0d", n == 0 ? "" : " ", order[n])};
+    end
+    what = $sformatf("arms in slices %s, applied in the order %s%s", armed_list, order_list,
+                     together ? ", the last two at once" : "");
+    singles = 0;
+    doubles = 0;
+    foreach (slices[n]) begin
+      slice = slices[n];
+      index[slice] = counter_index(slice, (combination + slice) % 2, 80 + combination);
+      double[slice] = (combination + n) % 2 == 1;
+      program_profile(slice, 100 + combination, index[slice], 8'h01);
+      update[slice] = make_update(100 + combination, 0);
+      update[slice].length = 14'(40 * combination + slice + 1);
+      inject_write({1'b1, 18'h0, double[slice], 1'b0, 11'(index[slice])});
+      inject_expect($sformatf("%s: after arm %0d", what, n + 1));
+    end
+
+    foreach (order[n]) begin
+      slice = order[n];
+      if (together && n == order.size() - 2) begin
+        pending[order[n + 1]].push_back(update[order[n + 1]]);
+      end else if (together && n == order.size() - 1) begin
+        continue;
+      end
+      offer_update(slice, update[slice]);
+      inject_expect($sformatf("%s: after slice %0d was applied", what, slice));
+    end
+
+    foreach (slices[n]) begin
+      slice = slices[n];
+      if (double[slice]) begin
+        counter_expect(index[slice], 0, 0, $sformatf("%s: counter of slice %0d with a double error", what, slice));
+        model.set_counter(index[slice], 0, 0);
+        doubles++;
+      end else begin
+        counter_expect_model(index[slice], $sformatf("%s: counter of slice %0d with a single error", what, slice));
+        singles++;
+      end
+    end
+    ecc_events_expect(singles, doubles, what);
+    ecc_events_clear();
+  endtask
+
+  // Slices of a combination as a list of digits, in the order of arming or applying
+  function automatic void slice_list(string digits, output int slices[$]);
+    slices.delete();
+    for (int at = 0; at < digits.len(); at++) begin
+      slices.push_back(int'(digits[at]) - 48);
+    end
+  endfunction
+
+  task automatic run_inject_slices();
+    // armed, applied, the last two applied at once; in the pairs, each slice is once the last
+    string combinations [8][3] = '{'{"01", "01", ""}, '{"21", "12", ""}, '{"23", "23", ""}, '{"03", "30", ""},
+                                   '{"123", "312", ""}, '{"013", "130", ""}, '{"0123", "2031", ""},
+                                   '{"3210", "1302", "together"}};
+    int slices [$];
+    int order [$];
+    update_t update;
+    int renewed;
+    int replaced;
+    int kept;
+
+    foreach (combinations[combination]) begin
+      slice_list(combinations[combination][0], slices);
+      slice_list(combinations[combination][1], order);
+      arms_in_slices(combination, slices, order, combinations[combination][2] != "");
+    end
+
+    // a new arm replaces one that its slice still holds, beside an arm in another slice
+    replaced = counter_index(0, 1, 120);
+    kept = counter_index(1, 0, 121);
+    renewed = counter_index(0, 0, 122);
+    program_profile(0, 120, replaced, 8'h01);
+    program_profile(1, 121, kept, 8'h01);
+    program_profile(2, 122, renewed, 8'h01);
+    inject_write({1'b1, 20'h0, 11'(replaced)});
+    inject_write({1'b1, 20'h0, 11'(kept)});
+    inject_write({1'b1, 18'h0, 1'b1, 1'b0, 11'(renewed)});
+    inject_expect("slice 0 re-armed beside an arm in slice 1");
+    update = make_update(121, 0);
+    offer_update(1, update);
+    inject_expect("slice 1 applied, the new arm of slice 0 waits");
+    update = make_update(120, 0);
+    offer_update(0, update);
+    inject_expect("write of the replaced counter, the new arm of slice 0 waits");
+    ecc_events_expect(0, 0, "no error read yet");
+    counter_expect_model(replaced, "counter of the replaced arm");
+    ecc_events_expect(0, 0, "the replaced arm stored an error");
+    update = make_update(122, 0);
+    offer_update(2, update);
+    inject_expect("every arm applied after the re-arm");
+    counter_expect_model(kept, "counter of slice 1");
+    counter_expect(renewed, 0, 0, "counter of the new arm of slice 0");
+    model.set_counter(renewed, 0, 0);
+    ecc_events_expect(1, 1, "re-arm beside an arm in another slice");
+    ecc_events_clear();
+  endtask
+
+  task automatic run_inject_rearm();
+    bit turned [SWEEP_STEPS];
+    int slice;
+    for (int sweep = 0; sweep < 2; sweep++) begin
+      slice = (sweep == 0) ? 1 : 2;
+      for (int step = 0; step < SWEEP_STEPS; step++) begin
+        rearm_step(slice, 3 * sweep, step, SWEEP_FIRST + step, turned[step]);
+      end
+      sweep_offsets($sformatf("re-arm sweep in slice %0d", slice), turned);
+    end
+    for (int step = 0; step < SWEEP_STEPS; step++) begin
+      first_arm_step(3, 1, step, SWEEP_FIRST + step, turned[step]);
+    end
+    sweep_offsets("first arm sweep in slice 3", turned);
+  endtask
+
+  // Arms that are never applied: a write with bit 31 low, the way software tells release 2.1
+  // from release 2.0, and an arm whose counter is never written while its neighbours count
+  task automatic run_inject_unwritten();
+    update_t list [PIPES][$];
+    update_t update;
+    int written;
+    int applied;
+    int other;
+    int unwritten;
+    int neighbours [4];
+    int singles;
+
+    // a write with bit 31 low arms nothing
+    written = counter_index(1, 0, 150);
+    program_profile(1, 50, written, 8'h01);
+    inject_write({1'b0, 18'h0, 1'b1, 1'b0, 11'(written)});
+    inject_expect("write with bit 31 low and nothing armed");
+    update = make_update(50, 0);
+    update.length = 14'd77;
+    offer_update(1, update);
+    inject_expect("write with bit 31 low, after an update of its counter");
+    counter_expect_model(written, "counter named by a write with bit 31 low");
+    ecc_events_expect(0, 0, "a write with bit 31 low armed its counter");
+
+    // two arms, one applied: bit 31 still reads 1 after 200 cycles, and a core reset
+    // clears the other
+    applied = counter_index(0, 1, 151);
+    other = counter_index(3, 0, 152);
+    program_profile(0, 51, applied, 8'h01);
+    inject_write({1'b1, 20'h0, 11'(applied)});
+    inject_write({1'b1, 20'h0, 11'(other)});
+    offer_update(0, make_update(51, 0));
+    inject_expect("two slices armed, one applied 200 cycles before");
+    pulse_core_reset(5.0 * core_period_ns);
+    wait_core_open();
+    inject_expect("core reset after two arms, one of them applied");
+    program_profile(3, 52, other, 8'h01);
+    offer_update(3, make_update(52, 0));
+    counter_expect_model(other, "counter armed before a core reset");
+    ecc_events_expect(0, 0, "an arm survived the core reset");
+
+    // an arm whose counter is never written, with its neighbours in both banks counting
+    unwritten = counter_index(2, 1, 153);
+    neighbours = '{counter_index(2, 1, 152), counter_index(2, 1, 154), counter_index(2, 0, 153), counter_index(1, 1, 153)};
+    inject_write({1'b1, 18'h0, 1'b1, 1'b0, 11'(unwritten)});
+    inject_expect("arm of a counter that is never written");
+    for (int pipe = 0; pipe < PIPES; pipe++) begin
+      list[pipe].delete();
+      for (int item = 0; item < 4; item++) begin
+        program_profile(pipe, 60 + item, neighbours[item], 8'h01);
+        list[pipe].push_back(make_update(60 + item, 0));
+      end
+      start_source(pipe, list[pipe], 150, 1'b1, 40);
+    end
+    repeat (3) begin
+      wait_cycles(200);
+      inject_expect("unwritten arm while its neighbours count");
+    end
+    quiesce();
+    foreach (neighbours[item]) begin
+      counter_expect_model(neighbours[item], "neighbour of an armed counter");
+    end
+    ecc_events_expect(0, 0, "an armed injection went to another counter");
+
+    // arms applied in every other slice leave it armed
+    singles = 0;
+    for (int slice = 0; slice < SLICES; slice++) begin
+      if (slice == 2) begin
+        continue;
+      end
+      other = counter_index(slice, slice % 2, 160 + slice);
+      program_profile(slice, 70, other, 8'h01);
+      inject_write({1'b1, 20'h0, 11'(other)});
+      offer_update(slice, make_update(70, 0));
+      inject_expect($sformatf("arm of slice %0d applied beside the unwritten arm", slice));
+      counter_expect_model(other, $sformatf("counter of slice %0d armed beside the unwritten arm", slice));
+      singles++;
+      ecc_events_expect(singles, 0, "arms applied beside the unwritten arm");
+    end
+
+    // a write with bit 31 low changes the fields and leaves the arm
+    other = counter_index(2, 0, 170);
+    program_profile(1, 71, other, 8'h01);
+    inject_write({1'b0, 20'h0, 11'(other)});
+    inject_expect("write with bit 31 low while armed");
+    offer_update(1, make_update(71, 0));
+    offer_update(1, make_update(71, 0));
+    counter_expect_model(other, "counter named by a write with bit 31 low while armed");
+    ecc_events_expect(singles, 0, "a write with bit 31 low moved the arm");
+    wait_cycles(2000);
+    inject_expect("unwritten arm after 2000 more cycles");
+
+    // only a core reset clears it
+    pulse_core_reset(5.0 * core_period_ns);
+    wait_core_open();
+    inject_expect("unwritten arm after a core reset");
+    program_profile(2, 72, unwritten, 8'h01);
+    offer_update(2, make_update(72, 0));
+    counter_expect_model(unwritten, "counter armed before a core reset");
+    ecc_events_expect(0, 0, "the unwritten arm survived the core reset");
+  endtask
+
+  // Read of ECC_INJECT raised in the first cycle after a core reset ends, which waits for the
+  // clear sweep and must find every flag and field cleared
+  task automatic inject_after_core_reset(string what);
+    logic [31:0] read_data;
+    bit error;
+    @(negedge reg_clk);
+    enter_core_reset();
+    #(5.0 * core_period_ns);
+    leave_core_reset();
+    csr_set(1'b0, ECC_INJECT, 32'h0);
+    csr_finish(read_data, error);
+    if (error || read_data != model.inject_register()) begin
+      fail($sformatf("%s: read of ECC_INJECT raised as the core reset ended got %h error %b, expected %h", what,
+                     read_data, error, model.inject_register()));
+    end
+    wait_core_open();
+  endtask
+
+  // Read of ECC_INJECT raised in the first cycle after a register domain reset ends, which
+  // must find the flags and fields as before
+  task automatic inject_after_reg_reset(string what);
+    logic [31:0] read_data;
+    bit error;
+    @(negedge reg_clk);
+    reg_rst_n = 1'b0;
+    repeat (6) @(negedge reg_clk);
+    reg_rst_n = 1'b1;
+    repeat (REG_RESET_RELEASE_EDGE - 1) @(negedge reg_clk);
+    csr_set(1'b0, ECC_INJECT, 32'h0);
+    csr_finish(read_data, error);
+    if (error || (read_data & 32'h8000_17FF) != model.inject_register()) begin
+      fail($sformatf("%s: read of ECC_INJECT raised as the register reset ended got %h error %b, expected %h", what,
+                     read_data, error, model.inject_register()));
+    end
+  endtask
+
+  // Arms in every slice, counted from first_entry, with no update on their counters
+  task automatic arm_every_slice(int first_entry, output int armed [SLICES]);
+    for (int slice = 0; slice < SLICES; slice++) begin
+      armed[slice] = counter_index(slice, slice % 2, first_entry + slice);
+      inject_write({1'b1, 18'h0, slice % 2 == 1, 1'b0, 11'(armed[slice])});
+    end
+  endtask
+
+  // After a core reset the slices hold no arm either
+  task automatic arms_cleared(int armed [SLICES], int id, string what);
+    for (int slice = 0; slice < SLICES; slice++) begin
+      program_profile(slice, id, armed[slice], 8'h01);
+      offer_update(slice, make_update(id, 0));
+      counter_expect_model(armed[slice], $sformatf("%s: counter armed in slice %0d", what, slice));
+    end
+    ecc_events_expect(0, 0, {what, ": an arm survived"});
+    inject_expect({what, ": after writes of the counters armed before it"});
+  endtask
+
+  task automatic run_inject_resets();
+    update_t list [PIPES][$];
+    int armed [SLICES];
+    int single;
+    int double;
+
+    // core reset with an arm in every slice
+    arm_every_slice(180, armed);
+    inject_expect("arms in every slice before a core reset");
+    inject_after_core_reset("core reset with an arm in every slice");
+    arms_cleared(armed, 80, "core reset with an arm in every slice");
+
+    // core reset in mid-traffic, with an arm in every slice
+    for (int pipe = 0; pipe < PIPES; pipe++) begin
+      list[pipe].delete();
+      program_profile(pipe, 90, counter_index(pipe, 0, 190 + pipe), 8'h01);
+      list[pipe].push_back(make_update(90, 0));
+      start_source(pipe, list[pipe], -1, 1'b0, 70);
+    end
+    arm_every_slice(200, armed);
+    wait_cycles(300);
+    inject_expect("arms in every slice in mid-traffic");
+    inject_after_core_reset("core reset in mid-traffic with an arm in every slice");
+    stop_sources();
+    quiesce();
+    arms_cleared(armed, 81, "core reset in mid-traffic with an arm in every slice");
+
+    // register domain reset in mid-traffic, with arms in two slices
+    single = counter_index(1, 1, 210);
+    double = counter_index(3, 0, 211);
+    program_profile(1, 91, single, 8'h01);
+    program_profile(3, 91, double, 8'h01);
+    for (int pipe = 0; pipe < PIPES; pipe++) begin
+      list[pipe].delete();
+      program_profile(pipe, 92, counter_index(pipe, 1, 220 + pipe), 8'h01);
+      list[pipe].push_back(make_update(92, 0));
+      start_source(pipe, list[pipe], -1, 1'b0, 70);
+    end
+    inject_write({1'b1, 20'h0, 11'(single)});
+    inject_write({1'b1, 18'h0, 1'b1, 1'b0, 11'(double)});
+    inject_after_reg_reset("register reset in mid-traffic with arms in slices 1 and 3");
+    inject_expect("arms in slices 1 and 3 after a register reset");
+    stop_sources();
+    quiesce();
+    offer_update(1, make_update(91, 0));
+    inject_expect("slice 1 applied after a register reset, slice 3 still armed");
+    offer_update(3, make_update(91, 0));
+    inject_expect("both arms kept through a register reset applied");
+    counter_expect_model(single, "single error armed before a register reset");
+    counter_expect(double, 0, 0, "double error armed before a register reset");
+    model.set_counter(double, 0, 0);
+    ecc_events_expect(1, 1, "arms kept through a register reset");
+    ecc_events_clear();
+
+    // register domain reset with nothing armed keeps bit 31 low and the fields
+    inject_after_reg_reset("register reset with nothing armed");
+  endtask
+
   task automatic run_read_clear();
     update_t lists[PIPES][$];
     update_t stream[$];
@@ -3010,9 +3663,9 @@
     csr_write_ok(IRQ_ENABLE, 32'hFFFF_FFFF);
     csr_expect(IRQ_ENABLE, 32'hF, 32'hFFFF_FFFF, "IRQ_ENABLE holds four bits");
     csr_write_ok(IRQ_ENABLE, 32'h0);
-    csr_write_ok(ECC_INJECT, 32'h0000_15A5);
-    csr_expect(ECC_INJECT, 32'h0000_15A5, 32'h8000_17FF, "ECC_INJECT fields");
-    csr_write_ok(ECC_INJECT, 32'h0);
+    inject_write(32'h0000_15A5);
+    inject_expect("ECC_INJECT fields");
+    inject_write(32'h0);
     csr_write_ok(profile_address(2, 127), 32'hFFFF_FFFF);
     model.write_profile(2, 127, 32'hFFFF_FFFF);
     csr_expect(profile_address(2, 127), PROFILE_MASK, 32'hFFFF_FFFF, "profile word keeps base and enable only");
@@ -3141,7 +3794,7 @@
     drops_while_saturated();
 `endif
     // ECC event registers clear on write
-    csr_write_ok(ECC_INJECT, {1'b1, 20'h0, 11'(64 + 3)});
+    inject_write({1'b1, 20'h0, 11'(64 + 3)});
     list.delete();
     list.push_back(make_update(1, 3));
     start_source(1, list, 1, 1'b0, 100);
@@ -3239,9 +3892,36 @@
     wait_exports(exports_done + 1, 20000);
   endtask
 
+  task automatic run_test(string name);
+    watchdog_ns = $realtime + 4.0e5;
+    case (name)
+      "workload": run_workload();
+      "hammer": run_hammer();
+      "spacing": run_spacing();
+      "ecc": run_ecc();
+      "read_clear": run_read_clear();
+      "saturate": run_saturate();
+      "export": run_export();
+      "profile": run_profile();
+      "reg_reset": run_reg_reset();
+      "core_reset": run_core_reset();
+      "registers": run_registers();
+      "random": run_random();
+      "inject_slices": run_inject_slices();
+      "inject_rearm": run_inject_rearm();
+      "inject_unwritten": run_inject_unwritten();
+      "inject_resets": run_inject_resets();
+      default: fail($sformatf("unknown test %s", name));
+    endcase
+  endtask
+
   // ---------------------------------------------------------------------------------------
   // Start
 
+  string test_list;
+  int split_at;
+  bit first_test;
+
   initial begin
     upd_valid = 4'b0;
     for (int pipe = 0; pipe < PIPES; pipe++) begin
@@ -3299,21 +3979,26 @@
     reset_export_tracking();
     power_on();
     map_counter_macros();
-    case (test_name)
-      "workload": run_workload();
-      "hammer": run_hammer();
-      "spacing": run_spacing();
-      "ecc": run_ecc();
-      "read_clear": run_read_clear();
-      "saturate": run_saturate();
-      "export": run_export();
-      "profile": run_profile();
-      "reg_reset": run_reg_reset();
-      "core_reset": run_core_reset();
-      "registers": run_registers();
-      "random": run_random();
-      default: fail($sformatf("unknown test %s", test_name));
-    endcase
+    // A run may chain tests with "+" (test=ecc+inject_slices). Each later test starts from
+    // power-up, as a run of its own would.
+    test_list = test_name;
+    first_test = 1'b1;
+    while (test_list.len() > 0) begin
+      split_at = 0;
+      while (split_at < test_list.len() && test_list[split_at] != "+") begin
+        split_at++;
+      end
+      if (!first_test) begin
+        stop_sources();
+        ready_mode = READY_ALWAYS;
+        check_irq_low = 1'b0;
+        tracing_accepts = 1'b0;
+        power_on();
+      end
+      run_test(test_list.substr(0, split_at - 1));
+      test_list = test_list.substr(split_at + 1, test_list.len() - 1);
+      first_test = 1'b0;
+    end
     repeat (4) @(posedge reg_clk);
     $display("FIGURE cycles %0d", cycle);
     if (error_count == 0) begin
diff -ruN a/tb/stats_ref_pkg.sv b/tb/stats_ref_pkg.sv
--- a/tb/stats_ref_pkg.sv
+++ b/tb/stats_ref_pkg.sv
@@ -231,6 +231,11 @@
     longint unsigned accepted[PIPES];
     bit update_dropped;
     counter_trace traces[int];
+    // ECC_INJECT: the fields as last written and the arm that each slice holds
+    logic [31:0] inject_fields;
+    bit inject_armed[SLICES];
+    int inject_index[SLICES];
+    bit inject_double[SLICES];
 
     function new();
       reset_core();
@@ -245,6 +250,12 @@
         accepted[pipe] = 0;
       end
       update_dropped = 1'b0;
+      inject_fields = 32'h0;
+      for (int slice = 0; slice < SLICES; slice++) begin
+        inject_armed[slice] = 1'b0;
+        inject_index[slice] = 0;
+        inject_double[slice] = 1'b0;
+      end
       for (int index = 0; index < COUNTERS; index++) begin
         packets[index] = 0;
         bytes[index] = 0;
@@ -279,6 +290,7 @@
         update_dropped = 1'b1;
         return index;
       end
+      void'(write_counter(index));
       packets[index] = saturate(packets[index] + 1, PACKETS_MAX);
       bytes[index] = saturate(bytes[index] + longint'(update.length), BYTES_MAX);
       offered_packets[index] += 1;
@@ -297,6 +309,44 @@
       return index;
     endfunction
 
+    // A write with bit 31 set arms the slice of its counter and replaces an arm that the
+    // slice still holds. Every write sets the fields that read back.
+    function void write_inject(logic [31:0] data);
+      int slice;
+      inject_fields = data & 32'h0000_17FF;
+      if (data[31]) begin
+        slice = int'(data[1:0]);
+        inject_armed[slice] = 1'b1;
+        inject_index[slice] = int'(data[10:0]);
+        inject_double[slice] = data[12];
+      end
+    endfunction
+
+    // Bank pipeline write of a counter, with no arm in flight: the error that it stores
+    // (0 none, 1 single, 2 double)
+    function int write_counter(int index);
+      int slice;
+      slice = index % SLICES;
+      if (!inject_armed[slice] || inject_index[slice] != index) begin
+        return 0;
+      end
+      inject_armed[slice] = 1'b0;
+      return inject_double[slice] ? 2 : 1;
+    endfunction
+
+    function bit inject_pending();
+      bit pending;
+      pending = 1'b0;
+      for (int slice = 0; slice < SLICES; slice++) begin
+        pending |= inject_armed[slice];
+      end
+      return pending;
+    endfunction
+
+    function logic [31:0] inject_register();
+      return {inject_pending(), 18'h0, inject_fields[12:0]};
+    endfunction
+
     function counter_trace trace(int index);
       if (!traces.exists(index)) begin
         traces[index] = new(index);
