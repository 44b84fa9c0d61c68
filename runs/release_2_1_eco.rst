Release 2.1 ECO
===============

Release 2.1 makes ``ECC_INJECT`` bit 31 read 1 while an injection is armed in any slice.
We made it as a metal-only ECO on release 2.0's routed top with the spare cells that
release 2.0 placed, as the specification's section Release 2.1 plans it. The slices are
release 2.0's, and releases 1.0, 1.1 and 2.0 stay buildable as released.

Start
-----

The ECO starts from release 2.0's final top. ``make release-2-0-digests`` holds the
rebuilt final databases and DEFs of both levels to ``runs/release_2_0.sha256``, whose
digests are those of release 2.0's release runs (release commit 29813ab). The clean
clone of 29813ab made in release 2.0's own ``make signoff`` had rebuilt the same four
files, and the ECO stage checks the digests again before it reads the top.

The ECO
-------

The stage (``make eco21-top``, ``flow/stats_engine_1200/eco_2_1.tcl``) ran on 8 threads
in about 25 s. It finds the spares by name, the arm, done and reset nets at each slice's
pins, and the read pin of bit 31 as the one load of the old flag that is neither its own
next-state gate nor a scan input, and it stops if a spare input is not on its tie net::

   eco: ECC_INJECT bit 31 is read at _15088_/C1 from _03391_
   eco: 43 pins joined, 22 nets routed again, 35 nets with a new branch
       Completing 100% with 7 violations.
       Completing 100% with 0 violations.
   final: slow  setup    14.0 tns       0.0 hold     8.5 tns       0.0
   final: fast  setup   184.1 tns       0.0 hold     3.9 tns       0.0

Release 2.0's final stage reported the same slack (+14.0 ps setup at SS, +3.9 ps hold at
FF, the flow's own figures with its own extraction), since no worst path goes near the
change. The router's first pass left seven M2 markers at the new pins and its second
none.

The plan's cells against what was used:

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Cluster
     - Planned
     - Used
   * - ``spare_04`` (slice 0)
     - flag and sent flops, AO21, INV, OA21
     - as planned
   * - ``spare_12`` (slice 1)
     - the same
     - as planned
   * - ``spare_07`` (slice 2)
     - the same
     - as planned
   * - ``spare_15`` (slice 3)
     - the same
     - as planned
   * - ``spare_08``
     - NAND2 of flags 0 and 1
     - as planned
   * - ``spare_11``
     - NAND2 of flags 2 and 3, NOR2 onto the read pin
     - as planned
   * - any
     - spare buffers for hold, if needed
     - none needed

That is 8 spare flops and 15 spare gates. No cell was added, removed, moved or resized,
and the fillers stayed in place. The 43 joined pins, each with its net before and after,
are in ``build/eco21/stats_engine/edit/changes.txt``. For slice 0 they read::

   spare_04_sdfh1  D   spare_04_tie_lo  _04836_               arm
   spare_04_ao21   A1  spare_04_tie_lo  _04157_               done
   spare_04_ao21   A2  spare_04_tie_lo  spare_04_sdfh1_q      ~sent
   spare_04_ao21   B   spare_04_tie_lo  spare_04_sdfh0_q      ~flag
   spare_04_inv    A   spare_04_tie_lo  eco21_spare_04_ao21
   spare_04_oa21   A1  spare_04_tie_lo  _04836_               arm
   spare_04_oa21   A2  spare_04_tie_lo  eco21_spare_04_inv
   spare_04_oa21   B   spare_04_tie_lo  _04837_               core_reset_n[0]
   spare_04_sdfh0  D   spare_04_tie_lo  eco21_spare_04_oa21
   ...
   _15088_         C1  _03391_          eco21_spare_11_nor2   read pin off the old flag

Nets and masks
--------------

The 22 nets that lost a pin or are new (15 new nets, 6 tie nets and the old flag's
output) were routed again from scratch, and the 20 nets that only gained a pin kept
their wires and gained a branch. New wires were held to M2 to M4. Against release 2.0's
final DEF, 43 nets changed (the 42 of the plan and one neighbour), and by layer
(``make eco21-wire-changes``, ``runs/release_2_1_wires.txt``)::

   43 nets with changed wires or vias
     M1   43 nets changed      M4   27 nets changed
     V1   43 nets changed      V4    3 nets changed
     M2   43 nets changed      M5    3 nets changed
     V2   34 nets changed      V5    1 nets changed
     M3   34 nets changed      M6    1 nets changed
     V3   27 nets changed      V6 to M9 unchanged

So the changed masks are M1 to M6 and V1 to V5, and V6, M7, V7, M8, V8 and M9 keep
release 2.0's, as do the base layers. M5 to M6 changed on three long nets only: slice
2's and slice 3's done and slice 2's arm. Each gained a pin, and the router took each up
again within the new guides on M2 to M4, so their old M5 and M6 segments went. Those
segments were removed, not moved, so no wire was added over a slice's M6 tracks. Keeping
them would need their old wiring held while the branch is routed (for example by
splicing the routed branch into the DEF from a session in which the other nets are
fixed), which was not tried.

