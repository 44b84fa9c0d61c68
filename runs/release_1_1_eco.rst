Release 1.1 ECO
===============

Release 1.1 adds a dropped update to the interrupt (``IRQ_STATUS`` and ``IRQ_ENABLE``
bit 3). We made it as a functional ECO on the top's released routed database, as the
specification's section Release 1.1 plans it, and left release 1.0 buildable as it was
released. The slices are release 1.0's.

The ECO
-------

The patched RTL was synthesized with the release's script and settings (11,745 cells
against 11,731). The cones of the four changed registers in that netlist come to 90
gates with 44 inputs, found in the released database by register, port or slice pin.
The ECO stage (``make eco-top``, ``flow/stats_engine/eco_1_1.tcl``) ran on 8 threads in
about 30 s:

.. code-block:: text

   eco: 2 registers and 90 gates added, 13 gates removed
   eco: u_csr.u_core_regs.irq_status\[3\]$_DFF_P_ goes into the scan chain ahead of u_csr.u_core_regs.preset_packets\[19\]$_DFF_P_
   eco: u_csr.u_core_regs.irq_enable\[3\]$_DFFE_PP_ goes into the scan chain ahead of u_csr.u_core_regs.recovery_packets\[3\]$_DFFE_PP_
   eco: 156 nets to route
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DPL-0001] Placed 445650 filler instances.

The 13 removed gates are the old cones of ``irq`` and ``cross_rdata[3]``, which drive
nothing once the new cones are in. Every new cell is from the restricted list, which the
stage checks as it makes each one. The new cells sit in the middle of the register
block, where their inputs are (the close view below, ECO cells in lime, the register
port's named cells in red). Both new flops landed in chain 19, which grows from 854 to
856 flops and keeps its polarity. The router took the 156 nets up again, with 65
markers after its first pass and none after the sixth.

.. image:: release_1_1_place.png
   :width: 600

.. image:: release_1_1_close.png
   :width: 450

The new cones needed no repair. At the pins of the four changed registers the stage
reported (``eco_registers.rpt``, worst of both corners)::

   u_csr.u_core_regs.irq_status[3]    D   setup 438.9  hold 45.8   SI setup 791.4  hold 17.6
   u_csr.u_core_regs.irq_enable[3]    D   setup 512.1  hold 43.4   SI setup 766.2  hold 10.2
   u_csr.u_core_regs.irq              D   setup 616.6  hold 37.8   SI setup 752.0  hold 22.2
   u_csr.u_core_side.cross_rdata[3]   D   setup 296.2  hold 50.2   SI setup 736.3  hold 27.7

The equivalence checker proved the ECO's netlist equal to the patched RTL, with the slices
as black boxes and ``scan_en`` at 0, in 15 s (``make eq-eco``)::

   Verdict: EQUIVALENT (exit 0)

The same job on the release 1.0 netlist, as a bad input, found no proof after 9.5
minutes (exit 2, INCONCLUSIVE), which fails the step.

Sign-off
--------

The ECO's configuration (``signoff/stats_engine_eco.toml``) includes the top's locked
limits and holds the result to the released database. Its first whole run, at commit
d0333cb, passed every check but the record, which had no rows for it yet. The bench
fix of the register-reset test (commit 3f8bb38) was written into the patched copy while
that run's mutants were running, so the release run below is the one that counts::

   PASS  frozen       11 of 11 items passed
   PASS  equiv        6 of 6 items passed
   PASS  bench        16 of 16 items passed
   PASS  mutants      2 of 2 items passed   (29 of 30, 19 of 20 control; the two credit-reload survivors)
   PASS  goals        8 of 8 items passed
   ERROR record       0 of 1 items passed
         error run: runs/signoff.csv has no row for stats_engine_eco: run once with --record, and commit it
   figures: cells_added=92 cells_removed=13 cells_resized=0 cells_moved=0 nets_rerouted=207
   SIGNOFF FAIL stats_engine_eco (not signed off): 30 passed; failed: record

The frozen check keeps ports, pin shapes and order, outline, placement, clock tree,
logic and the M8 and M9 supply layers. It excepts 21 names, each with its reason in the
configuration: the two new registers and their clock sinks, ``irq`` and
``cross_rdata[3]``, the two flops whose scan input now comes from a new flop, and the
13 removed gates. ``nets_rerouted`` counts 207 against the stage's 156, since the router
also moved 51 neighbours aside.

Release runs
------------

The ECO's release run (``signoff run --release``), on commit 0dd87c4 with edits to three
documents uncommitted, began after the slice's own release run had ended and passed::

   PASS  frozen       11 of 11 items passed
   PASS  mutants      2 of 2 items passed
   PASS  levels       1 of 1 items passed
   PASS  goals        8 of 8 items passed
   PASS  record       21 of 21 items passed
   SIGNOFF PASS stats_engine_eco: 31 passed; not applicable: antenna, rebuilt, faults

Release 1.0's configurations passed their release runs again in this session, the slice
with 29 checks (twice, at commits adbcf9b and acfed7d) and the top with 30 (at adbcf9b),
with the locked list of open items in place. ``make own-checks CHECK_STAGE=final
CHECK_TOP=eco`` then passed 11 of 11 on the ECO'd top with the released slices, the IR
split at 1.157% per rail (0.373% in the slice and 0.784% at the top).

Clean checkout
--------------

``make signoff`` ran in a clean clone of commit acfed7d, outside the project folder,
while the ECO's release runs shared the machine. It took 110.7 minutes:

.. code-block:: text

   build/stats_slice/finish/stats_slice.def: OK
   build/stats_slice/finish/stats_slice.odb: OK
   build/stats_engine/final/stats_engine.def: OK
   build/stats_engine/final/stats_engine.odb: OK
   eqcheck exit 0
   stats_slice: SIGNOFF PASS stats_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   stats_engine: SIGNOFF PASS stats_engine: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   stats_engine_eco: SIGNOFF PASS stats_engine_eco: 30 passed; not applicable: lock, antenna, rebuilt, faults
   own checks on the final data: 11 passed, 0 failed
   own checks on the final data of the release 1.1 top: 11 passed, 0 failed

The four ``OK`` lines are ``make release-1-0-digests``: the rebuilt release 1.0
databases equal the released ones byte for byte. The ECO's DEF and database equal the
project's. The lock check has nothing to compare outside the project folder.
``make views-readback``, which makes the views first, then ran in the same clone in 5.6
minutes. Every view of both releases equals the project's but the merged GDS files,
which have the same sizes. The read-back found no fault in either release, release
1.1's timing models lie within 3.9 ps of flat timing on the port paths, and::

   pass  lef: release 1.1's stats_engine.lef equals release 1.0's, sha256 bc94f2f4f6609434

Before and after
----------------

Release 1.0 figures are from its release run at commit 260c823, release 1.1's from the
ECO's release run, whose figures equal those of its first whole run. Both are at SS for setup and FF for hold, with
extracted parasitics and 5% OCV.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
   * - Setup slack
     - +70.0 ps
     - +68.8 ps (goal at least +65.0)
   * - Hold slack
     - +10.4 ps
     - +9.1 ps (goal at least +5.4), on the new scan link into ``irq_enable[3]``
   * - Flat timing, func SS setup and FF hold
     - +56.7 ps, +10.5 ps
     - +57.7 ps, +9.1 ps
   * - Static IR drop, VDD and VSS
     - 0.68%, 0.78%
     - 0.68%, 0.78%
   * - Power on the workload (TT)
     - 331.8 mW
     - 331.8 mW
   * - Cell area of the top
     - 2,334.2 um2
     - 2,340.4 um2
   * - Standard cells of the top (routed netlist)
     - 16,076
     - 16,155
   * - Scan flops, chain 19
     - 22,239, 854
     - 22,241, 856

The own checks on the ECO'd top with the released slices (``make own-checks
CHECK_STAGE=final CHECK_TOP=eco``) first passed 10 of 11 on that data. The IR split could
not read the ECO's report, which the run was still writing. They passed 11 of 11 after
the release run (above).

