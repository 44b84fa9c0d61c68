Release 3.0 scan enable timing
==============================

Release 3.0's sign-off had two modes. The functional constraints hold ``scan_en`` at 0
and the shift constraints at 1, both by case analysis, and a port held by case analysis
launches no path. So the net from the ``scan_en`` pin to the SE pin of every scan flop
and the test enable of every clock gate, at both levels, was checked in no mode. The
layout flow leaves the enable free and drops only its setup at the top, so hold on those
paths was repaired in layout, but no sign-off figure stood behind it. The one figure
taken earlier was at global route in release 1.0, at 952 ps.

Fix
---

A third sign-off mode, ``scan_enable``, at both levels of release 3.0:
``constraints/stats_slice_1200_scan_enable.sdc`` and
``constraints/stats_engine_1200_scan_enable.sdc`` are the shift constraints with the
case analysis left out, both clocks at 100 MHz, the same port delays, and ``scan_en``
at a fifth of the period (0 to 2 ns). At the top the enable counts from both clocks,
since it also reaches chain 20 and the register domain's clock gates. The
configurations ``signoff/stats_slice_1200_lp.toml`` and ``stats_engine_1200_lp.toml``
list the mode with a clock entry of 10 ns and the shift mode's port budgets. The
shift and functional constraint files are unchanged, and so is the layout: the
databases that sign-off read were rebuilt from the committed files and equal the
digests in ``runs/release_3_0.sha256`` (``make release-3-0-digests``).

``make lp-scan-enable`` (``flow/lib/scan_enable_report.tcl``) measures the tree under
the new constraints on the final databases of both levels: the latest arrival from the
pin at SS, the earliest at FF, and the worst slack at each kind of endpoint.

.. code-block:: text

   scan_en tree of stats_slice at slow, latest delay from the pin
   enable clock gate test enable     149 pins  delay  151.1 to  342.6 ps  worst slack setup   7426.0 hold  114.6 ps
   enable scan flop SE              4712 pins  delay  136.2 to  395.1 ps  worst slack setup   7464.3 hold   49.9 ps
   scan_en tree of stats_slice at fast, earliest delay from the pin
   enable clock gate test enable     149 pins  delay   64.7 to  149.0 ps  worst slack setup   7690.2 hold   59.2 ps
   enable scan flop SE              4712 pins  delay   56.5 to  173.1 ps  worst slack setup   7687.4 hold   18.3 ps
   scan_en tree of stats_engine at slow, latest delay from the pin
   enable clock gate test enable      32 pins  delay  559.6 to 1037.3 ps  worst slack setup   6611.7 hold  490.7 ps
   enable slice scan_en pin            4 pins  delay  654.6 to  881.5 ps  worst slack setup   6515.1 hold  585.5 ps
   enable scan flop SE              3559 pins  delay  228.0 to 1404.9 ps  worst slack setup   6350.5 hold  114.3 ps
   scan_en tree of stats_engine at fast, earliest delay from the pin
   enable clock gate test enable      32 pins  delay  221.9 to  409.4 ps  worst slack setup   7300.7 hold  232.6 ps
   enable slice scan_en pin            4 pins  delay  258.8 to  363.4 ps  worst slack setup   7239.2 hold  267.9 ps
   enable scan flop SE              3559 pins  delay   87.8 to  548.8 ps  worst slack setup   7187.8 hold   45.5 ps

The scan flops include the 32 spare flops of each level. The top's slice pins are
checked against the setup and hold arcs of the slice's timing view, which the layout
flow writes with the enable free. The tree needs no change: its worst hold is +18.3 ps
inside a slice and +45.5 ps at the top, and setup keeps more than 6.3 ns.

Sign-off
--------

The first release run of the slice with the new mode passed every check but ``record``,
because the third mode adds timed endpoints:

.. code-block:: text

   FAIL  record       19 of 20 items passed, 0 s
           fail timed_endpoints: 36046, recorded as 20790 (within 416)

A record run (``--record``) wrote the new figures to ``runs/signoff.csv``, and the
release runs followed.

The top's record run failed two checks. ``levels`` read a copy of the slice's first
release run that had been left beside the slice's own folder, and ``crossings`` found the
two reset pins unlisted in the new mode, because the reset entry of
``signoff/stats_engine_1200_lp.toml`` named the functional mode only:

.. code-block:: text

   fail unlisted/scan_enable: 2 crossings with no [[crossing]] entry: core_rst_n
   (asynchronous) to u_core_reset.u_sync.stage[0] (core_clk), reg_rst_n (asynchronous)
   to u_reg_reset.u_sync.stage[0] (reg_clk)

