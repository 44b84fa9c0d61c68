Verification
============

The engine is verified at its ports by one self-checking testbench, written from the
interface document and kept apart from the RTL. A reference model in SystemVerilog
(``tb/stats_ref_pkg.sv``) keeps every counter, profile and register as the interface
document defines them, and a scoreboard compares each register answer and each export
record with it. Where the order of two requests is free, the check uses bounds or waits
for a quiet point instead of assuming the RTL's latency. The protocol models cover the
register handshake and the bank pipeline (see Protocol models), and each of their
counterexamples is a case in one of the runs below.

Runs
----

Every run is one entry of the design description's plusargs. Together they simulate in
about 17 s in Verilator, of which the two reset runs take 4 s and 6 s, and they also pass
in the team's four-state simulator.

==========================  =============================================================
Run                         What it checks
==========================  =============================================================
``test=workload``           four ports valid every cycle with uniform indices; prints
                            ``updates_per_cycle`` and ``ready_low_pct``; the power workload
``test=hammer``             all pipelines on one bank; ``hammer_updates_per_cycle`` over
                            2,000 cycles from the moment every queue of the bank is full
``test=spacing``            same-counter pairs 1 to 9 slots apart with other entries between;
                            the exact count of every counter macro's reads
``test=ecc``                one counter hammered 1,000 cycles with no ECC event and
                            ``csr_irq`` low; injected errors counted once; two slices armed
                            at once; errors in the frozen copy exported by the scanner; a
                            word with the all-ones syndrome in every bank, found by a read,
                            an update and the scanner
``test=read_clear``         read and read-and-clear pairs against a same-counter stream
``test=saturate``           presets near both limits, saturation under concurrent reads
``test=export``             swap and export under long back-pressure, a swap during an
                            export, and a swap straight after reset
``test=profile``            profile reads and writes during a hammer
``test=reg_reset``          register-domain reset in every handshake phase; a new request
                            (profile write or read of another counter) raised around a
                            reset that follows an answered or a cut read-and-clear, with the
                            drop swept from 3 cycles before the reset to 6 after and the new
                            request from inside the reset to 3 cycles after it; the bytes
                            snapshot and a staged preset across a reset between the two
                            words of a pair
``test=core_reset``         core reset in every handshake phase, a 4-cycle reset in
                            mid-hammer; both resets at minimum width over a read-and-clear,
                            held, dropped, or with the pins up to 5 ns apart, which prints
                            how many held accesses were caught, answered from before the
                            resets, or run again; the snapshot and a staged preset after a
                            core reset; a write raised while both pins are low at power-up
``test=registers``          every register's reset value and access, errors, interrupts, timer
``test=random +seed=7``     random mixed traffic, register accesses and swaps
==========================  =============================================================

Every run also watches the register port through each reset. ``csr_ack`` must be low
from the fifth ``reg_clk`` edge after ``reg_rst_n`` falls and must not rise in the 16
edges after it rises, while the register side is still in reset, and no request raised
during a core reset may be answered before the clear sweep has ended.

The RTL holds one assertion, in ``csr_core_side``: the request must not fall while the
core runs the access. The core side's state and its request synchronizer have no reset,
so a random start can show a running access with no request. The assertion is therefore
armed by a flag that starts at zero and is set by the first edge with the core reset low,
which also moves a running access to the caught state. Synthesis removes the flag, since
only the assertion reads it. Without the flag, every run fails from the random start of
seed 5, one of the three that gate simulation uses, at the first ``core_clk`` edge: the
core side starts busy with the synchronizer low. The slice's gate runs keep the register
port as RTL, so they met it too. With the flag, every run passes on the RTL in Verilator
from seeds 4 to 6, from all ones and from zero (gate simulation was not run again), and
the patch ``bench_withdraw_running``, whose register side withdraws a dropped request
before the answer, is caught by the assertion alone.

Memory access
-------------

