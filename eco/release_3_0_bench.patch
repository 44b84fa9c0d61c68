diff -ruN a/tb/stats_engine_tb.sv b/tb/stats_engine_tb.sv
--- a/tb/stats_engine_tb.sv
+++ b/tb/stats_engine_tb.sv
@@ -474,6 +474,94 @@
   endtask
 
   // ---------------------------------------------------------------------------------------
+  // Macro clock gates
+
+  // Both macro models check every gated clock pin against the core clock, which they take
+  // a quarter period late, so that its falling edge lies in the low phase of every gated
+  // clock (macros/)
+  always @(core_clk) begin
+    #(core_period_ns / 4.0);
+    fakeregfile_128x64_probe::core_clock = core_clk;
+    fakeram7_256x32_probe::core_clock = core_clk;
+  end
+
+  // Counter macros and the export FIFO's two halves, and one profile table a pipeline
+  localparam int REGFILE_MACROS = SLICES * 8 + 2;
+  localparam int PROFILE_MACROS = PIPES;
+  localparam int IDLE_CYCLES = 200;
+
+  longint unsigned read_edges_mark [REGFILE_MACROS];
+  longint unsigned write_edges_mark [REGFILE_MACROS];
+  longint unsigned profile_edges_mark [PROFILE_MACROS];
+
+  // The check starts while the power-up reset holds the core, so that a netlist's random
+  // start before the reset is never judged
+  function automatic void macro_check_on();
+    fakeregfile_128x64_probe::gate_check = 1'b1;
+    fakeram7_256x32_probe::gate_check = 1'b1;
+  endfunction
+
+  function automatic void macro_check_final();
+    $display("macro clock check: %0d register-file and %0d profile SRAM macro cycles, %0d and %0d accesses without a clock edge",
+             fakeregfile_128x64_probe::gate_cycles, fakeram7_256x32_probe::gate_cycles,
+             fakeregfile_128x64_probe::gate_errors, fakeram7_256x32_probe::gate_errors);
+    if (fakeregfile_128x64_probe::names.size() != REGFILE_MACROS || fakeram7_256x32_probe::names.size() != PROFILE_MACROS) begin
+      fail($sformatf("macro clock check sees %0d register-file and %0d profile SRAM macros, expected %0d and %0d",
+                     fakeregfile_128x64_probe::names.size(), fakeram7_256x32_probe::names.size(), REGFILE_MACROS,
+                     PROFILE_MACROS));
+    end
+    if (fakeregfile_128x64_probe::gate_cycles == 0 || fakeram7_256x32_probe::gate_cycles == 0) begin
+      fail("macro clock check never ran");
+    end
+    if (fakeregfile_128x64_probe::gate_errors != 0 || fakeram7_256x32_probe::gate_errors != 0) begin
+      fail($sformatf("%0d register-file and %0d profile SRAM macro accesses had no clock edge",
+                     fakeregfile_128x64_probe::gate_errors, fakeram7_256x32_probe::gate_errors));
+    end
+  endfunction
+
+  function automatic void mark_edges();
+    for (int number = 0; number < fakeregfile_128x64_probe::names.size() && number < REGFILE_MACROS; number++) begin
+      read_edges_mark[number] = fakeregfile_128x64_probe::read_edges[number];
+      write_edges_mark[number] = fakeregfile_128x64_probe::write_edges[number];
+    end
+    for (int number = 0; number < fakeram7_256x32_probe::names.size() && number < PROFILE_MACROS; number++) begin
+      profile_edges_mark[number] = fakeram7_256x32_probe::edges[number];
+    end
+  endfunction
+
+  // A gate opens only for a cycle that uses its port, so an idle engine clocks no macro.
+  // The project's own run with every gate held open (+gates_held_open) expects an edge on
+  // every pin in every cycle instead.
+  bit gates_held_open;
+
+  task automatic idle_edges_expect(string what);
+    longint unsigned read_edges;
+    longint unsigned write_edges;
+    longint unsigned edges;
+    longint unsigned expected;
+    expected = gates_held_open ? IDLE_CYCLES : 0;
+    @(negedge core_clk);
+    mark_edges();
+    wait_cycles(IDLE_CYCLES);
+    @(negedge core_clk);
+    for (int number = 0; number < fakeregfile_128x64_probe::names.size() && number < REGFILE_MACROS; number++) begin
+      read_edges = fakeregfile_128x64_probe::read_edges[number] - read_edges_mark[number];
+      write_edges = fakeregfile_128x64_probe::write_edges[number] - write_edges_mark[number];
+      if (read_edges != expected || write_edges != expected) begin
+        fail($sformatf("%s: %s took %0d read and %0d write clock edges in %0d idle cycles, expected %0d", what,
+                       fakeregfile_128x64_probe::names[number], read_edges, write_edges, IDLE_CYCLES, expected));
+      end
+    end
+    for (int number = 0; number < fakeram7_256x32_probe::names.size() && number < PROFILE_MACROS; number++) begin
+      edges = fakeram7_256x32_probe::edges[number] - profile_edges_mark[number];
+      if (edges != expected) begin
+        fail($sformatf("%s: %s took %0d clock edges in %0d idle cycles, expected %0d", what,
+                       fakeram7_256x32_probe::names[number], edges, IDLE_CYCLES, expected));
+      end
+    end
+  endtask
+
+  // ---------------------------------------------------------------------------------------
   // Reset and port checks
 
   bit power_up;
