Queue depth probe
=================

A one-off simulation of release 3.0's RTL that measured what the credit loop and the
queue depth allow. It was run to check two statements of the specification (sections
Credit round trip and Queue depth) and is not part of the testbench or of any make
target. Two copies of release 3.0's sources (``make lp-source``) were made, one with
``QUEUE_DEPTH`` 16 as released and one with 4, and the hammer test of each copy was
given the probe below. Both ran in the four-state simulator at 833 ps with seed 1
(``+test=hammer +period_ns=0.833``), and both ended ``BENCH PASS``.

The probe first streams pipeline 0 alone into bank 1 of slice 1 (six counters, every
cycle) and counts the updates that the port takes in 1,000 cycles after 200 cycles of
warm-up. It then starts all four pipelines on the same bank from idle and counts the
updates taken up to and including the ``core_clk`` edge at which the first port holds
``updP_valid`` high with ``updP_ready`` low, and the bank's grants (``s2_valid``) in the
same cycles. The bench's port monitor counts a transfer and marks a stall at the same
edge, so the count includes what the ports not yet stalled transfer at that edge. The
probe's output was not kept beyond the figures below, so how many ports transferred at
that edge, and the count before it, are not given here.

The first version of this record and of the specification's sentence said these updates
were taken "before the first stall", which left out that the stalling edge is counted.
The figures are unchanged; the wording now says which edges they cover.

.. list-table::
   :header-rows: 1

   * - ``QUEUE_DEPTH``
     - Single stream, updates in 1,000 cycles
     - Hammer, cycles to the first stall
     - Updates taken, the stalling edge included
     - Granted by the bank
     - Held in the block
   * - 16
     - 1,000
     - 30
     - 113
     - 21
     - 92
   * - 4
     - 1,000
     - 14
     - 49
     - 5
     - 44

The single stream runs at one update a cycle at both depths, which agrees with a credit
round trip of four cycles and four credits needed. The burst that the ports take up to
and including the first stall grows by 64 updates from depth 4 to 16, and the updates
held in the block by 48, four queues of 12 more entries each.

What was not measured: any depth between 4 and 16, other seeds, and the gate-level
netlists.

The probe, applied to the bench of each copy:

.. code-block:: diff

   --- tb/stats_engine_tb.sv (release 3.0, as make lp-source writes it)
   +++ tb/stats_engine_tb.sv (probe)
   @@ -1501,10 +1501,40 @@
      task automatic run_hammer();
        update_t lists[PIPES][$];
        real rate;
   +    longint unsigned probe_base;
   +    longint unsigned probe_sum;
   +    int probe_cycles;
   +    int probe_grants;
        setup_bank(1, 1, 6, 40, 0, lists);
   +    start_source(0, lists[0], -1, 1'b0, 100);
   +    wait_cycles(200);
   +    probe_base = accepted_total[0];
   +    wait_cycles(1000);
   +    $display("probe single stream %0d accepted in 1000 cycles", accepted_total[0] - probe_base);
   +    quiesce();
   +    probe_base = 0;
   +    for (int pipe = 0; pipe < PIPES; pipe++) probe_base += accepted_total[pipe];
   +    ready_low_seen = 4'b0;
   +    probe_cycles = 0;
        for (int pipe = 0; pipe < PIPES; pipe++) begin
          start_source(pipe, lists[pipe], -1, 1'b0, 100);
        end
   +    probe_grants = 0;
   +    while (ready_low_seen == 4'b0) begin
   +      @(posedge core_clk);
   +      probe_cycles++;
   +      if (dut.u_slice1.g_bank[1].s2_valid === 1'b1) probe_grants++;
   +    end
   +    probe_sum = 0;
   +    for (int pipe = 0; pipe < PIPES; pipe++) probe_sum += accepted_total[pipe];
   +    $display("probe first stall ports %b after %0d cycles, %0d accepted, %0d granted", ready_low_seen, probe_cycles, probe_sum - probe_base, probe_grants);
   +    while (ready_low_seen != 4'hF) begin
   +      @(posedge core_clk);
   +      probe_cycles++;
   +    end
   +    probe_sum = 0;
   +    for (int pipe = 0; pipe < PIPES; pipe++) probe_sum += accepted_total[pipe];
   +    $display("probe all stalled after %0d cycles, %0d accepted", probe_cycles, probe_sum - probe_base);
        hammer_window(rate);
        print_figure("hammer_updates_per_cycle", rate);
        quiesce();
