Release 3.0: the 1.2 GHz grade with its power recovered
=======================================================

Release 3.0 lays both levels out again at 833 ps on release 2.0's outline, pins and pin
order, with release 2.1's function in the RTL and a clock gate in front of every macro
clock pin. The plan and its reasons are in the specification, section Release 3.0. This
record gives the breakdown that the plan started from, the baseline, each attempt with
what it changed and gained, and the sign-off runs.

Where release 2.0's power goes
------------------------------

``make power-breakdown POWER_RELEASE=2.0`` reads the power reports of release 2.0's
sign-off runs (those of the clean checkout of release 2.1's commit 997d313, whose
figures equal the release runs') and writes ``runs/release_2_0_power.txt``:

.. code-block:: text

   slice, 83.35 mW
     macro          75.58 mW   90.7 %   (Liberty 52.70 mW, locked 8 x 2.86 = 22.88 mW)
     clock tree      3.40 mW    4.1 %
     other cells     4.37 mW    5.2 %
   top with its four slices, 378.64 mW
     slices        333.40 mW   88.1 %
     spine macros   39.22 mW   10.4 %   (Liberty 26.61 mW, locked 12.60 mW)
     top's cells     6.01 mW    1.6 %

Each counter macro draws 6.46 mW through its two clock pins and 0.13 mW of leakage,
whether the cycle uses it or not, so the sentence in the release 2.0 record that the
macros draw nearly all of the power holds, and now quotes these figures.

Baseline
--------

The slices of release 2.1 are release 2.0's: release 2.1's patch changes only top-level
files, so the baseline slice is release 2.0's signed-off slice (83.35 mW, setup
+52.7 ps, hold +9.8 ps). For the top, release 2.1's netlist (``make eco21-synth``) was
laid out by release 2.0's scripts beside release 2.0's slices (``make
lp-baseline-top``, with ``signoff/stats_engine_1200_base.toml``), and its power and
timing were read by ``signoff run --only power,slack``:

.. code-block:: text

   stats_engine_1200_base: power_mw=378.57 setup_slack_ns=0.031 hold_slack_ns=0.002091
   hold/func/FF 0.002091 ns (at least 0), csr_addr[8] to u_csr.u_reg_side.cross_addr[8]$_DFF_P_/D

So the baseline meets neither power goal, and its hold at FF (+2.1 ps) misses the
top's +5 ps goal, on the register port's inputs.

Attempt 1: a gate on every macro clock pin
------------------------------------------

``eco/release_3_0_rtl.patch`` puts the gates into the macro wrappers, opened by each
port's own enables. The slice's clock stage is new (``flow/stats_slice_1200_lp/
clock.tcl``) because the macro pins now hang on gates, and the top's clock stage no
longer takes the spine SRAMs off the tree. With release 1.0's target of 30 ps ahead, the
tree built the latency through the gates: the counter macro pins came out 23 to 33 ps
ahead of the registers' mean, and the gates about 90 ps ahead.

The slice's sign-off run (not a release run) gave 35.50 mW, setup +36.3 ps and hold
+11.1 ps, against 83.35 mW, +52.7 ps and +9.8 ps. Its bench failed one run:

.. code-block:: text

   FAIL  bench  run/test=ecc: ... word of counter 240 in copy 0 was not flipped

The model applied the bench's planted upsets at the next write clock edge, which a
gated macro may not get at all. The testbench's patch moves them to a copy of the core
clock when no write edge comes first, and leaves older benches unchanged
(*Statistics engine verification plan*, section Release 3.0).

Attempt 2: the macro tap at 35 ps, and the top's hold
-----------------------------------------------------

The review (R42) showed that a pin only 23 ps ahead leaves about +1.7 ps of hold at FF
at the macro inputs. The slice's clock stage now sets 35 ps and stops on a pin outside
28 to 45 ps: the pins came out 30.6 to 43.3 ps ahead and the gates 88 to 102 ps ahead,
and the routed slice had +38.7 ps setup and +11.1 ps hold at the flow's extraction,
against +30.2 and +11.0 ps before.