The counter macros' model (``macros/fakeregfile_128x64.v``) counts the read enables of
every instance and can flip bits of a stored word. This lets the testbench reach the
memories without naming anything inside the design. Each counter macro is found by the
generate names in its instance path, which synthesis keeps.

An operation reads its macro unless it is a preset or an operation on the same counter
and copy was granted in one of the five cycles before it, in which case it takes the
forwarded value. The scan reads every entry of the frozen copy once. Since the order of grants is
free, the testbench counts the reads only where it can predict them exactly:

- At every swap made after 200 quiet cycles with no swap or export pending, each macro
  of the frozen copy must be read 128 times by the last record, and the active copy not
  at all.
- In ``test=spacing`` each bank first takes updates from one pipeline only. An update
  then reaches S2 a fixed number of cycles after its port took it, so the forward hits
  follow from the cycles at which the ports took the updates. Each macro's count must
  equal the updates without a hit, and the unused banks and the frozen copy read nothing.
- In ``test=ecc`` a preset reads no macro and a counter read exactly one.

The ECC run also flips data bit 35 and check bits 5 and 6 of a stored word. Bit 35 has
the column ``7'b0011111`` in the Hsiao matrix (``rtl/secded_pkg.sv``), so the three flips
give the syndrome ``7'b1111111``. It has odd weight but matches no column, so the word is
uncorrectable. In the active copy of every bank, a read of such a word must return zero,
increment ``ECC_UNCORRECTABLE``, log the counter in ``ECC_LAST`` and set ``IRQ_STATUS``
bit 0, and an update must restart the counter from its own increment. In the copy that
the next swap freezes, the record must carry zero counts and the uncorrectable flag
alone.

Results
-------

The figures are from the sign-off command's function checks (design, bench, coverage
and mutants) on both levels, run on the RTL of commit edbf577 with the withdrawn-request
assertion restored, and with the testbench that counts macro reads and plants the
all-ones syndrome.

===============================  =========================  ===========================
Item                             Figure                     Bar
===============================  =========================  ===========================
Updates a cycle, uniform         4.00                       at least 3.92
Worst port's ready low           0.0% of cycles             under 2%
Updates a cycle, one bank        1.000                      at least 0.998
Line and branch coverage, top    99.6% and 99.2%            90%
Line and branch coverage, slice  100% and 100%              90%
Mutants caught, top              29 of 30, 19 of 20         85% and 70%
Mutants caught, slice            30 of 30, 20 of 20         85% and 70%
Deliberate RTL bugs caught       27 of 27                   every one
===============================  =========================  ===========================

The deliberate bugs are the patches ``tests/cases/bench_*.patch``, and ``make sim-faults``
replays them. Six of the nine added with the reset cases passed every run before those
cases were written: a held answer shown again inside the register side's reset, the
staging register cleared by a register reset, the snapshot or the staging register kept
through a core reset, a caught access run again after the sweep, and a caught access
whose ``csr_error`` goes to the next request. Of the four added with the memory checks,
``bench_withdraw_running`` is caught by the RTL assertion alone, since every check of the
testbench passes on it. The other three (``bench_read_enable_high``,
``bench_scan_read_both_depths`` and ``bench_syndrome_full_corrected``) do to every
instance what the surviving mutants of the earlier runs did to one.

Weaknesses of the reset tests
-----------------------------

- At the ports, an access caught in the core and run again after the sweep looks like
  one withdrawn and run as a new access. The patch ``bench_caught_rerun`` is caught only
  because the run fails when no held access of the both-resets sweep ends in
  ``csr_error``, and that count follows the design's latencies and where the sweep
  falls.
- Lines 87 and 88 of ``csr_core_side.sv`` (a caught access going idle when its request
  falls) cannot be reached, since the sweep has already cleared the core side by then.
  They stay uncovered.
