Top sign-off: supply mesh and the remaining IR drop
===================================================

The sign-off command ran whole on the routed top, with the four slices as a hardened
block (the finished slice's abstract, its three timing views and its GDS), after the
slice's own whole run. It was run twice. Between the runs the supply mesh was rebuilt.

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
currents run in the end pieces of the slice's M5 pin straps, at its north and south
edges, and the stacks nearest those edges carry five times the mean. On VSS the nearest
stack of a strap end lies 2.1 um in, and that 2.1 um of 0.12 um M5 carries 0.7 mA,
about 6 mV. The number of
stacks is bounded by the reserved M6 tracks that they land on (86 of 400 a slice now),
and wider M8 straps would need two-cut stacks. The FIFO macros are a single node each
in the check, fed from their M4 bars through the M5 straps over them.

With the slice's own 0.69% (VDD) and 0.58% (VSS), the two levels add to 2.06% and
2.55%, against 2% per rail. The next steps we see are two-cut stacks into the slices,
an M8 phase that puts a stack of each rail near every slice edge (by a count of the stack
sites, the best phase shortens the longest strap end from 4.2 um to 2.9 um), and more M5 over the FIFO. The slice's
feed points follow the top's stacks, so the slice's own run must be repeated on the new
mesh (``make slice-power-sources``).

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
=====  =======  ==============  ========  =========  ===========  ===========  ================

Setup is the worst of func at SS, hold of func at FF, both on sign-off's own extraction.
Paths that touch the spine's SRAMs are estimates, since their timing views are typical
only, and the slices are timed by their views, not flat.

Not checked here
----------------

Flat timing across the levels, the scan shift and four-state simulations, and the
targets that the command does not measure are the project's own scripts and were not
part of these runs.