With that slice's views the top routed at +22.7 ps setup and +6.6 ps hold at FF. The
baseline's worst hold at sign-off was on the register port's inputs and came out 4 ps
below the flow's figure. These runs were made on the top, each judged at the routed
database with the flow's extraction:

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - Hold repair in the top's clock stage
     - Setup
     - Hold (FF)
     - Kept
   * - Release 1.0's 5 ps
     - +22.7 ps
     - +6.6 ps
     - no
   * - 12 ps on every path
     - +9.8 ps
     - +11.0 ps
     - no
   * - 12 ps on every path, setup margin 25 ps
     - +5.4 ps
     - +13.3 ps
     - no
   * - 8 ps, register port inputs 12 ps more
     - +6.1 ps
     - +11.5 ps
     - no
   * - 5 ps, register port inputs 12 ps more
     - +21.0 ps
     - +9.6 ps
     - yes

A margin for every path put hold cells on the export output's data inputs, which the
late ``exp_tready`` paths share, so setup fell there. The register port's inputs run on
``reg_clk`` with about 3 ns of setup slack, so the kept run pads only them, by raising
that clock's hold uncertainty for the repair alone.

The top's sign-off run of this layout (not a release run, with attempt 1's slice run
for the slice's power) gave 170.2 mW, setup +33.2 ps and hold +8.4 ps at FF. Every
check passed but two that expect the final runs: ``levels`` (the slice's GDS had
changed since its run) and ``record``.

Worst paths
-----------

