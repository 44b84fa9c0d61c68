Hand-off views
==============

``make views`` writes the views that chip integration takes into ``build/views/``. It
reads only the finished databases: the top's final database and merged GDS, the slice's
finish database, the slice's three timing views (the top is timed against them in the
sign-off form of its constraints) and the restricted list of the build. A missing input
stops it with the file's name, and it writes nothing outside its own folder. Every
layout and timing step runs in its own session on 4 threads, and ``make
views-readback`` then reads each view back with the tool that uses it into
``build/views/readback/readback.log``.

The views below were made in a clean clone of the release commit 260c823, right after
``make signoff`` had rebuilt both levels there (*Closure at the RTL-freeze outline*).
From an empty folder the two targets took 233 s together. The input databases have the
same digests as those of the project's release runs, and every view but the GDS equals,
byte for byte, the one made from the project's own build. The two GDS files have the
same size and differ in their time stamps only, since each rebuild writes the GDS anew.

Views
-----

.. list-table::
   :header-rows: 1

   * - File
     - Content
     - Bytes
   * - ``stats_engine.gds``
     - the top merged with the four slices and the cell layouts, copied as the flow
       wrote it; the SRAM macros have no layout in the kit and stay empty cells
     - 95,016,688
   * - ``stats_engine.lef``
     - outline, 371 signal pins, VDD and VSS as the M8 and M9 straps, obstructions
       on M1 to M9
     - 96,198
   * - ``stats_engine_{slow,typical,fast}.lib``
     - functional-mode timing model, one corner each
     - 959,963 / 983,140 / 974,683
   * - ``stats_engine_{func,shift}_{slow,typical,fast}.sdc``
     - constraints with every value resolved, one file a mode and corner
     - 163,610 to 173,595
   * - ``stats_engine.v``, ``stats_slice.v``
     - routed netlists with scan, without fillers and taps
     - 1,950,968 / 2,089,042
   * - ``stats_engine_supplies.v``, ``stats_slice_supplies.v``
     - every cell with its supply pins, for LVS
     - 31,258,022 / 4,393,268
   * - ``stats_engine.spef``, ``stats_slice.spef``
     - extracted parasitics of each level
     - 24,293,866 / 17,981,325
   * - ``stats_engine_scan.def``, ``stats_slice_scan.def``
     - scan chains as ScanDEF
     - 266,628 / 387,005
   * - ``stats_engine_scan.txt``, ``stats_slice_scan.txt``
     - scan chains as a table
     - 1,746 / 336
   * - ``restricted_cells.tcl``, ``restricted_dont_use.txt``
     - the script that builds the restricted list, and the list of this build
     - 8,733 / 7,512
   * - ``MANIFEST.txt``
     - the checkout, the inputs and every view with its sha256, written by the target
     - 4,667

How the views are made
----------------------

The Liberty views are written from the routed netlists of both levels, linked as one
design with both SPEF files, under the functional constraints of the corner without
their driving cell. We first wrote the model over the slices' own timing views instead.
It agreed with the flat timing on the top's own ports but missed it by 10.3 ps on
``scan_out[0]`` (setup) and 8.3 ps on ``scan_in[0]`` (hold), the two paths that pass a
slice. Linked from the netlists, every compared path is within 3.9 ps (2.4 ps on the
first build of the views, at commit 1aec8f5).

The timer writes the model's setup and hold arcs with the constraints' derates in them,
but its clock-to-output and clock tree arcs nominal. On the first build of the views,
a read-back with the derates on the flat side alone put every output path 24 to 34 ps
apart at the slow corner (``upd0_ready`` setup 241.5 ps through the model against
208.3 ps flat), while the inputs agreed within 2 ps. With the project's 5% cell and
wire derates set on both sides the two agree, so the model is
meant for a timer that derates cell delays as our constraints do. Each header says so,
and marks the slow and fast views as estimates, since the SRAM macros have typical
figures only.

The constraints keep the port budgets relative to one register of the built tree, the
one nearest the mean clock arrival. That register differs by corner, so each corner has
its own file, resolved on the top as sign-off times it:

.. list-table::
   :header-rows: 1

   * - Corner
     - core_clk reference
     - reg_clk reference
   * - slow
     - ``u_command.cnt_rsp_packets[8]$_DFF_P_/CLK``
     - ``u_reg_reset.rst_n$_DFF_P_/CLK``
   * - typical
     - ``u_command.cnt_rsp_packets[3]$_DFF_P_/CLK``
     - ``u_reg_reset.u_sync.stage[1]$_DFF_P_/CLK``
   * - fast
     - ``u_csr.u_core_regs.drop_count[1][6]$_DFFE_PP_/CLK``
     - ``u_csr.u_reg_side.csr_rdata[18]$_DFF_P_/CLK``