.. image:: release_2_1_close.png
   :width: 500

The close view covers the spine from slice 0's corner to slice 3's, with the used spare
gates in lime and flops in red, the free spares in yellow, the changed nets in cyan and
the macros in blue.

Slack at the new pins
---------------------

The stage reports setup and hold at the eight new data inputs and at the read data
register of bit 31, before routing with the new nets estimated and once routed
(``eco_pins.rpt``, worst of the flow's slow and fast corners, in ps):

.. list-table::
   :header-rows: 1

   * - Pin
     - Setup, estimated
     - Hold, estimated
     - Setup, routed
     - Hold, routed
   * - Flag flops' D, worst of four
     - 361.8
     - 55.6
     - 384.2
     - 54.2
   * - Sent flops' D, worst of four
     - 480.1
     - 44.4
     - 493.4
     - 37.5
   * - ``u_csr.u_core_side.cross_rdata[31]`` D
     - 234.8
     - 55.6
     - 210.9
     - 56.0

The sent flops take the arm net straight into D, the shortest path of the change, and
still had 37.5 ps of hold, so no spare buffer went into a data path.

Equivalence
-----------

The equivalence checker proved the ECO's netlist equal to the patched RTL, with the
slices as black boxes, both clocks and ``scan_en`` at 0 (``make eq-eco21``)::

   Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode
   replace, with registers free (not paired one to one), ...

Its first run, with the synthesis stages alone as hints, ended INCONCLUSIVE (exit 2):
the checker could not pair the eight spare flops with the RTL's registers
(``u_command.inject_armed`` and ``inject_sent``) by behaviour, and then found no
relation for the rest. The job now adds to the hints a copy of the netlist in which those
eight instances carry the synthesized names (``eco/release_2_1.registers``), as the last
middle netlist of the chain. Nothing in the hints is believed, and the proof is of the
netlist itself. As a bad input, the same job on a copy of the netlist whose read pin
takes the wrong NAND2 ended INCONCLUSIVE (exit 2), which fails the step.

Sign-off
--------

The configuration ``signoff/stats_engine_1200_eco.toml`` includes the grade top's
locked limits and holds the result to release 2.0's final top. Its frozen table keeps
ports, pins, pin order, outline, placement, base layers, clock tree and logic, and the
layers V6, M7, V7, M8, V8 and M9. The logic exceptions are the nine registers whose next
state changes: the eight spare flops and ``u_csr.u_core_side.cross_rdata[31]``. A first
whole run, started before the exceptions were settled, failed its frozen check because
the table also listed the 15 spare gates and the read mux gate, which the check does not
name (it compares registers and their cones), and was stopped. The figure checks then
ran once with ``--record`` to give the configuration its rows in ``runs/signoff.csv``
(commit e35189f), and the release run at that commit ended::

   PASS  frozen       15 of 15 items passed
   PASS  equiv        6 of 6 items passed
   PASS  slack        36 of 36 items passed      setup/func/SS +23.7 ps, hold/func/FF +5.1 ps
   PASS  bench        16 of 16 items passed
   PASS  coverage     3 of 3 items passed        lines 99.56%, branches 99.17%
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed        29 of 30, 19 of 20 control
   PASS  ir           2 of 2 items passed        VDD 0.770%, VSS 0.892%
   PASS  drc          3 of 3 items passed
   PASS  goals        12 of 12 items passed      nets_rerouted 43 (at most 60), cells 0
   PASS  record       21 of 21 items passed
   SIGNOFF PASS stats_engine_1200_eco: 31 passed; not applicable: antenna, rebuilt, faults

The two surviving mutants are release 1.0's credit-reload ones (*Verification*, section
Surviving mutants). Gate-level simulation ran every bench run, the chained release 2.1
tests among them, on the synthesized and the final netlist from three random starts and
from all ones.