- A reset pin or ``csr_req`` placed exactly on a rising ``reg_clk`` edge gave a false
  failure in Verilator, not in the four-state simulator, so every event of the new
  cases stands off the rising edges. The older reset cases were not searched for the
  same race.

Interface bounds without a bench check
--------------------------------------

The interface gives these bounds, and the testbench was not extended for them: the
register side idle from the fourth ``reg_clk`` edge after ``csr_ack`` falls; the first
record within 50 ``core_clk`` cycles of a swap request; an update accepted 200 cycles
before a swap request landing in the old epoch; a drop counted within 200 cycles of its
update's transfer; the error type that an armed injection keeps; ``updP_ready`` high
within 300 cycles after ``core_rst_n`` rises; stopping either clock while the block is
idle; and a reset of both domains after scan shift. Whether some run would already
catch a design that misses one of them was not examined, except for ``updP_ready``:
the bench allows up to 1,000 cycles there (``SWEEP_MAX_CYCLES``). Every run uses its
release's own ``core_clk`` period, 952 ps for releases 1.0 and 1.1 and 833 ps from
release 2.0, with ``reg_clk`` at 8 ns, so releases 2.0 to 3.0 are not simulated at
1.05 GHz, the slow end of the range in which the interface's rules hold.

Surviving mutants
-----------------

Two mutants survive the testbench, both at the top and both in the reload of the credit
counters (``queue_credits.sv`` line 39, ``!rst_n || load``). Mutant 13 drops ``load``
(pipeline 3), so the counters reload only in reset, and mutant 102 drops ``!rst_n``
(pipeline 0), so they reload only while ``core_ready`` is low. A test was sought for
both, and neither can change what is seen at the engine's ports. All reset copies come
from one register, so the route's T4 register and the slices' queues enter and leave
reset on the same edge as the counters, and ``core_ready`` falls one edge after the
reset and rises after the sweep. Mutant 102 misses the reload at the first reset edge
only, and in the cycle before the next edge reloads, T4 has just been cleared, so no
credit is spent. In the sweep that mutant 13 leaves out, the ports are closed and the
queues are empty, so no credit is spent or returned. The counters therefore hold the
design's values whenever a credit is next used.

The other five of the earlier seven are gone. The two in the slice's ``scan_done`` output
went with the output (commit edbf577). The memory checks catch the rest: the read
enable stuck high in the counter macro wrapper (``test=read_clear``, 1,066 reads of one
macro in an export that needs 128), the scan term of ``counter_memory`` that lets the
scan read both macros of a copy (``test=hammer``, 256 reads where 128 are needed), and
``syndrome_full`` stuck low in the scanner's decoder (``test=ecc``, a planted word
exported with the corrected flag beside the uncorrectable one). The runs named are the
first of the sign-off command's runs that failed.

The project's own checks
------------------------

These measure what the sign-off command does not. Each is seen to fail on a bad input
(``make test-own-checks``), and ``make own-checks`` runs them on the final data.

==================  ===============================================  ==========================
Check               What it holds                                    Result (final data)
==================  ===============================================  ==========================
scan shift          a pattern through all 21 chains of the routed    pass, 22,239 scan flops
                    netlists, slices included
reset               no control output unknown after both resets      pass
                    and the sweep, in four states
flat timing         both levels' netlists and parasitics linked,     func SS setup +56.7 ps,
                    both modes at SS and FF                          func FF hold +10.5 ps
slice utilization   52% within half a point, on the routed slice     51.9%
channels            12 um at most between north and south slices     9.984 um
SLVT share          28% at most at each level                        2.9% and 2.2%
banned cells        none in any netlist of either level              none
M6 reservation      reserved tracks free over each slice, top        315 or 316 of 400 free on
                    wires only on them                               each
IR split            slice plus top drop at most 2% per rail          pass, 1.16% (0.37 + 0.78)
==================  ===============================================  ==========================