@@ -612,6 +700,7 @@
     enter_core_reset();
     reg_rst_n = 1'b0;
     #(10.0 * REG_PERIOD_NS + 3.1);
+    macro_check_on();
     reg_rst_n = 1'b1;
     #(2.3);
     leave_core_reset();
@@ -2369,6 +2458,429 @@
     inject_after_reg_reset("register reset with nothing armed");
   endtask
 
+  // ---------------------------------------------------------------------------------------
+  // Injection corner cases and the release check
+
+  // Re-arm of a counter that the slice still holds an arm for. The old arm (a single error)
+  // and the new arm (a double error) name the same counter, and one update of it is written
+  // offset cycles before the slice takes the new arm (after it when negative). A write
+  // before the new arm applies the old one and the new arm waits for the next write. A
+  // write after it applies the new arm, which replaced the old. The cycle of the write
+  // itself behaves as before it, so the outcome (the new arm waits) turns from offset 0,
+  // and the interface leaves it free within two cycles of that.
+  task automatic same_counter_step(int slice, int pipe, int step, int offset, output bit waited);
+    string what;
+    int index;
+    update_t first_update;
+    update_t second_update;
+    logic [31:0] first_read;
+    logic [31:0] read_data;
+    int measured;
+    what = $sformatf("re-arm of the same counter in slice %0d at planned offset %0d", slice, offset);
+    index = counter_index(slice, step % 2, 100 + step);
+    program_profile(pipe, 30 + step, index, 8'h01);
+    first_update = make_update(30 + step, 0);
+    first_update.length = 14'(300 + step);
+    second_update = make_update(30 + step, 0);
+    second_update.length = 14'(500 + step);
+    inject_write({1'b1, 18'h0, 1'b0, 1'b0, 11'(index)});
+    inject_expect({what, ": old arm"});
+
+    probe_clear(slice, index);
+    timed_arm({1'b1, 18'h0, 1'b1, 1'b0, 11'(index)}, pipe, first_update, offset);
+    csr_read_ok(ECC_INJECT, first_read);
+    quiesce();
+    measured = probe_offset(what, slice, index, offset);
+    csr_read_ok(ECC_INJECT, read_data);
+    waited = read_data[31];
+    if (first_read[31] != waited) begin
+      fail($sformatf("%s: bit 31 read %b after the new arm and %b after the update, with no write between", what,
+                     first_read[31], waited));
+    end
+    // the model applied the old arm at the update, so a write after the new arm applied that
+    if (!waited) begin
+      void'(model.write_counter(index));
+    end
+    inject_expect({what, ": after the first write"});
+
+    offer_update(pipe, second_update);
+    inject_expect({what, ": after the second write"});
+    if (waited) begin
+      ecc_events_expect(1, 0, {what, ": the second update corrects the old arm's single error"});
+      counter_expect(index, 0, 0, {what, ": counter with the new arm's double error"});
+      model.set_counter(index, 0, 0);
+      ecc_events_expect(1, 1, {what, ", after the read"});
+    end else begin
+      ecc_events_expect(0, 1, {what, ": the second update finds the new arm's double error"});
+      model.set_counter(index, 1, longint'(second_update.length));
+      counter_expect_model(index, {what, ": counter restarted by the second update"});
+      ecc_events_expect(0, 1, {what, ", after the read"});
+    end
+    csr_expect(ECC_LAST, {1'b1, 1'b1, 19'h0, 11'(index)}, 32'hFFFF_FFFF, {what, ": double error logged"});
+    ecc_events_clear();
+
+    if (offset <= -3 && waited) begin
+      fail($sformatf("%s: the new arm waits, although the slice took it before the write", what));
+    end
+    if (offset >= 3 && !waited) begin
+      fail($sformatf("%s: the write applied the new arm, although it came before it", what));
+    end
+    probe_check(what, measured, offset, waited);
+  endtask
+
+  // Arms of one counter written twice before its write: the second replaces the first, and
+  // the write applies it once
+  task automatic same_counter_twice(int slice, int pipe, int id, bit first_double, bit second_double);
+    string what;
+    int index;
+    update_t update;
+    what = $sformatf("counter armed twice (%s, then %s) before its write", first_double ? "double" : "single",
+                     second_double ? "double" : "single");
+    index = counter_index(slice, id % 2, id);
+    program_profile(pipe, id, index, 8'h01);
+    update = make_update(id, 0);
+    update.length = 14'(id + 7);
+    inject_write({1'b1, 18'h0, first_double, 1'b0, 11'(index)});
+    inject_write({1'b1, 18'h0, second_double, 1'b0, 11'(index)});
+    inject_expect({what, ": both arms written"});
+    offer_update(pipe, update);
+    inject_expect({what, ": after the write"});
+    if (second_double) begin
+      counter_expect(index, 0, 0, {what, ": counter with a double error"});
+      model.set_counter(index, 0, 0);
+      ecc_events_expect(0, 1, what);
+    end else begin
+      // the next update corrects the error and writes the counter clean, so one error is seen
+      offer_update(pipe, update);
+      ecc_events_expect(1, 0, {what, ": second update"});
+      counter_expect_model(index, {what, ": counter with a single error"});
+      ecc_events_expect(1, 0, {what, ": one error from both arms"});
+    end
+    ecc_events_clear();
+  endtask
+
+  task automatic run_inject_same_counter();
+    bit turned [SWEEP_STEPS];
+    int slice;
+    int index;
+    update_t update;
+
+    same_counter_twice(1, 1, 60, 1'b0, 1'b1);
+    same_counter_twice(3, 0, 61, 1'b1, 1'b0);
+    same_counter_twice(0, 2, 62, 1'b0, 1'b0);
+    same_counter_twice(2, 3, 63, 1'b1, 1'b1);
+
+    // an applied arm named again stores its error again at the next write
+    index = counter_index(1, 0, 64);
+    program_profile(1, 64, index, 8'h01);
+    update = make_update(64, 0);
+    inject_write({1'b1, 20'h0, 11'(index)});
+    offer_update(1, update);
+    inject_expect("counter armed again after its arm was applied: first arm applied");
+    inject_write({1'b1, 20'h0, 11'(index)});
+    inject_expect("counter armed again after its arm was applied");
+    offer_update(1, update);
+    inject_expect("counter armed again after its arm was applied: second arm applied");
+    ecc_events_expect(1, 0, "counter armed again after its arm was applied: the second write found the first error");
+    counter_expect_model(index, "counter armed again after its arm was applied");
+    ecc_events_expect(2, 0, "counter armed again after its arm was applied: both errors found");
+    ecc_events_clear();
+
+    for (int sweep = 0; sweep < 2; sweep++) begin
+      slice = (sweep == 0) ? 0 : 2;
+      for (int step = 0; step < SWEEP_STEPS; step++) begin
+        same_counter_step(slice, 2 + sweep, SWEEP_STEPS * sweep + step, SWEEP_FIRST + step, turned[step]);
+      end
+      sweep_offsets($sformatf("same-counter re-arm sweep in slice %0d", slice), turned);
+    end
+  endtask
+
+  // Arming write with a register domain reset delay_ns after its request. A held request
+  // runs once. A dropped one runs once if an edge sampled it before the reset, and never
+  // if none did, and the first request after the reset reads ECC_INJECT. The new arm
+  // replaces the arm that its slice holds in half of the cases.
+  task automatic arm_with_reg_reset(int iteration, realtime delay_ns, realtime width_ns, bit held, output bit ran);
+    string what;
+    int slice;
+    int index;
+    int old_index;
+    bit double;
+    bit old_armed;
+    logic [31:0] data;
+    logic [31:0] previous;
+    bit seen;
+    logic [31:0] seen_data;
+    bit seen_error;
+    logic [31:0] read_data;
+    bit error;
+    int stored [2];
+    int counters [2];
+    int singles;
+    int doubles;
+    what = $sformatf("arming write cut by a register reset %0.1f ns after its request, %0.0f ns wide, %s%s", delay_ns,
+                     width_ns, held ? "held" : "dropped", ((iteration / 2) % 2 == 1) ? ", over an older arm" : "");
+    slice = iteration % SLICES;
+    index = counter_index(slice, (iteration / SLICES) % 2, 20 + iteration);
+    old_index = counter_index(slice, 1 - (iteration / SLICES) % 2, 70 + iteration);
+    double = iteration % 2 == 0;
+    old_armed = (iteration / 2) % 2 == 1;
+    data = {1'b1, 18'h0, double, 1'b0, 11'(index)};
+    program_profile(slice, 120 + iteration, index, 8'h01);
+    program_profile(slice, 170 + iteration, old_index, 8'h01);
+    // the older arm, or only fields that the write would change
+    inject_write({old_armed, 18'h0, !double, 1'b0, 11'(old_index)});
+    previous = model.inject_register();
+    repeat (4) @(posedge reg_clk);
+
+    if (held) begin
+      access_with_reg_reset(1'b1, ECC_INJECT, data, delay_ns, width_ns, 1'b1, 16'h0, -1.0, seen, seen_data, seen_error);
+      finish_held(seen, seen_data, seen_error, what, read_data, error);
+      if (read_data != 32'h0) begin
+        fail($sformatf("%s: write answered with data %h", what, read_data));
+      end
+      ran = 1'b1;
+      model.write_inject(data);
+    end else begin
+      access_with_reg_reset(1'b1, ECC_INJECT, data, delay_ns, width_ns, 1'b0, ECC_INJECT, width_ns, seen, seen_data,
+                            seen_error);
+      csr_finish(read_data, error);
+      if (error) begin
+        fail($sformatf("%s: read of ECC_INJECT in the first cycle after the reset gave csr_error", what));
+      end
+      ran = (read_data & 32'h0000_17FF) == (data & 32'h0000_17FF);
+      if (ran) begin
+        model.write_inject(data);
+      end
+      if ((read_data & 32'h8000_17FF) != model.inject_register()) begin
+        fail($sformatf("%s: read of ECC_INJECT in the first cycle after the reset gives %h, expected %h as before or %h as written",
+                       what, read_data, previous, data & 32'h8000_17FF));
+      end
+      if (seen && (seen_error || seen_data != 32'h0)) begin
+        fail($sformatf("%s: answered data %h error %b before the reset", what, seen_data, seen_error));
+      end
+      if (seen && !ran) begin
+        fail($sformatf("%s: answered before the reset, but never ran", what));
+      end
+      if (delay_ns > 0.5 * REG_PERIOD_NS + 0.5 && !ran) begin
+        fail($sformatf("%s: sampled high by an edge before the reset, but never ran", what));
+      end
+      if (delay_ns < 0.5 * REG_PERIOD_NS - 0.5 && ran) begin
+        fail($sformatf("%s: dropped before any edge sampled it, but ran", what));
+      end
+    end
+    inject_expect({what, ": after the reset"});
+
+    // both counters written: the arm that survived stores its error
+    counters = '{old_index, index};
+    stored[0] = (old_armed && !ran) ? (double ? 1 : 2) : 0;
+    stored[1] = ran ? (double ? 2 : 1) : 0;
+    offer_update(slice, make_update(170 + iteration, 0));
+    offer_update(slice, make_update(120 + iteration, 0));
+    inject_expect({what, ": after both counters were written"});
+    singles = 0;
+    doubles = 0;
+    for (int item = 0; item < 2; item++) begin
+      if (stored[item] == 2) begin
+        counter_expect(counters[item], 0, 0, $sformatf("%s: %s counter with a double error", what,
+                                                        item == 0 ? "older arm's" : "new arm's"));
+        model.set_counter(counters[item], 0, 0);
+        doubles++;
+      end else begin
+        counter_expect_model(counters[item], $sformatf("%s: %s counter", what, item == 0 ? "older arm's" : "new arm's"));
+        singles += stored[item];
+      end
+    end
+    ecc_events_expect(singles, doubles, what);
+    ecc_events_clear();
+  endtask
+
+  task automatic run_inject_reg_reset();
+    // Delays from the request's falling reg_clk edge: before the first rising edge that can
+    // sample it, after it while the write crosses to the core, and around its csr_ack. With
+    // widths of 4 and 6.25 cycles neither pin edge comes within 0.5 ns of a rising edge.
+    realtime delays [12] = '{0.7, 2.9, 4.6, 6.3, 9.1, 12.7, 17.3, 23.9, 31.1, 38.3, 47.9, 61.1};
+    int iteration;
+    int runs;
+    bit ran;
+    iteration = 0;
+    runs = 0;
+    for (int held = 0; held < 2; held++) begin
+      foreach (delays[item]) begin
+        arm_with_reg_reset(iteration, delays[item], ((item + held) % 2 == 0) ? 4.0 * REG_PERIOD_NS : 6.25 * REG_PERIOD_NS,
+                           held == 1, ran);
+        runs += int'(ran);
+        iteration++;
+      end
+    end
+    $display("arming writes cut by a register reset: %0d of %0d ran", runs, iteration);
+  endtask
+
+  // The interface's procedure that tells the releases apart, run as written: IRQ_ENABLE
+  // reads back 0x8 from release 1.1 on, and with two untouched counters in different slices
+  // armed and one update sent to the first, bit 31 of ECC_INJECT reads 1 in release 2.1
+  // after 40 reg_clk cycles. A core reset then clears the second arm.
+  task automatic run_release_procedure();
+    int first;
+    int second;
+    update_t update;
+    logic [31:0] read_data;
+    longint unsigned accepted_before;
+
+    csr_write_ok(IRQ_ENABLE, 32'h8);
+    csr_expect(IRQ_ENABLE, 32'h8, 32'hFFFF_FFFF, "release procedure: IRQ_ENABLE after a write of 0x8 (zero in release 1.0)");
+
+    first = counter_index(1, 0, 77);
+    second = counter_index(2, 1, 78);
+    program_profile(0, 33, first - 5, 8'h20);
+    update = make_update(33, 5);
+    inject_write({1'b1, 20'h0, 11'(first)});
+    inject_write({1'b1, 20'h0, 11'(second)});
+    accepted_before = accepted_total[0];
+    pending[0].push_back(update);
+    wait (accepted_total[0] != accepted_before);
+    repeat (40) @(posedge reg_clk);
+    csr_read_ok(ECC_INJECT, read_data);
+    if (read_data[31] !== 1'b1) begin
+      fail($sformatf("release procedure: ECC_INJECT reads %h, bit 31 low as in release 2.0", read_data));
+    end
+
+    pulse_core_reset(5.0 * core_period_ns);
+    wait_core_open();
+    csr_read_ok(ECC_INJECT, read_data);
+    if (read_data[31] !== 1'b0) begin
+      fail($sformatf("release procedure: ECC_INJECT reads %h after the core reset, which must clear the second arm",
+                     read_data));
+    end
+    program_profile(3, 34, second, 8'h01);
+    offer_update(3, make_update(34, 0));
+    counter_expect_model(second, "release procedure: second counter after the core reset");
+    ecc_events_expect(0, 0, "release procedure: the second arm survived the core reset");
+  endtask
+
+  // ---------------------------------------------------------------------------------------
+  // Gated macro clocks
+
+  // Swaps while one bank at a time takes a read in every cycle, so that an operation is
+  // granted at the edge that carries epoch_swap. It reads the old copy one cycle later,
+  // when that copy is already frozen, so its read clock follows its own copy bit.
+  task automatic run_swap_edge();
+    update_t lists[PIPES][$];
+    int target;
+    for (int bank_id = 0; bank_id < SLICES * 2; bank_id++) begin
+      // 24 entries in turn, so that no update of the bank is forwarded
+      setup_bank(bank_id % SLICES, bank_id / SLICES, 6, 24 * bank_id, 6 * bank_id, lists);
+      for (int pipe = 0; pipe < PIPES; pipe++) begin
+        start_source(pipe, lists[pipe], -1, 1'b0, 100);
+      end
+      wait_cycles(200);
+      target = exports_done + 1;
+      csr_write_ok(EPOCH_CTRL, 32'h1);
+      wait_exports(target, 20000);
+      wait_cycles(100);
+      quiesce();
+    end
+    wait_cycles(3000);
+    model.settle_from_exports();
+    swap_and_check("every count exported once over swaps in mid-hammer");
+    swap_and_check("nothing left after the swaps in mid-hammer");
+  endtask
+
+  // Every kind of access of every macro, alone and then together, under the models' clock
+  // check, and no macro clock edge while the engine is idle
+  task automatic run_macro_gates();
+    update_t lists[PIPES][$];
+    logic [31:0] word;
+    int index;
+    int target;
+    longint unsigned packets;
+    longint unsigned bytes;
+    realtime requested_ns;
+    realtime acknowledged_ns;
+
+    idle_edges_expect("idle after power-up");
+
+    // profile tables through the register port alone
+    for (int pipe = 0; pipe < PIPES; pipe++) begin
+      word = {8'h0, 8'(8'h81 + pipe), 5'h0, 11'(97 * pipe + 5)};
+      csr_write_ok(profile_address(pipe, 200 + pipe), word);
+      model.write_profile(pipe, 200 + pipe, word);
+      csr_expect(profile_address(pipe, 200 + pipe), word, PROFILE_MASK, "profile entry written and read alone");
+    end
+
+    // counter macros through the register port alone: preset, read and read-and-clear in
+    // both macros of every bank
+    for (int bank_id = 0; bank_id < SLICES * 2; bank_id++) begin
+      for (int deep = 0; deep < 2; deep++) begin
+        index = counter_index(bank_id % SLICES, bank_id / SLICES, 128 * deep + 11 * bank_id + 3);
+        counter_preset(index, 100 + bank_id, 5000 + 2 * bank_id + deep);
+        counter_expect_model(index, "counter preset and read alone");
+        counter_pair(index, 1'b1, packets, bytes, requested_ns, acknowledged_ns);
+        if (packets != 100 + bank_id || bytes != 5000 + 2 * bank_id + deep) begin
+          fail($sformatf("read-and-clear alone of counter %0d gave %0d packets %0d bytes", index, packets, bytes));
+        end
+        model.set_counter(index, 0, 0);
+        counter_expect_model(index, "counter after a read-and-clear alone");
+      end
+    end
+    idle_edges_expect("idle after register accesses");
+
+    // updates on every bank, with profile accesses in the cycles that lookups leave
+    setup_uniform(16, lists);
+    for (int pipe = 0; pipe < PIPES; pipe++) begin
+      start_uniform(pipe, lists[pipe], 100);
+    end
+    for (int round = 0; round < 3; round++) begin
+      for (int pipe = 0; pipe < PIPES; pipe++) begin
+        csr_expect(profile_address(pipe, round), model.profile[pipe][round], 32'hFFFF_FFFF, "profile entry in use");
+        word = random.next();
+        csr_write_ok(profile_address(pipe, 100 + round), word);
+        model.write_profile(pipe, 100 + round, word);
+        csr_expect(profile_address(pipe, 100 + round), word & PROFILE_MASK, 32'hFFFF_FFFF,
+                   "profile entry written under traffic");
+      end
+    end
+
+    // two swaps under traffic and back-pressure, so that both copies are scanned and the
+    // FIFO fills and repeats reads that the output stage did not take
+    ready_mode = READY_RANDOM;
+    ready_percent = 30;
+    for (int swap = 0; swap < 2; swap++) begin
+      wait_cycles(300);
+      target = exports_done + 1;
+      csr_write_ok(EPOCH_CTRL, 32'h1);
+      wait_exports(target, 60000);
+    end
+    quiesce();
+    ready_mode = READY_ALWAYS;
+    wait_cycles(3000);
+    model.settle_from_exports();
+    swap_and_check("every count exported once with gated macro clocks");
+    idle_edges_expect("idle after the exports");
+
+    // clear sweep after a core reset in mid-export
+    setup_uniform(8, lists);
+    for (int pipe = 0; pipe < PIPES; pipe++) begin
+      start_uniform(pipe, lists[pipe], 100);
+    end
+    ready_mode = READY_RANDOM;
+    ready_percent = 30;
+    wait_cycles(500);
+    csr_write_ok(EPOCH_CTRL, 32'h1);
+    wait_cycles(1000);
+    pulse_core_reset(5.0 * core_period_ns);
+    ready_mode = READY_ALWAYS;
+    wait_core_open();
+    stop_sources();
+    quiesce();
+    expected_exports.push_back(model.swap("first copy after a core reset in mid-export"));
+    csr_write_ok(EPOCH_CTRL, 32'h1);
+    wait_exports(1, 20000);
+    expected_exports.push_back(model.swap("second copy after a core reset in mid-export"));
+    csr_write_ok(EPOCH_CTRL, 32'h1);
+    wait_exports(2, 20000);
+    idle_edges_expect("idle after a core reset in mid-export");
+  endtask
+
   task automatic run_read_clear();
     update_t lists[PIPES][$];
     update_t stream[$];
@@ -3911,6 +4423,11 @@
       "inject_rearm": run_inject_rearm();
       "inject_unwritten": run_inject_unwritten();
       "inject_resets": run_inject_resets();
+      "inject_same_counter": run_inject_same_counter();
+      "inject_reg_reset": run_inject_reg_reset();
+      "release_procedure": run_release_procedure();
+      "macro_gates": run_macro_gates();
+      "swap_edge": run_swap_edge();
       default: fail($sformatf("unknown test %s", name));
     endcase
   endtask
@@ -3966,6 +4483,7 @@
     ready_percent = 100;
     stall_left = 0;
     allow_export_flags = 1'b0;
+    gates_held_open = $test$plusargs("gates_held_open");
     if (!$value$plusargs("test=%s", test_name)) begin
       test_name = "workload";
     end
@@ -4000,6 +4518,7 @@
       first_test = 1'b0;
     end
     repeat (4) @(posedge reg_clk);
+    macro_check_final();
     $display("FIGURE cycles %0d", cycle);
     if (error_count == 0) begin
       $display("BENCH PASS");