The slice's worst setup paths are the bank forwarding loop, as in release 2.0, and its
worst hold paths the update inputs at the spine interface and the queue storage. The
top's worst setup paths run from ``exp_tready`` into the export output's data
registers, as in release 2.0, and its worst hold paths are the register port's and the
update ports' inputs and the export FIFO's full flag into the merge's record registers
(sign-off's timing reports of the runs below, slow corner for setup, fast for hold):

.. code-block:: text

   slice setup  +44.9 ps  g_bank[1].u_pipeline.s5_select[0] -> g_bank[1].u_pipeline.s6_sum[14]
   slice hold    +9.8 ps  upd_bank[2] -> u_input_register.update_bank[2]
                +12.0 ps  g_pipe[3].g_bank[0].u_queue.g_slot[5].stored[13] -> g_slot[9].stored[13]
   top setup    +33.2 ps  exp_tready -> u_export_output.exp_tdata[1]
                +33.4 ps  exp_tready -> u_export_output.exp_tdata[65]
   top hold      +8.4 ps  csr_write -> u_csr.u_reg_side.cross_write
                 +9.6 ps  u_export_fifo.full -> u_export_merge.g_slice[3].g_slot[1].record[106]
                +10.7 ps  upd3_length[9] -> g_pipe[3].u_port.skid_data[9]
                +10.9 ps  csr_wdata[25] -> u_csr.u_reg_side.cross_wdata[25]

The top's hold at sign-off is +8.4 ps against release 2.0's +5.1 ps and the baseline's
+2.1 ps, short of the +10 ps that the review of release 2.1 asked to come back toward.

Power and IR drop before and after
----------------------------------

``make power-breakdown POWER_RELEASE=3.0`` writes ``runs/release_3_0_power.txt`` from the
record runs below. The workload is release 2.0's exactly: the same run (``test=workload``),
stimulus and length, 16,638.261 ns of simulated time with the measured window from
5,486.469 ns to 15,494.469 ns and 19,950 cycles in both releases' reports, at TT with
the same locked macro figures, so the figures compare like for like:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure (TT, the workload)
     - Release 2.0
     - Baseline
     - Release 3.0
   * - Slice power
     - 83.35 mW
     - 83.35 mW
     - 35.62 mW
   * - Counter macros' Liberty power, one slice
     - 52.70 mW
     - 52.70 mW
     - 5.36 mW
   * - Slice clock tree
     - 3.40 mW
     - 3.40 mW
     - 3.02 mW
   * - Block power with its slices
     - 378.64 mW
     - 378.57 mW
     - 170.70 mW
   * - Static IR drop in a slice, VDD / VSS
     - 0.363 / 0.494%
     - 0.363 / 0.494%
     - 0.238 / 0.230%
   * - Static IR drop at the top, VDD / VSS
     - 0.770 / 0.892%
     - not run
     - 0.494 / 0.478%

In a slice the two macros of the active copy of each bank now draw 1.2 mW each of
Liberty power and the two of the frozen copy 0.15 mW (leakage only), against 6.6 mW
each before. The locked 2.86 mW a macro (22.88 mW a slice) stays, and is now 64% of
the slice. The IR drop falls with the current, and the top's worst point moves from the
export FIFO macros to the profile tables.

Spare cells
-----------

``make lp-spare-report`` writes ``runs/release_3_0_spares.txt``. Each level has 160
spares and 16 tie cells in 16 clusters, 1.00% of the top's cells other than taps and
0.98% of the slice's. The top's clusters stand four to each quarter of the spine (44
cells in each), so the south-east quarter, with the export merge and FIFO, holds 44
against release 2.0's 22. For that the export FIFO macros keep the 4.1 um margin of the
other macros instead of release 2.0's 10 um, which left no room for four clusters.

Pictures
--------

.. image:: release_3_0_slice_route.png
   :width: 600

.. image:: release_3_0_top_route.png
   :width: 600

.. image:: release_3_0_top_spares.png
   :width: 600

.. image:: release_3_0_slice_spares.png
   :width: 600

``make lp-pictures`` also writes both levels placed and the congestion after global
routing (``release_3_0_*.png``). The gates sit next to the
pins they drive: 3.5 to 7.4 um in the slice and 2.6 to 4.0 um in the spine (``make
lp-macro-clocks``).

Sign-off
--------

The record runs (``--record``) wrote each level's row of ``runs/signoff.csv``, and the
release runs (``--release``) followed at the commits that hold those rows, f099495 for
the slice and dbf4d06 for the top. The sources, layout scripts and configurations of
both are those of commit 64d39f1, on which CI ran. The release runs' verdicts:

.. code-block:: text

   SIGNOFF PASS stats_slice_1200_lp: 30 passed; not applicable: antenna, rebuilt, levels, faults
   figures: ... power_mw=35.615 period_ns=0.833 setup_slack_ns=0.044939 hold_slack_ns=0.009753
   SIGNOFF PASS stats_engine_1200_lp: 31 passed; not applicable: antenna, rebuilt, faults
   figures: ... power_mw=170.7 period_ns=0.833 setup_slack_ns=0.033157 hold_slack_ns=0.008362

   frozen   4 of 4 items passed (ports, pins, pin order and outline against release 2.0)
   mutants  slice 30 of 30 and 20 of 20 caught; top 29 of 30 and 19 of 20
   coverage slice lines 277 of 277, branches 93 of 93

Each level's final netlist is proved equal to release 3.0's RTL (``make eq-lp-slice
eq-lp-top``, eqcheck exit 0 on both). ``make own-checks CHECK_TOP=lp`` passed 11 of 11:
scan shift through all 21 chains (22,407 scan flops, the gates' test enables included),
reset, flat timing (setup +28.3 ps at SS, hold +8.3 ps at FF), slice utilization 52.4%
against its bar of 51.9 to 52.9%, channels 9.984 um, SLVT 2.0% in the slice and 6.6% at
the top, no banned cell, the M6 reservation (315 or 316 of 400 tracks free over each
slice), and the IR drop per rail 0.732% of 2% (0.238% in the slice and 0.494% at the
top).

Over the bench's whole export test, taken as the workload by
``signoff/stats_slice_1200_lp_export.toml`` and ``signoff/stats_engine_1200_lp_export.toml``
(``--only power``), a slice draws 34.57 mW and the block 168.09 mW. These are estimates
beside the workload's figures: the test exports twice with no traffic and then four
times with updates running at less than the workload's rate.

Views
-----

``make views`` wrote release 3.0's views into ``build/views/release_3_0``, and its LEF
has release 2.0's outline (349.44 by 174.72 um) and 373 pins. ``make views-readback``
read every view of every release back and passed: for release 3.0 the netlists link
with 22,407 scan flops against as many chain bits, the resolved constraints reproduce
the signed-off setup and hold at each mode and corner, and the timing models agree with
flat timing within 4.6 ps at the slow corner and 3.9 ps at the fast one (limit 5 ps).

CI
--

CI on a clean clone with an empty HOME passed 38 of 38 steps at commit 64d39f1 in 23.6
minutes, beside the slice's record run on the same machine, and again at commit 2009ea7
in 19.5 minutes, beside the ``make signoff`` of the clean checkout below, and at
commit 8792bfb in 13.9 minutes alone on the machine. Its longest steps are the
function runs of release 3.0 with coverage and mutants (the slice 1,413 s, the top
1,119 s), whose bench is slower than release 2.1's.

Clean checkout
--------------

``make signoff`` ran in a clean clone of commit dbf4d06 with an empty HOME and took 154.6
minutes. It rebuilt all five releases, releases 1.0 and 2.0 to their digests (eight
``OK`` lines), and proved the netlists of the release 1.1 and 2.1 ECOs and of both
levels of release 3.0 equal to their RTL (four ``eqcheck exit 0`` lines, release 2.1's
on its first try). Release 3.0's final databases are byte for byte the project's (now
``runs/release_3_0.sha256``). The verdicts:

.. code-block:: text

   stats_slice: SIGNOFF PASS stats_slice: 28 passed
   stats_engine: SIGNOFF PASS stats_engine: 29 passed
   stats_engine_eco: SIGNOFF PASS stats_engine_eco: 30 passed
   stats_slice_1200: SIGNOFF PASS stats_slice_1200: 29 passed
   stats_engine_1200: PASS  design       14 of 14 items passed, 86 s
   stats_engine_1200_eco: SIGNOFF PASS stats_engine_1200_eco: 30 passed
   stats_slice_1200_lp: SIGNOFF PASS stats_slice_1200_lp: 29 passed
   stats_engine_1200_lp: SIGNOFF PASS stats_engine_1200_lp: 30 passed
   own checks 11 of 11 on each of the five tops
   make exit: 2

Release 2.0's top has no verdict: the kernel's out-of-memory killer ended that run
(``Killed``) while the four older tops were signed off side by side and CI ran on the
same machine, which together asked for more than its 47 GB. The make therefore failed.
The same run started again by hand in the same checkout, alone beside the release 3.0
top, ended ``SIGNOFF PASS stats_engine_1200: 30 passed``, and the own checks of release
2.0, which the make ran afterwards, read that run. So every configuration passed in the
clean checkout, but not in one uninterrupted ``make signoff``. Each check counts one
fewer than in the project, since the lock check has nothing to compare outside it.

What failed on the way
----------------------

- The first slice sign-off failed its bench on the ECC run, because the macro model
  applied planted upsets only at a write clock edge (attempt 1).
- The top's first global placement with four clusters a quarter stopped: no free point
  within 40 um of a grid point in the export quarter while the FIFO macros kept 10 um.
- The first slice clock stage set the 30 ps on the gates' clock pins, and the tree
  builder then timed eight macro clock pins as ideal and the run stopped; the latency
  belongs on the macro pins, and the builder carries it through the gates.
- The first export power run named a run that the slice's bench does not have; the
  estimate takes the export test by its plus-arguments.
- Three of the top's hold repair settings cost setup (attempt 2's table) and were
  dropped.
- The clean checkout's ``make signoff`` lost release 2.0's top to the out-of-memory
  killer while CI ran beside it (section Clean checkout).