The results in the last column are from ``make own-checks`` on the release runs of both
levels at the RTL-freeze outline (commit 260c823).

Release 1.1
-----------

Release 1.1 keeps the released testbench and changes it only through the ECO patch
(``eco/release_1_1.patch``), which ``make eco-source`` applies to a copy with the RTL.
The reference model keeps the update-dropped bit, set on every drop it counts, and every
full read of ``IRQ_STATUS`` expects it. The patched bench adds these checks:

=======================  ================================================================
Run                      Release 1.1 checks
=======================  ================================================================
``test=registers``       a drop on each pipeline sets bit 3 and increments only that
                         pipeline's count; writes of 1 to other bits and a drop-count clear
                         leave it, a write of 1 clears it; ``csr_irq`` within eight
                         ``reg_clk`` cycles as the enable and status change and after a
                         drop; a drop planned at -2 to +2 core cycles from a clearing write,
                         15 cases, each checked against a ``DROP_COUNT`` clear at the same
                         timing
``test=core_reset``      bit 3 set by the drops after a reset, then status and enable both
                         zero and ``csr_irq`` low after a core reset
``test=reg_reset``       ``csr_irq`` low from the fifth ``reg_clk`` edge of a register
                         reset until the domain leaves it, high again after, with status
                         and enable kept
``test=random +seed=7``  the full ``IRQ_STATUS`` after every phase
=======================  ================================================================

The timed cases take their latencies from the RTL, since the order at the ports is free
(*Statistics engine interface*, section Interrupt). The bench drives both clocks, so it
plans the drop's port cycle against the write and skips ``reg_clk`` edges within 0.1 ns of
a ``core_clk`` edge. The same timing against a ``DROP_COUNT`` clear, whose rule has not
changed since release 1.0, shows that the plan holds. The twelve runs take about 20 s in
Verilator and pass in the four-state simulator too. On the release 1.0 RTL the runs
``registers``, ``core_reset``, ``reg_reset`` and ``random`` fail, as they must.

The ECO's release run measured on the patched copy 99.6% of lines and 99.2% of branches
covered, and caught 29 of 30 mutants and 19 of 20 in control logic. The survivors are
release 1.0's two credit-reload mutants (section Surviving mutants).

Nine deliberate bugs in the patch's lines of ``core_regs`` (``tests/cases/eco_bench_*.patch``,
``make eco-sim-faults``) are all caught by ``test=registers``: bit 3 never set, set by one
pipeline only, set a cycle early from the raw drop pulse, not cleared by a write of 1,
cleared over a drop in the same cycle, its enable not stored, status or enable bit 3
read as zero, and ``irq`` blind to bit 3. The checks of ``core_reset`` and ``reg_reset``
pass on release 1.0, where bit 3 never sets, so they were seen to fail on throwaway RTL
edits outside the patch's lines instead (bit 3 kept through a core reset, the
interrupt synchronizer without its reset).

A sweep of ``test=reg_reset`` over seeds 1 to 40 in the four-state simulator found 6
failing seeds (11, 14, 21, 29, 36 and 38) with the release 1.0 bench and RTL. In each, a
uniform profile of another pipeline also reached the counter that the test traces, and
the model's prefix check holds only for one port, since updates of two ports may reach a
counter in either order (*Statistics engine interface*, section Ordering and
collisions). The design counted every update once in all six. The release 1.1 bench
picks a traced counter that no uniform profile reaches, and its model fails a traced
counter fed by two ports; all 40 seeds pass with it. The release 1.0 bench keeps the
weakness, and sign-off's run with the default seed never met it.

Not tested in release 1.1: that bit 3 is set when the drop count is already saturated,
which would take 2\ :sup:`32` drops. The set term does not read the counts. Release 2.0's
bench tests it with a preset (below).

Release 2.0
-----------

