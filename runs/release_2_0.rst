Release 2.0: the 1.2 GHz grade
==============================

Release 2.0 lays both levels out again as a new base with ``core_clk`` at 833 ps, with
release 1.1's function and release 1.0's outline, pins and pin order, and with spare
cells at both levels. The plan, the budgets and the reasons are in the specification,
section Release 2.0. This record gives the runs in the order they were made: the
baseline with only the clock changed, and then each attempt with what it changed, why,
and what it gained.

Release 1.0 at 833 ps
---------------------

Before any layout of the grade, release 1.0's signed-off netlists and SS parasitics
were timed against the grade's constraints (``make grade-released-paths``, output in
``runs/release_2_0_released_paths.txt``). Both levels missed by about 48 ps:

.. code-block:: text

   slice: the 50 worst endpoints, slack from -47.7 to -21.8 ps
   class                  endpoints missing worst ps cells  RVT/LVT/SLVT
   bank forwarding loop          50      50    -47.7  24.3  7/14/79
   top: the 50 worst endpoints, slack from -49.0 to -17.7 ps
   export merge                  50      50    -49.0  15.6  74/17/8

The loop was already four fifths SLVT, so the plan put synthesis at the new period
first and an RTL change on the loop last. The export merge was three quarters RVT.

Baseline: only the clock changed
--------------------------------

The grade's netlists were synthesized at 833 ps with release 1.0's script and settings
(slice 13,676 cells against 13,367, met by synthesis's estimate with 1 ps to spare;
top 11,768 against 11,741), and laid out with release 1.0's scripts run unchanged on
the grade's netlists and constraints (``flow/lib/grade.tcl`` maps their folders and
files). Commit ee5fa87. The router's own timing:

.. list-table::
   :header-rows: 1

   * - Stage
     - Slice setup / hold (ps)
     - Top setup / hold (ps)
   * - Placement, ideal clocks
     - +52.3 / +23.9
     - +67.9 / +23.7
   * - Clock tree
     - +28.1 / +5.5
     - -74.1 / +9.6 (before the route stage's repair)
   * - Routed
     - +26.2 / +8.0
     - +12.4 / +7.3

Synthesis at 833 ps had done what the plan expected of it: the forwarding loop was no
longer the slice's worst class. The worst paths of the routed baseline (``make
grade-paths TAG=baseline``, the router's parasitics):

.. code-block:: text

   slice: the 50 worst endpoints, slack from 26.2 to 44.6 ps
   other slice logic             27       0     26.2  19.4  51/23/26   s4_word[55] -> ecc_uncorrectable
   bank forwarding loop          23       0     33.6  20.8  38/28/34   s5_select[5] -> s6_sum[38]
   top: the 50 worst endpoints, slack from 8.7 to 67.8 ps
   ports                         18       0      8.7  10.5  8/4/88     exp_tready -> u_output_gate.u_icg/ENA
   export merge                  31       0     39.7  14.4  36/12/52   slot_valid[0] -> FIFO wdata_in[14]

The slice's sign-off run on the baseline passed slack, electrical, equivalence, LVS
and routing, and failed the frozen table: release 1.0's pin script places the pins
after a trial placement of the netlist, and on the grade's netlist it moved 394 pins
and changed the order of 23. We stopped that run there, and its later checks were not
judged.

Attempt 1: release 1.0's pins and the spare cells
-------------------------------------------------

Changed: both levels' pin stages put every pin where release 1.0's pins stage has it,
shape for shape (``flow/lib/copy_pins.tcl``, from a table of release 1.0's database),
and the global placement stages add 16 spare clusters a level right after global
placement, ahead of the scan stitching, so that the spare flops join the chains
(``flow/lib/spares.tcl``; commit b0113e7). The pin scripts were written while the
review of the plan ran, and the spare cell scripts after its findings R31 to R34.

Gained: the slice's frozen table passes (outline, pins, pin order), and the slice met
its sign-off: 29 checks passed and only the record failed, having no row yet. Setup
+52.7 ps at SS and hold +9.8 ps at FF, 83.4 mW a slice at TT on the workload.

Lost: the top's routed timing ended 10.9 ps short (global route -6.4 ps), on the
enable of the export output's clock gate from ``exp_tready``::

   exp_tready (in)                         852.1  (clock mean 436.1 + budget 416.0)
   ... 5 cells, all SLVT ...
   u_export_output.u_output_gate.u_icg/ENA 993.0
   u_output_gate.u_icg/CLK                1063.0  (clock 230.0 ps, 206 ps before the mean)
   library setup time                      -50.9
   slack                                   -10.9

The gate drives a subtree of 128 registers, so the tree reaches it about 200 ps before
the mean arrival that the port budget counts from, and at 833 ps the enable path from
the port has about 130 ps. The baseline had passed this path by 8.7 ps, and the spare
flops in the spine moved the tree enough to lose it. The worst paths of this attempt
(the router's parasitics):

.. code-block:: text

   top: the 50 worst endpoints, slack from -13.2 to 82.9 ps
   ports                         33       1    -13.2   8.0  30/11/59   exp_tready -> u_output_gate.u_icg/ENA
   export merge                  17       0     45.9  17.2  32/8/60    slot_valid[6] -> FIFO wdata_in[11]

Attempt 1b, dropped: copies of the clock gates. Letting the tree builder copy the
gates, so that each copy drives fewer registers and stands later in the tree, made 93
copies and left their enables 59.8 ps short after the clock stage's repair (163.7 ps
before it), since every copy takes the enable from the same port
(``tools/clone_clock_gates.log``). The setting was removed.

Attempt 2: the export output's clock gates (RTL)
------------------------------------------------

Threshold voltage, sizing and placement had nothing left on the path (every cell SLVT,
the port wire across the south-east slice fixed by the pins), and useful skew on the
gate would move its 128 port registers off the mean arrival that sign-off holds them
to. So the gates' enables no longer depend on ``exp_tready``: each gate opens while
data is at hand, and the loads select the data (``eco/release_2_0_rtl.patch``, the
specification's section Export output clock gates; commit 08c8e6f). The registers
take the same values in the same cycles. Synthesis gave the top 12,290 cells (522 more,
the data selects).

Gained: ``exp_tready`` now reaches 256 data selects clocked at the mean arrival, and
the top's routed timing is +14.0 ps setup and +3.9 ps hold (+23.7 ps after global
route). The slice was not touched, and its final database is byte for byte that of
attempt 1. The worst paths of the final layout (``make grade-paths TAG=final``, the
router's parasitics):

.. code-block:: text

   slice: the 50 worst endpoints, slack from 45.9 to 66.7 ps
   bank forwarding loop          36       0     45.9  20.1  7/40/53    s5_select[4] -> s6_sum[39]
   other slice logic             14       0     47.9  15.3  22/27/51   u_queue.count[2] -> u_arbiter.s2_length[6]
   top: the 50 worst endpoints, slack from 14.9 to 23.6 ps
   ports                         50       0     14.9   9.6  34/19/48   exp_tready -> exp_tdata[50]/D

A change of the forwarding loop (the five forward sources other than ``s6_sum`` taken
one stage earlier, with two adder pairs and a 2:1 select after them) was prepared as a
candidate patch while the layout attempts ran. It passed the 12 sign-off runs of the
bench and 10 random seeds in the simulator, but the loop closed without it (+45.9 ps in
the routed slice), so it is not part of the release.

Worst paths before and after
----------------------------

.. list-table::
   :header-rows: 1

   * - Level
     - Release 1.0 at 833 ps
     - Baseline
     - Final (attempt 2)
   * - Slice, worst class
     - loop, -47.7 ps
     - other logic, +26.2 ps
     - loop, +45.9 ps
   * - Top, worst class
     - export merge, -49.0 ps
     - ports (gate enable), +8.7 ps
     - ports (data selects), +14.9 ps

The before column is sign-off's parasitics, the others are the router's.

Threshold voltage mix
---------------------

From the own checks' SLVT count on the signed-off netlists (standard cells without taps):

.. list-table::
   :header-rows: 1

   * - Level
     - Release 1.0 RVT / LVT / SLVT
     - Release 2.0 RVT / LVT / SLVT
   * - Slice
     - 87.6 / 9.5 / 2.9%
     - 78.6 / 15.0 / 6.4% (16,666 cells)
   * - Top
     - 92.5 / 5.3 / 2.2%
     - 87.8 / 8.2 / 4.1% (16,743 cells)

Leakage at TT by threshold voltage, from the hand-off netlists (``make grade-leakage``,
``runs/release_2_0_leakage.txt``): the standard cells of all levels leak 46.6 uW in
release 2.0 against 30.5 uW in release 1.0, of which SLVT 24.8 uW against 11.7 uW. The
38 SRAM macros' 4.9 mW, which the grade does not change, is nearly all of the leakage.

Spare cells
-----------

``make grade-spare-report`` (``runs/release_2_0_spares.txt``) counts them in the final
DEFs:

.. list-table::
   :header-rows: 1

   * - Level
     - Spares and tie cells
     - Share of the cells without taps
     - By region of the clusters' box
     - Utilization with / without spares
   * - Slice
     - 160 and 16
     - 0.96% of 16,666
     - 44 in each quarter
     - 52.37 / 52.10% of the core
   * - Top
     - 160 and 16
     - 0.96% of 16,743
     - north-east 77, north-west 33, south-east 22, south-west 44
     - 22.56 / 22.43% of the core less the slices

Each level has 16 of each gate (INVx2, BUFx4, NAND2x1, NOR2x1, AO21x2, OA21x2, XOR2x1,
AO22x2) and 32 SDFHx2 on the scan chains. The top's clusters keep 10 um from the FIFO
macros and 4 um from the other macros, so the spine's south-east quarter, where the
export merge and FIFO stand, has fewer. The maps (spares in lime, spare flops in red):

.. image:: release_2_0_slice_spares.png
   :width: 600

.. image:: release_2_0_top_spares.png
   :width: 600

Pictures
--------

The slice placed, routed and its global-route congestion, then the top the same way:

.. image:: release_2_0_slice_place.png
   :width: 600

.. image:: release_2_0_slice_route.png
   :width: 600

.. image:: release_2_0_slice_congestion.png
   :width: 600

.. image:: release_2_0_top_place.png
   :width: 600

.. image:: release_2_0_top_route.png
   :width: 600

.. image:: release_2_0_top_congestion.png
   :width: 600

The top's south strip under the south-east slice is the most crowded place at global
route, since the export output's registers and their data selects stand there beside
the stream's pins. It routed without overflow.

Sign-off
--------

Both configurations include their locked limits (``signoff/stats_*_1200.limits.toml``)
and a frozen table that holds ports, pins, pin order and outline to release 1.0's
final databases. The slice's release run (``signoff run --release``, commit cbaad4b)
ended::

   SIGNOFF PASS stats_slice_1200: 30 passed; not applicable: antenna, rebuilt, levels, faults

with setup +52.7 ps at SS, hold +9.8 ps, 83.4 mW at TT on the workload, and static drop
0.363% on VDD and 0.494% on VSS. The top's release run (commit 8a20b29) ended::

   SIGNOFF PASS stats_engine_1200: 31 passed; not applicable: antenna, rebuilt, faults

Before it, the top had one run of every check but levels and record, which passed all
29 (setup +23.7 ps, hold +5.1 ps), and a run of levels, power and IR with the slice's
passing report, since the first counted no slice power (45.2 mW against 378.6 mW). The
top's run figures in ``runs/signoff.csv`` come from those two runs.

Power and IR beside release 1.0:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (952 ps)
     - Release 2.0 (833 ps)
   * - Power at TT on the workload, whole block
     - 331.8 mW
     - 378.6 mW
   * - Power of one slice
     - 73.0 mW
     - 83.4 mW
   * - Leakage at TT, standard cells of all levels
     - 30.5 uW (SLVT 11.7 uW)
     - 46.6 uW (SLVT 24.8 uW)
   * - Leakage at TT, the 38 SRAM macros
     - 4.90 mW
     - 4.90 mW
   * - Static drop in a slice, VDD / VSS
     - 0.37 / 0.35%
     - 0.363 / 0.494%
   * - Static drop at the top, VDD / VSS
     - 0.68 / 0.78%
     - 0.770 / 0.892%
   * - Sum per rail, VDD / VSS (2% each)
     - 1.05 / 1.13%
     - 1.133 / 1.386%

The power grows by 14.1%, about the ratio of the clocks (14.3%). The breakdown of this
run's power reports (``make power-breakdown POWER_RELEASE=2.0``, in
``runs/release_2_0_power.txt``) shows why: the macros draw 90.7% of a slice's 83.35 mW
(52.70 mW of it the Liberty power of their clock pins, which toggle in every cycle, and
22.88 mW the locked figure of 2.86 mW a macro) and 98.4% of the block's 378.64 mW with
its slices, and the clock pin power scales with the clock. The top's drop on VSS is at
the export FIFO macros, as in release 1.0, and came out where the review expected it
(R33, about 0.90%).

The project's own checks on the grade (``make own-checks CHECK_TOP=grade``) passed 11
of 11: scan shift on the slice, the top and both flat (22,401 scan flops on 21 chains,
the 160 spare flops, 32 in each slice and 32 at the top, among them), reset, flat timing (setup +18.0 ps at SS, hold +6.1 ps
at SS and +8.5 ps at FF), slice utilization 52.4% against its bar of 51.9 to 52.9%,
channels 9.984 um, SLVT 6.4% and 4.1%, no banned cell, the M6 reservation and the IR
split (1.387% on the worst rail, 0.494% in the slice and 0.892% at the top).

Release 1.0's slice and top and release 1.1's ECO passed their release runs again in
this session (29, 30 and 31 checks, the same figures as released).

What failed on the way
----------------------

- The baseline's pins: release 1.0's pin script follows the netlist, so the grade
  copies the pins from release 1.0's database.
- The baseline slice's sign-off run was stopped after its frozen check, and its later
  checks ran on a layout that was being rebuilt, so they were not judged.
- Attempt 1's top missed by 10.9 ps on the export output's gate enable, and copies of
  the gates (attempt 1b) made it worse.
- A first build of the views put release 2.0's set inside release 1.1's folder, and the
  chain tracer stopped on the grade's slice chain 2, whose last flop also drives
  ``credit_return[2]``. Both were fixed before the views were kept.
- One deliberate bug of the RTL patch (the holding register loading on every gated
  edge) was no bug at the ports and was replaced.
- A first sign-off of the grade's top, run with every check but levels and record,
  counted no slice power, so its power figure was taken from a second run with levels.

Clean checkout
--------------

``make signoff`` ran in a clean clone of commit 29813ab, the release commit, outside the
project folder, as a new user would run it, while the top's release run and CI shared
the machine. It took 129.7 minutes and ended:

.. code-block:: text

   build/stats_slice/finish/stats_slice.def: OK
   build/stats_slice/finish/stats_slice.odb: OK
   build/stats_engine/final/stats_engine.def: OK
   build/stats_engine/final/stats_engine.odb: OK
   eqcheck exit 0
   stats_slice: SIGNOFF PASS stats_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   stats_engine: SIGNOFF PASS stats_engine: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   stats_engine_eco: SIGNOFF PASS stats_engine_eco: 30 passed; not applicable: lock, antenna, rebuilt, faults
   stats_slice_1200: SIGNOFF PASS stats_slice_1200: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   stats_engine_1200: SIGNOFF PASS stats_engine_1200: 30 passed; not applicable: lock, antenna, rebuilt, faults
   own checks on the final data: 11 passed, 0 failed
   own checks on the final data of the release 1.1 top: 11 passed, 0 failed
   own checks on the final data of release 2.0: 11 passed, 0 failed

The four ``OK`` lines hold the rebuilt release 1.0 databases to their released digests.
The final DEFs of release 2.0's slice and top, and of the release 1.1 ECO, equal the
project's byte for byte. The lock check has nothing to compare outside the project
folder. Later commits hold only documents, run records and the tools' README.

CI (``.ci/run`` with an empty ``HOME``, in a clean clone of commit 15ef29b) passed 33
steps and failed none, in 39.6 minutes; release 2.0's steps (its source, bench and
deliberate bugs, both levels placed with their early runs, and the LEF comparison's bad
input) add about 10 minutes to the 26 of release 1.1.