The entry now names both modes that time the resets, and the copy was removed. The
release runs then passed, at commit 59635ef with the documents uncommitted:

.. code-block:: text

   SIGNOFF PASS stats_slice_1200_lp: 30 passed; not applicable: antenna, rebuilt, levels, faults
   setup/scan_enable/SS 7.4259 ns (at least 0), scan_en to u_input_register.u_command_gate.u_icg/SE
   hold/scan_enable/FF 0.009753 ns (at least 0), upd_bank[2] to u_input_register.update_bank[2]$_DFF_P_/D
   SIGNOFF PASS stats_engine_1200_lp: 31 passed; not applicable: antenna, rebuilt, faults
   setup/scan_enable/SS 6.3349 ns (at least 0), csr_req to u_csr.u_reg_side.cross_req$_DFFE_PP_/D
   hold/scan_enable/FF 0.008362 ns (at least 0), csr_write to u_csr.u_reg_side.cross_write$_DFF_P_/D

The worst hold of the new mode is a data path at both levels, the same as in the
functional mode, and the slice's worst setup in it is an enable path. The main figures
stay as released (slice +44.9 ps and +9.8 ps, top +33.2 ps and +8.4 ps, 35.6 and
170.7 mW). What changed in ``runs/signoff.csv`` is the count of timed endpoints
(slice 20,790 to 36,046, top 16,622 to 28,528) and at the top the exceptions (14 to 20,
the new mode's crossing bounds) and excepted endpoints (356 to 7,724). At the top the
enable counts from both clocks, so each SE pin of one clock also has a launch from the
other, which the crossing bound takes.

.. list-table::
   :header-rows: 1

   * - Figure
     - Slice before
     - Slice after
     - Top before
     - Top after
   * - Modes timed
     - 2
     - 3
     - 2
     - 3
   * - Paths from ``scan_en`` checked
     - none
     - 4,861 endpoints
     - none
     - 3,595 endpoints
   * - Worst setup and hold at those endpoints
     - \-
     - +7,426.0 / +18.3 ps
     - \-
     - +6,350.5 / +45.5 ps
   * - Setup and hold of the whole level
     - +44.9 / +9.8 ps
     - +44.9 / +9.8 ps
     - +33.2 / +8.4 ps
     - +33.2 / +8.4 ps

CI on a clean clone of 59635ef with an empty HOME passed 38 of 38 steps in 980 s,
beside the top's release run.

``make signoff-3.0`` in a clean clone of 526f312 rebuilt releases 1.0, 2.0 and 3.0 and
ended with make's exit 0 after 5,473 s, alone on the machine. Releases 1.0 and 2.0
equal their digests in the make, and release 3.0's databases equal
``runs/release_3_0.sha256`` (checked by hand with ``sha256sum --check`` in that clone,
since that digest check is not part of the make). Both levels ended SIGNOFF PASS with
the third mode (slice 29 checks, top 30, ``lock`` not applicable outside the project),
with the figures above, and the own checks passed 11 of 11:

.. code-block:: text

   SIGNOFF PASS stats_slice_1200_lp: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF PASS stats_engine_1200_lp: 30 passed; not applicable: lock, antenna, rebuilt, faults
   own checks on the final data of release 3.0: 11 passed, 0 failed

What failed or was not checked
------------------------------

- The slice's record run failed ``lock`` because the first edit of this change had
  touched the comment on ``scan_en`` in ``constraints/stats_engine_1200_func.sdc`` and
  ``stats_engine_func.sdc``, which are frozen with releases 1.0 to 2.1. The edit was
  taken back. Those comments still say that sign-off times the enable at 100 MHz,
  which holds from release 3.0 only.
- Releases 1.0 to 2.1 keep two modes, so their enable trees stay untimed.
- The top's hand-off Liberty views are written in functional mode and carry no arc
  from ``scan_en``. The views of release 3.0 now include the scan enable mode's
  constraints at each corner, and ``make views-readback`` read them back on the top as
  signed off and on the netlists of both levels (setup +6,283.1 ps and hold +14.8 ps at
  SS, +6,541.6 ps and +8.7 ps at FF, the mode's worst paths, which are data paths).
- The view writer's check that the scan enable mode leaves ``scan_en`` free was seen to
  fail once, on a copy of the shift constraints given as that mode's
  (``holds scan_en at a value``).
