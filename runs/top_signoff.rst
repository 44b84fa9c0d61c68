Top sign-off: supply mesh and the remaining IR drop
===================================================

The sign-off command ran whole on the routed top, with the four slices as a hardened
block (the finished slice's abstract, its three timing views and its GDS), after the
slice's own whole run. It was run four times, and once more in a rebuild from a clean
checkout. Between the first two runs the supply
mesh was rebuilt, and before the third the slices' supply pins and the export FIFO's
supply straps were changed.

Run 1
-----

The first run, on the layout of run 5 in the routing record, ended in SIGNOFF FAIL with
26 checks passed and four failing::

   FAIL  ir           fail drop/VDD: 3.8649 % (at most 1), 27.1 mV at u_slice0 (72.262, 42.432)
                      fail drop/VSS: 4.6976 % (at most 1), 32.9 mV at u_slice3 (271.208, 129.216)
   FAIL  drc          fail rule/M6.W.2: 246 of 'Max. vertical width of M6 : 640nm' at (189.84, 87.54) ...
                      fail rule/V7.M7.EN.1: 49 of 'Min. enclosure of V7 by M7 on at least two opposite sides : 11nm' ...
   FAIL  levels       fail stats_slice: build/signoff/stats_slice/report.json says FAIL, but changed since: rtl/csr_core_side.sv
   ERROR record       error run: runs/signoff.csv has no row for stats_engine

Both DRC rules fell on the supply grid's via stacks from the spine's M5 straps to the
M8 straps. The stacks filled the whole 1.6 um width of an M8 strap with up to 21 rows of
cuts, so their M6 pad stood 1.6 um tall, and their V6 and V7 arrays had different row
counts, so the end rows of V7 had no M7 around them. These stacks now take six rows at
most, and both rules pass.

The workload draws 331.6 mW at TT, 73 mW of it in each slice. With M8 straps every
12 um and M9 straps every 20 um for each rail, the mesh itself dropped 6 to 17 mV from
the bumps. Both meshes now have a strap of each rail every 5.4 um, the closest that
1.6 um straps allow, since straps over 1.8 um would need two cuts in every via stack
into the slices. The spine's M5 straps follow the slice's own 2.7 um pitch. The feed
points now stand for the bumps themselves: a site every 20 um along rows 42.9 um
apart, VDD and VSS alternating and staggered, each a 16 um pad feeding every M9 strap of
its rail below it. The earlier points sat on single straps, which no longer line up
with the bumps at the new pitch.

The levels check failed because the slice's own run was older than a change to the
register-port RTL. The slice's next whole run passed on the same GDS. The record check
needs a row of the top in ``runs/signoff.csv``, which is written once the top's run
passes.

Run 2
-----

The second run, on the rebuilt mesh, passed 27 checks, DRC and levels among them::

   PASS  drc          3 of 5 items passed, 3124 s
           fail pending/rule/M6.W.2: nothing fails under the pending row stats_engine:drc:rule/M6.W.2: remove the row
   PASS  levels       1 of 1 items passed, 0 s
   OPEN  ir           fail drop/VDD: 1.3667 % (at most 1), 9.57 mV at u_slice3 (271.016, 129.216)
                      fail drop/VSS: 1.9723 % (at most 1), 13.8 mV at u_slice2 (271.208, 42.432)
   SIGNOFF FAIL stats_engine (not signed off): 27 passed; failed: drc; open: ir, record

The deck itself finds nothing. The DRC check fails only on the two pending rows of the
first run's markers, which must now be removed. The IR drop is open on its pending row
at a third to a half of the first run's figure, and the record check waits for a row.
Setup and hold still pass with the denser mesh, at +47.9 ps and +4.0 ps, and routing
stays clean.

Remaining IR drop
-----------------

In the first partial run after the mesh rework, the top's own cells dropped 4.4 mV at
most (0.63%), and the export FIFO's two macros and the four slices stood out::

   VDD: u_slice3 9.57 mV, u_slice1 9.54 mV, u_slice2 9.35 mV, u_slice0 9.29 mV, FIFO half 0 7.86 mV
   VSS: u_slice2 13.81 mV, u_slice0 13.62 mV, u_slice3 13.28 mV, u_slice1 13.16 mV, FIFO half 1 8.73 mV

The slices take their current through 2,068 single-cut stacks a rail (about 28 ohm each
from M5 to M8), which average 50 uA. In the check's current report the largest slice
currents ran in the end pieces of the slice's M5 pin straps, at its north and south
edges, and the stacks nearest those edges carried five times the mean.

Run 3
-----

The check loads a hard block at the centre of each of its supply pin shapes. Each slice
strap was one pin shape with two short end pieces, so the slice's 104 mA entered each
strap at its middle and its two ends and ran along the 0.12 um M5 to the stacks. The
cells draw that current from the M2 rails all along the strap, and the slice's own run,
fed at the stack sites, already counts the drop in its M5. The slice's finish stage now
writes each strap's pin as pieces 1.08 um long that tile it (3,337 a net), with the
metal unchanged, and the top's grid stage sums the pieces by centre line to find the
straps. In a partial run the slices fell to 2.9 mV (VDD) and 4.1 mV (VSS).

The export FIFO macros then set the drop. Each draws 5.8 mW in the workload, and the
solver's currents showed about 4 mV of their drop between the M8 straps and their M4
bars, in the single-column stacks and the M4 to M5 cuts of the core grid's three straps
of each rail that cross a macro. A first grid of their own at half the core pitch gave
6.27 mV and 6.99 mV (0.998% on VSS). Each FIFO macro now has M5 straps at 0.81 um,
nine of VDD and ten of VSS, with their own stacks up to M8. The grid's halo is 0.54 um
to the north and south, so that the cut core straps still reach the last rails beside
the macro.

The third whole run, at commit 99f34cb with the slice's fourth run beside it, passed 29
checks and failed only on the pending row of the record, which the run itself wrote::

   PASS  ir           2 of 2 items passed, 1338 s
          pass drop/VDD: 0.759 % (at most 1), 5.31 mV at u_export_fifo.g_half[0].u_sram.u_macro (190.21, 24.816)
          pass drop/VSS: 0.84386 % (at most 1), 5.91 mV at u_export_fifo.g_half[1].u_sram.u_macro (190.21, 60)
   PASS  drc          3 of 3 items passed, 2732 s
   PASS  levels       1 of 1 items passed, 0 s
   FAIL  record       0 of 1 items passed, 0 s
          fail pending/*: nothing fails under the pending row stats_engine:record: remove the row
   SIGNOFF FAIL stats_engine (not signed off): 29 passed; failed: record

It ran with ``--record``, which wrote the top's row of ``runs/signoff.csv``, and the
record row was then removed from ``signoff/pending``. The slices now drop 2.8 to 2.9 mV
(VDD) and 3.4 to 4.1 mV (VSS), and with the slice's own 0.36% and 0.33% the two levels
add to 1.12% (VDD) and 1.17% (VSS), against 2%. Setup is +38.9 ps at func SS (from
``exp_tready``, a port path) and hold +9.1 ps at func FF. Power is 331.8 mW at TT.

Rebuild from a clean checkout
-----------------------------

``make signoff`` then ran end to end in a fresh clone of commit 811842d with an empty
build folder: synthesis and the layout of both levels to GDS, the whole sign-off of the
slice and of the top, and the project's own checks. It took 78 minutes, and the final
DEF of each level came out byte for byte the same as the one judged above::

   stats_slice: SIGNOFF PASS stats_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults
   stats_engine: SIGNOFF PASS stats_engine: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   own checks on the final data: 11 passed, 0 failed

The lock check had nothing to compare in the clone, which stands outside the project's
working folder. A fourth whole run of the top in the project's folder, at commit 83129b9
on the same data, judged it as well and signed the top off::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS stats_engine: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Results
-------

=====  =======  ==============  ========  =========  ===========  ===========  ================
Run    Commit   Verdict         Setup     Hold       IR VDD       IR VSS       Failing checks
=====  =======  ==============  ========  =========  ===========  ===========  ================
1      3340e9b  SIGNOFF FAIL    +42.2 ps  +10.3 ps   3.86%        4.70%        ir, drc, levels,
                                                                               record
2      5d8c77b  SIGNOFF FAIL    +47.9 ps  +4.0 ps    1.37%        1.97%        drc (two stale
                                                                               pending rows);
                                                                               open: ir, record
3      99f34cb  SIGNOFF FAIL    +38.9 ps  +9.1 ps    0.76%        0.84%        record (its own
                                                                               pending row)
clean  811842d  SIGNOFF PASS    +38.9 ps  +9.1 ps    0.76%        0.84%        none
4      83129b9  SIGNOFF PASS    +38.9 ps  +9.1 ps    0.76%        0.84%        none
=====  =======  ==============  ========  =========  ===========  ===========  ================

Setup is the worst of func at SS, hold of func at FF, both on sign-off's own extraction.
Paths that touch the spine's SRAMs are estimates, since their timing views are typical
only, and the slices are timed by their views, not flat.

Not checked here
----------------

Flat timing across the levels, the scan shift and four-state simulations, and the
targets that the command does not measure are the project's own scripts and were not
part of these runs. The DRC deck of the third run ran on 126 of the die's 630 windows, the
command's own sample, and 85,789 markers in 12 rules that stock blocks also break were
not judged. Other samples (``--seed``) were not drawn.