Release 2.0 runs release 1.1's bench at 833 ps on the grade's copy of the RTL and
bench (``make grade-source``: release 1.1's patch, then ``eco/release_2_0_bench.patch``
and ``eco/release_2_0_rtl.patch``). The bench patch adds the case that release 1.1
left untested. Inside ``test=registers``, the drop counts of pipelines 1 and 2 are
preset to ``0xFFFF_FFFE`` and ``0xFFFF_FFFF`` by a force on ``drop_count`` in
``core_regs``, held for one core cycle, and the model is preset to match. The test then
checks that the drop which saturates pipeline 1 sets bit 3, that every further drop on
a saturated count sets it again after a write of 1 has cleared it, with the count kept
at all ones, that six back-to-back drops keep the count saturated, that ``csr_irq``
follows with bit 3 enabled, and that a cleared count counts from zero again.

Sign-off's bench may not reach inside the design, so the preset and the test stand
under ```ifdef BENCH_PRESETS``. Sign-off's twelve runs leave them out, and ``make
grade-sim-presets`` runs ``test=registers`` with them in the four-state simulator, where
it passes. The same test passed in Verilator too, in a build made before it was put under
the ``ifdef``. ``make grade-sim-faults`` shows it failing on a design
that does not set bit 3 while the count is saturated (``tests/cases/grade_bench_saturated_drop.patch``,
where release 1.1's bench passes). Two more deliberate bugs are in the RTL patch's
lines of ``export_output``: the output register loading on every gated edge, and the
output gate opening only for a read. ``test=export`` catches both. A third candidate,
the holding register loading on every gated edge, was no bug: that register is read
only when its load was set, so no port can tell, and it was replaced.

Both grade configurations ran the twelve sign-off runs, coverage, mutants and gate-level
simulation. The slice's release run covered 100% of its lines and branches and caught
30 of 30 mutants and 20 of 20 in control logic. The top's run covered 99.6% of lines
and 99.2% of branches and caught 29 of 30 and 19 of 20, the survivors being release
1.0's credit-reload mutants (section Surviving mutants). Gate-level simulation passed
every run on the synthesized and final netlists of both levels from three random starts
and from all ones. The slice's proof against the RTL left 248 of 4,710 register next
states to 64 random runs of 20,000 cycles, which found no difference, as for release
1.0.

Release 2.1
-----------

Release 2.1 runs release 2.0's bench with ``eco/release_2_1_bench.patch`` on the
patched copy (``make eco21-source``). The reference model keeps one arm per slice
(index bits [1:0]) with the fields as last written, applies a slice's arm at the first
accepted update of its counter, clears every arm at a core reset, and predicts
``ECC_INJECT`` bit 31 as the OR of the four arms. Every existing ``ECC_INJECT`` write
and read goes through it. Four directed tests are new:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Test
     - What it checks
   * - ``inject_slices``
     - Arms in two, three and four slices applied one update at a time, bit 31 read
       after every arm and every apply, each slice the last one applied once, two
       arms applied in the same cycle, and a re-arm beside an arm in another slice.
       At the end every counter holds the error kind it was armed with.
   * - ``inject_rearm``
     - A re-arm of the same slice swept from -4 to +4 cycles around the old arm's
       write (slices 1 and 2), and a first arm swept against a write of its own
       counter (slice 3). Bit 31 must read 1 after the new arm's acknowledge and until
       the new counter is written, the new counter must hold its error and the old
       one either its own or none, as the interface allows.
   * - ``inject_unwritten``
     - A write with bit 31 low arms nothing, the interface's way to tell release 2.1
       from 2.0, and an arm whose counter is never written, which stays while other
       counters count and other slices' arms are applied, until a core reset.
   * - ``inject_resets``
     - A core reset with an arm in every slice, quiet and in mid-traffic, with a read
       raised in the first cycle after it (0), and a register domain reset with two
       arms, whose first read finds bit 31 and the fields unchanged.

The register port is asynchronous, so the sweep plans its offsets from the latencies
of the RTL: the write is decoded at a known core edge after a chosen ``reg_clk`` edge,
the slice takes the arm two edges later, and an update's bank write comes 13 edges
after its port takes it. Sign-off's bench sees only the ports, so it checks that the
outcome (the old counter stores its error, or the arm waits) changes exactly once in
the sweep, stays fixed at offsets of three and four, and changes within -2 to +2 of
the planned zero, so that the steps around it reach every offset from -2 to +2. Inside
the design, under ```ifdef BENCH_PROBES`` (``make eco21-sim-probes``), the measured
offset of every step equals the plan and the change falls exactly at 0. With the plan
off by one the probes failed every step, and off by three the plain check failed.