What failed on the way
----------------------

- The ECO's first release run (commit 0dd87c4) started while the slice's release run
  was writing its report again, and it failed two checks::

     FAIL  levels       0 of 1 items passed
           fail stats_slice: no run of its own has judged this GDS; see 'signoff help levels'
     FAIL  record       20 of 21 items passed
           fail power_mw: 39.71, recorded as 331.76 (within 6.64)

  With no slice report to read, the power check counted the four slices as nothing,
  and the levels check found no run of the slice's own. The run was made again once
  the slice's run had ended.

- The new flops were first made under plain names (``irq_status[3]``) while the database
  escapes the brackets of its register names (``irq_status\[3\]``). The stage now takes
  the name of the bit-2 neighbour and changes only the index.
- The frozen check's first run listed 13 removed gates, 2 clock sinks and 6 registers
  (the two scan successors among them), which the configuration now excepts one by one.
- A dry run of ``make signoff`` (``make -n``) ran a real slice sign-off, since the
  recipe line that calls the own checks holds ``$(MAKE)`` and make runs such lines even
  then. It emptied the slice's sign-off folder, so the slice's release run was made
  again.

Not checked
-----------

- That bit 3 is set also when the drop count is saturated (the bench would need
  2\ :sup:`32` drops).
- The macros keep their typical-only views, so the paths, power and IR drop through
  them remain estimates.