The written files source nothing and hold the sign-off form of the scan enable
(``set_case_analysis 0`` in functional mode, 1 in shift mode, without the layout flow's
false path). The target checks both and stops otherwise.

The platform's extraction rules hold one RC model, with no minimum or maximum table, so
each level is extracted once and its SPEF serves the slow, typical and fast corners.

The abstract keeps the pins as the database places them (update ports on the west edge
on M4, export and register ports on the east edge on M4, clocks, resets and scan on the
south edge on M5). Each routing layer from M1 to M9 is covered over the whole block but
for the pin shapes, each cut out with the layer's minimum spacing around it. The
supply pins are the 32 M8 straps of each rail and the 64 (VDD) and 65 (VSS) M9 straps.

The scan chains are traced from each scan input through the flops' SI pins, and at the
top through the slice chain that a chain enters:

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Length
     - Path
   * - 0 to 15
     - core_clk
     - 1,170 each
     - chain ``i mod 4`` of slice ``i / 4``
   * - 16, 18
     - core_clk
     - 853 each
     - top flops, output inverted
   * - 17, 19
     - core_clk
     - 854 each
     - top flops
   * - 20
     - reg_clk
     - 105
     - top flops, output inverted

Together they hold 22,239 bits, the 3,519 scan flops of the top and 4,680 in each slice.

Read-back
---------

All checks of ``make views-readback`` passed. Some lines of the log::

   abstract: pins upd: west M4
   abstract: supply shapes VDD M8 32, VDD M9 64, VSS M8 32, VSS M9 65
   abstract: obstruction M4 595 rectangles, open 2.52 um2 (pins 0.65 um2)
   netlist logical: linked, top 16082 cells (0 fillers and taps), four slices 64256 cells (0 fillers and taps), 22239 scan flops against 22239 chain bits: pass
   scan stats_engine: 21 chains read onto the database, partitions core_clk, reg_clk: pass
   constraints func  slow    on the top as signed off: setup    59.4 ps (TNS 0.0), hold   34.8 ps (TNS 0.0), project's own 59.38 / 34.75 ps: pass
   timing model slow: largest difference 3.3 ps against flat timing (limit 5.0 ps): pass

.. list-table::
   :header-rows: 1

   * - View
     - Read by
     - Result
   * - abstract
     - layout tool, under a chip netlist that places the block and ties every port
       of its netlist
     - every port linked to a pin of the same direction; no obstruction touches a pin;
       uncovered area 2.52 um2 on M4 and 0.37 um2 on M5, pins and their spacing only
   * - netlists
     - layout tool, both levels linked as one design
     - 16,082 top cells and 64,256 in the slices; with supplies 467,991 and 174,920,
       fillers and taps included; 22,239 scan flops, as many as the chains' bits
   * - ScanDEF
     - layout tool, onto each level's own database
     - 4 and 21 chains, every flop and slice name found
   * - constraints
     - timer, on the top as signed off and on the flat netlists with SPEF, read alone
     - same setup and hold slack as the project's constraints to 0.05 ps in both modes
       at slow and fast (func: +59.4 and +34.8 ps at slow, +239.1 and +11.1 ps at fast);
       nothing unconstrained on the flat netlists
   * - timing models
     - timer, against the flat timing of the netlists with SPEF on 16 port paths
     - largest difference 3.3 ps at slow, 3.9 ps at typical and 3.2 ps at fast;
       limit 5 ps

Each check was seen to fail once on a bad input, on the first build of the views:

- a model without the derates in its setup and hold arcs, 34.2 ps from the flat timing;
- an abstract with ``upd0_valid`` moved to the east edge and no M6 obstruction;
- an abstract with a 10 um square of M3 left open (100 um2 beyond the pins);
- a scan table one bit longer than the netlists;
- a ScanDEF that names a flop which does not exist;
- the fast corner's constraints read at the slow corner (hold +21.48 against +20.04 ps);
- constraints without output delays on the flat netlists (190 outputs unconstrained);
- constraints written in the layout flow's form of the scan enable.

OpenSTA also reads the slow and fast models without a message.

What was not checked
--------------------

No chip-level router was run against the abstract, and the copied GDS was not read
back, since it is the file that sign-off checks, with the same digest. The ScanDEF was
read by the layout tool only, as no test tool is installed. The models cover the
functional mode only, so ``scan_en`` has no arc in them and the shift mode has no
model. The bounds between core_clk and reg_clk are not part of the models. The
constraints of the typical corner were read back only in writing the typical model,
not on their own. The comparison with the flat timing is that of the timer's own
read-back; the sign-off command does not judge these views.