Sign-off allows twelve bench runs and release 2.0 has twelve, so the new tests run in
one of them, chained after ``ecc`` (``+test=ecc+inject_slices+inject_rearm+inject_unwritten+inject_resets``),
and each can be run alone by name. ``make eco21-sim`` runs all twelve in the four-state
simulator. Ten deliberate bugs in the patch's lines are each caught
(``make eco21-sim-faults``, ``tests/cases/eco21_bench_*.patch``):

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Bug
     - Caught by
   * - Any slice's done clears every flag
     - ``inject_slices``, bit 31 reads 0 after the first of two arms is applied
   * - Slice 3 left out of the OR
     - ``inject_slices``
   * - Slice 0's flag never set
     - ``inject_slices``
   * - A flag cleared by the next slice's done
     - ``inject_slices``
   * - The re-arm hazard not handled (a done in the cycle after an arm clears)
     - ``inject_rearm``, at planned offset 0
   * - A done wins over an arm in the same cycle
     - ``inject_rearm``, at planned offset +1
   * - A done ignored for two cycles after an arm
     - ``inject_rearm``, first arm at planned offset -1
   * - Flags not cleared by the core reset
     - ``inject_resets``
   * - Release 2.0's single flag, set by any arm and cleared by any done
     - ``inject_slices``
   * - A write with bit 31 low arms
     - ``inject_unwritten``

Not tested: a re-arm that names the same counter, and a register domain reset during
an arming write. A register operation on an armed counter applies the arm, which the
interface states and the tests avoid.

Release 3.0
-----------

Release 3.0 runs release 2.1's bench with ``eco/release_3_0_bench.patch`` on the
patched copy (``make lp-source``). Its RTL gates every macro clock pin, so the bench
adds a check of those gates to every run and five directed tests. Release 2.1's bench
does not pass on release 3.0's RTL as it stands: the ECC run's planted upsets waited
for a write clock edge in the model, which a gated macro may never get, and 70 checks
of that run failed on the unflipped words.

Gated clock check
~~~~~~~~~~~~~~~~~

Both macro models (``macros/``) carry the check, switched on by the bench through their
probe packages, so it runs the same on the RTL and on sign-off's flattened netlists,
where the models stand in for the macros. The bench copies ``core_clk`` into the
packages a quarter period late, which puts the falling edge of that copy in the low
phase of every gated clock, and turns the check on during the power-up reset, after the
reset has reached the core and before the clear sweep. At each falling edge of the copy
every instance closes the core cycle before it:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Seen at the core edge
     - Result
   * - Read enable high (``ren_in``, or ``ce_in`` without ``we_in``), no edge on the
       read clock
     - ``ERROR`` naming the instance, and the run fails
   * - Write enable high (``wen_in``, or ``ce_in`` with ``we_in``), no edge on the
       write clock
     - ``ERROR`` naming the instance (the write is lost), and the run fails
   * - No edge on the read clock, for any reason
     - The output goes X until the next read