The project's own checks on the ECO'd top beside release 2.0's slices (``make
own-checks CHECK_TOP=eco21``) passed 11 of 11: scan shift through all 21 chains (the
chain tables of the views equal release 2.0's byte for byte), the reset check, flat
timing (+18.0 ps setup at SS, +6.1 ps hold), slice utilization, channels, SLVT share
(4.1% at the top), no banned cell in any netlist, the M6 reservation (156 of slice 2's
reserved tracks carry top signals against 157 in release 2.0, the removed M6 segment)
and the IR split (1.387% on the worst rail).

.. list-table:: Release 2.0 and release 2.1 at sign-off
   :header-rows: 1

   * - Figure
     - Release 2.0
     - Release 2.1
   * - Setup at SS, 833 ps
     - +23.7 ps
     - +23.7 ps
   * - Hold at FF
     - +5.1 ps
     - +5.1 ps
   * - Flat timing, setup and hold
     - +18.0 / +6.1 ps
     - +18.0 / +6.1 ps
   * - Power at TT on the workload
     - 378.6 mW
     - 378.6 mW
   * - IR drop at the top, VDD / VSS
     - 0.770 / 0.892%
     - 0.770 / 0.892%
   * - Cells placed (standard, without taps)
     - 16,743
     - 16,743
   * - Wire length
     - 247.1 mm
     - 247.6 mm (the new wires, about 460 um)
   * - Free spare cells at the top
     - 160
     - 137
   * - Masks changed against release 2.0
     - 
     - M1 to M6, V1 to V5

Views
-----

``make views`` wrote release 2.1's set into ``build/views/release_2_1`` from the ECO's
database and release 2.0's slice: GDS, LEF, Liberty at SS, TT and FF, netlists, SDC of
both modes at each corner, SPEF, ScanDEF and chain tables, the restricted list and the
spare lists, in which the 23 used spares are marked ``used``. The LEF has release 2.0's
outline and 373 pins, and the scan chain tables equal release 2.0's.

Other releases
--------------

Release 1.0's slice and top, release 1.1's ECO and release 2.0's slice and top passed
their release runs again in this session, on unchanged sources (29, 30, 31, 30 and 31
checks).

Clean checkout
--------------

``make signoff`` ran in a clean clone of commit 997d313, the release commit, outside the
project folder with an empty ``HOME``, on a freshly set up machine while CI ran beside it
for its first 10 minutes. It built all four releases, made both ECOs and their proofs,
and ran the six configurations and the own checks on each top. It took 90.3 minutes and
ended:

.. code-block:: text

   build/stats_slice/finish/stats_slice.def: OK
   build/stats_slice/finish/stats_slice.odb: OK
   build/stats_engine/final/stats_engine.def: OK
   build/stats_engine/final/stats_engine.odb: OK
   eqcheck exit 0
   build/stats_slice_1200/finish/stats_slice.def: OK
   build/stats_slice_1200/finish/stats_slice.odb: OK
   build/stats_engine_1200/final/stats_engine.def: OK
   build/stats_engine_1200/final/stats_engine.odb: OK
   eqcheck exit 0
   stats_slice: SIGNOFF PASS stats_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   stats_engine: SIGNOFF PASS stats_engine: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   stats_engine_eco: SIGNOFF PASS stats_engine_eco: 30 passed; not applicable: lock, antenna, rebuilt, faults
   stats_slice_1200: SIGNOFF PASS stats_slice_1200: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   stats_engine_1200: SIGNOFF PASS stats_engine_1200: 30 passed; not applicable: lock, antenna, rebuilt, faults
   stats_engine_1200_eco: SIGNOFF PASS stats_engine_1200_eco: 30 passed; not applicable: lock, antenna, rebuilt, faults
   own checks on the final data: 11 passed, 0 failed
   own checks on the final data of the release 1.1 top: 11 passed, 0 failed
   own checks on the final data of release 2.0: 11 passed, 0 failed
   own checks on the final data of the release 2.1 top: 11 passed, 0 failed

The worst setup and hold slack of each configuration in its report equal those of the
release runs: +23.7 and +5.1 ps on the release 2.1 and release 2.0 tops, +52.7 and
+9.8 ps on release 2.0's slice, and release 1.0's and 1.1's as recorded for them. The
eight ``OK`` lines hold the rebuilt databases of releases 1.0 and 2.0 to their
released digests, and the release 2.1 ECO starts from the second set. The two
``eqcheck exit 0`` lines are the proofs of the release 1.1 and release 2.1 ECOs; the
release 2.1 job proved its netlist on its first try here. The lock check has nothing to
compare outside the project folder, which is why each configuration counts one check
fewer than in the project. The ECO's final DEF was not compared with the one of the
release run, whose build was on the machine that was replaced. Later commits hold only
documents, run records and one comment in ``tools/eqcheck.mk``.

CI (``.ci/run`` with an empty ``HOME``, in a clean clone of commit 020f1af) passed 33
steps and failed none in 10.0 minutes on the same machine, beside the first minutes of
that ``make signoff``.

What failed on the way
----------------------

- The first stage run stopped at the first spare input (ODB-0370): the spare gates are
  dont-touch against repair. The stage now frees each gate that it uses and holds it
  again afterwards.
- Routing every touched net from scratch changed M1 to M7 and V1 to V6 on 43 nets.
  Keeping the wires of the nets that only gain a pin and holding new wires to M2 to M4
  left V6 and M7 untouched. Allowing M5 and M6 for the new wires changed more layers
  (M5 on 10 nets and M6 on 4), so M2 to M4 was kept.
- The first equivalence job had no answer, as described above. The job with the
  renamed copy then proved the netlist on its first try in the project's build, but in
  two fresh clean checkouts its first try ended with no answer and a second try of the
  same job, with the same inputs, proved it. The search does not repeat exactly, so the
  job now tries once more on no answer and keeps both logs.
- The frozen table's first exceptions named cells that the check does not count.

Not done: holding M5 and M6 of the three long nets, which would leave five fewer masks
to change, and a chip-level check of the changed masks.
