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
about 18 s in Verilator, of which the two reset runs take 4 s and 6 s, and they also pass
in the team's four-state simulator.

==========================  =============================================================
Run                         What it checks
==========================  =============================================================
``test=workload``           four ports valid every cycle with uniform indices; prints
                            ``updates_per_cycle`` and ``ready_low_pct``; the power workload
``test=hammer``             all pipelines on one bank; ``hammer_updates_per_cycle`` over
                            2,000 cycles from the moment every queue of the bank is full
``test=spacing``            same-counter pairs 1 to 9 slots apart with other entries between
``test=ecc``                one counter hammered 1,000 cycles with no ECC event and
                            ``csr_irq`` low; injected errors counted once; two slices armed
                            at once; errors in the frozen copy exported by the scanner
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

Results
-------

The figures are from the testbench at commit e7f8167, which added the reset cases R13
to R15 of the *Design review*, and from the sign-off command's function checks on both
levels with that testbench (``build/signoff_i5_top`` and ``build/signoff_i5_slice``).
The RTL is the same as at commit 4f2d646.

===============================  =========================  ===========================
Item                             Figure                     Bar
===============================  =========================  ===========================
Updates a cycle, uniform         4.00                       at least 3.92
Worst port's ready low           0.0% of cycles             under 2%
Updates a cycle, one bank        1.000                      at least 0.998
Line and branch coverage, top    99.6% and 99.2%            90%
Line and branch coverage, slice  100% and 100%              90%
Mutants caught, top              28 of 30, 19 of 20         85% and 70%
Mutants caught, slice            27 of 30, 19 of 20         85% and 70%
Deliberate RTL bugs caught       23 of 23                   every one
===============================  =========================  ===========================

The deliberate bugs are the patches ``tests/cases/bench_*.patch``, and ``make sim-faults``
replays them. Six of the nine added with the reset cases passed every run before those
cases were written: a held answer shown again inside the register side's reset, the
staging register cleared by a register reset, the snapshot or the staging register kept
through a core reset, a caught access run again after the sweep, and a caught access
whose ``csr_error`` goes to the next request.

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

Surviving mutants
-----------------

Seven mutants survive the testbench. A test was sought for each, and none of them can
change what is seen at the engine's ports.

- Two in the credit counters' reload (``queue_credits``): every reset copy comes from one
  register, so the counters and the slices leave reset on the same edge, and no credit can
  be spent while the reload is active.
- Two that only add macro reads (a read enable stuck high in the counter macro wrapper, and
  the scan term of ``counter_memory``): only enabled reads are ever selected.
- One in the scanner's decoder (``syndrome_full`` stuck low): it matters only for an
  all-ones syndrome, which the injection (data bit 0, or bits 0 and 1) and the clear sweep
  cannot produce.
- Two in the slice's ``scan_done`` output: the top leaves that output unconnected, since it
  counts the records at its output stage instead. Its logic therefore serves no function in
  this engine and is a weakness of the slice's interface, kept because the RTL is frozen.

The project's own checks
------------------------

These measure what the sign-off command does not. Each is seen to fail on a bad input
(``make test-own-checks``), and ``make own-checks`` runs them on the final data.

==================  ===============================================  ==========================
Check               What it holds                                    Result (final data)
==================  ===============================================  ==========================
scan shift          a pattern through all 21 chains of the routed    pass, 22,243 scan flops
                    netlists, slices included
reset               no control output unknown after both resets      pass
                    and the sweep, in four states
flat timing         both levels' netlists and parasitics linked,     func SS setup +36.6 ps,
                    both modes at SS and FF                          func FF hold +6.9 ps
slice utilization   52% target, floorplan check window 49 to 55%     51.4% at placement
channels            12 um at most between north and south slices     9.984 um
SLVT share          28% at most at each level                        2.9% and 6.6%
banned cells        none in any netlist of either level              none
M6 reservation      reserved tracks free over each slice, top        314 of 400 free on each
                    wires only on them
IR split            slice plus top drop at most 2% per rail          pass, 1.21% (0.36 + 0.84)
==================  ===============================================  ==========================

The results in the last column are from ``make own-checks`` on the slice's fourth whole
sign-off run and the top's third.