So read data can be used only at the first core edge after its read, as with an ungated
clock, and a consumer that takes a held word sees X. At the end of each run the bench
prints the number of instance cycles checked and fails if the check never ran, if it
did not see the 34 register files and 4 profile tables, or if any access lacked its
edge. The model counts the edges of every clock pin, and the planted upsets of the ECC
run are applied at the falling edge of the copy when no write clock edge comes first.
With the probe packages left alone, as every older bench leaves them, the models behave
as before: all twelve runs of releases 1.0, 1.1, 2.0 and 2.1 gave the same logs with
the old and the new models in the four-state simulator. A sign-off run of
``stats_engine_1200_lp`` with this bench, before ``swap_edge`` was added, passed its
bench, coverage (99.6% of lines), mutant (29 of 30, and 19 of 20 in control logic) and
gate-level checks, the last with every run on both netlists from three random starts
and from all ones, so the check holds in Verilator and on the flattened netlists.

Directed tests
~~~~~~~~~~~~~~

Sign-off allows twelve bench runs, so the new tests are chained after existing ones, and
each can be run alone by name.

.. list-table::
   :header-rows: 1
   :widths: 22 26 52

   * - Test
     - Run
     - What it checks
   * - ``inject_same_counter``
     - ``test=ecc+...+inject_same_counter+inject_reg_reset``
     - A counter armed twice before its write (single then double, double then
       single, each kind twice): the write applies the last arm once. An applied arm
       named again stores its error again. A re-arm of the same counter swept from -4
       to +4 cycles around its write (slices 0 and 2): before the write the new arm
       replaces the old and the write applies it, from the cycle of the write on the
       write applies the old arm and the new one waits for the next write. The outcome
       must turn once, within -2 to +2 of the plan, and be fixed at three and four.
   * - ``inject_reg_reset``
     - the same
     - An arming write with a register domain reset 0.7 to 61.1 ns after its request,
       24 cases, held or dropped, over an older arm in the same slice or not. A held
       write runs once, a dropped one runs once if an edge sampled it before the reset
       and never if none did, and the read in the first cycle after the reset shows
       bit 31 and the fields as written or as before. The counters then hold the error
       of the arm that survived.
   * - ``release_procedure``
     - ``test=registers+release_procedure``
     - The interface's procedure for telling the releases apart, step by step as
       written (*Statistics engine interface*, section Interrupt): ``IRQ_ENABLE``
       reads 0x8, and bit 31 of ``ECC_INJECT`` reads 1 after 40 ``reg_clk`` cycles,
       and 0 after the core reset, which also clears the second arm.
   * - ``swap_edge``
     - ``test=export+swap_edge``
     - A swap while one bank at a time takes a macro read in every cycle (24 entries
       in turn), for every bank, so that an operation granted at the edge that carries
       ``epoch_swap`` reads the old copy a cycle later (R43). Every count is exported
       once.
   * - ``macro_gates``
     - ``test=profile+macro_gates``
     - Each access kind alone, then together: profile writes and reads, presets,
       reads and read-and-clears in both macros of every bank, uniform traffic with
       profile accesses, two swaps under 30% ``exp_tready`` so that the FIFO fills and
       repeats reads that the output stage does not take, and a core reset in
       mid-export. After each part no macro clock pin may tick in 200 idle cycles.

``make lp-sim`` runs the twelve runs in the four-state simulator, ``make lp-sim-probes``
the same-counter sweep with the bench probes inside the design, which measured every
planned offset. ``make lp-sim-held-open`` runs all twelve on a copy with every gate held
open (``tests/cases/lp_gates_held_open.patch``), where the models drop the word after
every edge without a read and the bench expects an edge on every pin in each idle cycle.
All pass, so every consumer takes its word at the first edge after the read (R44).

Deliberate bugs
~~~~~~~~~~~~~~~

``make lp-sim-faults`` applies each ``tests/cases/lp_bench_*.patch`` to a copy of the
patched RTL and runs the test that its second line names. Each is caught:

.. list-table::
   :header-rows: 1
   :widths: 46 16 38

   * - Bug
     - Test
     - First error
   * - Counter read gates without the scanner's reads
     - ``macro_gates``
     - read enable with no edge, frozen copy of slice 2
   * - Counter read gates without the pipeline's reads
     - ``macro_gates``
     - read enable with no edge, slice 0
   * - Counter read gate enables registered, a cycle late
     - ``macro_gates``
     - read enable with no edge, slice 0
   * - Read gates of the two macros of a copy swapped
     - ``macro_gates``
     - read enable with no edge, slice 0
   * - Pipeline read gates decoded from the active copy (R43)
     - ``swap_edge``
     - read enable with no edge at the first swap, then X in the export
   * - Counter write gates without the clear sweep
     - ``macro_gates``
     - lost write during the power-up sweep
   * - Counter write gates without the scanner's zero write-back
     - ``macro_gates``
     - lost write in the first export
   * - FIFO read gate only for a read that the output stage takes
     - ``macro_gates``
     - read enable with no edge, FIFO half 0
   * - FIFO write gate closed in a cycle that also reads
     - ``macro_gates``
     - lost write, FIFO half 0
   * - FIFO read not repeated, the held word used instead
     - ``macro_gates``
     - export record with unknown bits
   * - Profile table gate without register-port accesses
     - ``macro_gates``
     - lost write of the first profile write, pipeline 0
   * - Profile table gate without the reset sweep
     - ``macro_gates``
     - lost write during the power-up sweep
   * - A re-arm of the armed counter keeps the old arm's kind
     - ``inject_same_counter``
     - counter armed twice reads its count, expected zero

Run against all twelve runs, ten of the gate bugs fail every run, since the power-up
sweep, the first update or the first export already meets them. The two FIFO read bugs
and the active-copy bug fail the runs with swaps under traffic or back-pressure only
(``export+swap_edge``, ``profile+macro_gates`` and ``core_reset``), and the re-arm bug
only the ECC run that holds ``inject_same_counter``. With the check switched off, the
held-word FIFO bug and the FIFO read gate bug pass every other check of ``macro_gates``,
and the scanner read bug is seen only as wrong export counts.

Release 2.1's RTL
~~~~~~~~~~~~~~~~~

``make lp-sim-on-2-1`` runs the five new tests on release 2.1's RTL and lists each
outcome without failing. ``inject_same_counter``, ``inject_reg_reset``,
``release_procedure`` and ``swap_edge`` pass there, so release 2.1 handles the two
cases that its own bench left untested. ``macro_gates`` fails only on its idle checks,
since release 2.1 clocks every macro in every cycle (200 edges on every pin in each
200-cycle window), and the gated clock check finds nothing there. Run on release 2.0's RTL,
``release_procedure`` reads bit 31 as 0, and on release 1.0's it also reads
``IRQ_ENABLE`` as zero, so the procedure tells those releases apart as the interface
says.

Not tested
~~~~~~~~~~

The check sees the enables that the model's pins carry at the core edge, sampled in the
middle of the cycle before it. It does not see a gate that glitches inside a cycle or
an enable that misses the gate's setup, which are timing questions for sign-off. An
enable that opens a gate more often than its port needs passes every run but the idle
checks of ``macro_gates``, since extra edges are allowed. No deliberate bug was written
for ``inject_reg_reset`` or ``release_procedure``. The procedure was seen to fail on
release 2.0's and release 1.0's RTL, and ``inject_reg_reset`` passes on release 2.1's,
so neither has been seen to fail on a bad input of its own release.

In the four-state simulator the twelve runs take about 40 s on a loaded machine, against
about 20 s for release 2.1's. Sign-off's Verilator build of this bench, before
``swap_edge`` was added, ran them in 42 s on the same loaded machine, against 17.7 s for
release 2.1's bench in an earlier sign-off run, so the bench's share of sign-off's time
bar of 40 s needs a measurement on a quiet machine.
