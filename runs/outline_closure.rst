Closure at the RTL-freeze outline
=================================

The slice was first built at 128.52 x 76.80 um, where the routed slice came out 53.3%
utilized against the 52% target. The specification derives the RTL-freeze outline from
that layout (section RTL freeze): 5,131 um2 of cells, taps and macros at 52% need a
9,867 um2 core, which with 280 rows (75.6 um) is 130.52 um wide, so the slice die is
131.60 x 76.80 um. The locked limits now hold that outline as a goal at both levels.
This record follows both levels from the new outline to sign-off.

.. image:: outline_top_place.png
   :width: 700

The top's placement. Update buses enter on the west channel between the west slices,
go through the port stages and profile lookups beside the profile SRAMs, and the
crossbar sends them on to the four slices. The export merge sits beside the two FIFO
halves, and the output stage runs along the south edge of the south-east slice to the
east pins. The register port is in the middle of the spine, below the north-east
slice's pins.

.. image:: outline_slice_place.png
   :width: 700

The slice's placement. Its pins are on the east edge, where the input queues take
most of the area. The bank pipelines run west into the channels between each bank's
two macro columns, and the scanner and record packer sit between the queues and the
banks.

Slice at 131.60 um
------------------

Only ``die_width`` changed in the slice's floorplan. The macro columns are placed from
the core's west edge, the M5 straps keep their offset from the macros, and the pins,
taps and reserved M6 tracks follow the width through the scripts' queries. The 3.08 um
went to the logic at the east end. The slice's ``scan_done`` output was removed at the
same time (design review R16), which took one register and its compare.

Timing improved a little at every stage, and the detailed route ended with no marker.
The floorplan check now judges the routed slice, since the clock tree and hold repair
add about 1.6 points after placement::

   ok   utilization            51.9% of the core (target 51.5 to 52.5%)
   ok   reserved_m6_tracks     400 of 400 reserved tracks free (at least 217), 0 own tracks on reserved positions
   ok   scan_chains            4 of 4 chains run from scan_in to scan_out (target 4), 4680 of 4680 scan flops on them

The earlier layout's placement (``tests/cases/floorplan_util_high.def.gz``) is refused::

   MISS utilization            53.3% of the core (target 51.5 to 52.5%)

Top: scan enable at the functional clock
----------------------------------------

The top's outline follows the slice abstract: 349.44 x 174.72 um (61,054 um2, against
a goal of at most 61,660 um2), with the spine at 70.04 um and 9.984 um between north and
south slices. Its first global route stopped on four paths from ``scan_en`` into the
slices' ``scan_en`` pins::

   global_route: slow  setup   -85.6 tns    -233.2 hold    27.0 tns       0.0
   Error: pnr_top_stage.tcl, 22 global route ends at setup -85.6 ps and hold 14.2 ps, short of -19.0 and -5.0

The layout flow leaves ``scan_en`` free in the functional constraints so that shift
paths get hold repair, and it therefore also timed the enable's setup at 952 ps. That
is no requirement, because the enable changes only in shift mode, where sign-off times
it at 100 MHz, and sign-off's functional mode holds it low by case analysis. The wider
slices put the top's registers about 35 ps later (latency 165 to 484 ps against 180 to
449 ps before) while the input budget counts from their mean arrival, and the buffer
chain to the four slice pins no longer fitted. The functional constraints now drop the
enable's setup where the flow frees it (``set_false_path -setup -from scan_en``, with
its reason beside it). The next route ended at +39.4 ps and +9.0 ps.

The top's feed points were written again from the new grid and came out the same (270
on each rail), since the bump array gains no row or column on the 6 um wider die.

First sign-off runs
-------------------

Both runs were made on commit 1aec8f5 in a separate checkout of that commit, so the lock
check had nothing to compare there.

The slice passed 27 checks and failed only the record, whose areas had changed with the
outline::

   PASS  slack        36 of 36 items passed, 116 s
   PASS  ir           2 of 2 items passed, 1273 s
   PASS  goals        2 of 2 items passed, 0 s
   FAIL  record       18 of 20 items passed, 0 s
           fail core_area_um2: 9867.2, recorded as 9634.5 (within 193)
           fail die_area_um2: 10107, recorded as 9870.3 (within 197)

The top passed 26 checks. Besides its record and the levels check, which follows the
slice's verdict, routing found six end-of-line keep-out markers on M4::

   FAIL  routing      5 of 6 items passed, 833 s
           fail rules/Lef58EolKeepOut/M4: 6 in .../routing/violations.txt: _03624_ and inst:u_slice3 at 211.062 102.864 um, _03624_ and inst:u_slice3 at 211.062 102.888 um, _03836_ and inst:u_slice2 at 211.062 16.080 um and 3 more

All six are at ``rec_data[27]`` of slices 0, 2 and 3, 0.3 um inside the slice edge. The
slice abstract keeps the shapes within 0.3 um of the pin edge as drawn and joins a pin's
own wire to the pin, but beyond that band it uses grown shapes. At ``rec_data[27]`` the
slice's M4 wire runs straight on past the band, so the pin's inner end met a grown
obstruction end to end, and the top's checker reads that end as a line end with an
obstruction in its keep-out (48 nm forward on M4). In the merged GDS the same net's wire
continues there. The abstract now notches the grown shapes at such a pin end, 54 nm deep
and 25 nm wider than the wire on each side (commit bad27cf). No other net's wire fits
into the notch beside the pin's end. The new abstract has 28 such notches, and sign-off's
routing check on the top rebuilt with it passed 6 of 6.

Release runs
------------

With the notched abstract, the top's scan enable change and the testbench changes of
R17 and R18 in, both levels were run with ``signoff run --release`` in the project's own
folder, so the lock check compared the limits too. The slice (commit 3ae7d26) ended::

   PASS  mutants      2 of 2 items passed, 1204 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS stats_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The top's first release run (same commit) passed every check but the record, since the
notched abstract had moved its setup slack by more than the record allows::

   FAIL  record       20 of 21 items passed, 0 s
           fail setup_slack_ns: 0.070006, recorded as 0.05062 (within 0.019)
   SIGNOFF FAIL stats_engine (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, rebuilt, faults

Both levels' rows of ``runs/signoff.csv`` were written from the release runs (commit
260c823), and the top was run again on that commit::

   PASS  ir           2 of 2 items passed, 1405 s
   PASS  drc          3 of 3 items passed, 2062 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS stats_engine: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The top's worst setup path is now the export merge into the FIFO macros' write data
(+70.0 ps at SS, a typical-only macro view, so an estimate), and its worst hold is
+10.4 ps at FF. Mutants: the slice catches 30 of 30 and 20 of 20, the top 29 of 30 and
19 of 20. The two top survivors are the credit-reload mutants that the verification
document explains. The DRC deck ran on 36 of the slice's 112 windows and 126 of the
top's 630, as sign-off samples them, and 24,330 and 87,470 markers in rules that stock
blocks break too were not judged.

``make own-checks`` on the release runs' data::

   pass  flat-timing
         func  SS setup WNS     56.7 ps TNS        0.0 ps   hold WNS     34.2 ps TNS        0.0 ps   ok
         func  FF setup WNS    220.0 ps TNS        0.0 ps   hold WNS     10.5 ps TNS        0.0 ps   ok
   pass  slice-utilization
         ok   utilization            51.9% of the core (target 51.5 to 52.5%)
   pass  ir-split
         PASS: every rail 1.157% (stats_slice 0.373 + stats_engine 0.784), limit 2.0%
   own checks on the final data: 11 passed, 0 failed

Rebuild from a clean checkout
-----------------------------

``make signoff`` ran in a clean clone of commit 260c823, outside the project folder, while
the top's second release run and CI shared the machine. It took 6,208 s (103 minutes)
and ended::

   stats_slice: SIGNOFF PASS stats_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   stats_engine: SIGNOFF PASS stats_engine: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   own checks on the final data: 11 passed, 0 failed

The lock check had nothing to compare in the clone. The final DEFs of both levels equal
those of the project's build byte for byte, and so do the final databases (the same
digests in the views' manifest). The merged GDS files have the same size and differ in
1,158 bytes, the first of them in the library header's dates. ``make views`` and ``make
views-readback`` then ran in the same clone (the *Hand-off views* record).

Before and after
----------------

The earlier outline's figures are those of its last recorded sign-off runs (slice
commit e7f8167, top commit 83129b9).

.. list-table::
   :header-rows: 1

   * - Item
     - Earlier outline
     - First runs, 1aec8f5
     - Release runs
   * - Slice die
     - 128.52 x 76.80 um (9,870 um2)
     - 131.60 x 76.80 um (10,107 um2)
     - 131.60 x 76.80 um
   * - Slice utilization, routed
     - 53.3%
     - 51.9%
     - 51.9%
   * - Slice setup at SS, hold
     - +62.9 ps, +6.9 ps
     - +71.3 ps, +10.2 ps
     - +71.3 ps, +10.2 ps
   * - Slice IR drop VDD, VSS
     - 0.36%, 0.33%
     - 0.37%, 0.35%
     - 0.37%, 0.35%
   * - Top die
     - 343.296 x 171.648 um (58,926 um2)
     - 349.44 x 174.72 um (61,054 um2)
     - 349.44 x 174.72 um
   * - Top setup at SS, hold
     - +38.9 ps, +9.1 ps
     - +50.6 ps, +6.0 ps
     - +70.0 ps, +10.4 ps
   * - Top IR drop VDD, VSS
     - 0.76%, 0.84%
     - 0.68%, 0.78%
     - 0.68%, 0.78%
   * - Top routing markers (sign-off)
     - 0
     - 6
     - 0
   * - Power at TT (top, slices included)
     - 331.8 mW
     - 331.5 mW
     - 331.8 mW
   * - Surviving mutants (slice, top)
     - 2, 3
     - 2, 3
     - 0, 2

The setup margin grew at both levels. The slice's extra 3.08 um all went to the logic
beside the pins, which gave placement room around the queues without lengthening the
bank channels, where the S5 loop lies, and the loop stays the slice's worst path. At the
top the worst path at the earlier outline came from ``exp_tready`` (+38.9 ps). The
wider slices and the notched abstract gave the spine a new placement, and the worst
path is now the export merge into the FIFO write data (+70.0 ps).

Pictures
--------

.. image:: outline_slice_route.png
   :width: 600

.. image:: outline_top_route.png
   :width: 600

The global-route congestion maps, drawn by running the global router again on the
database that routing starts from (10 rip-up passes, so they keep some overflow that the
flow's own route removes). Macros and slices read as full, since the router counts their
obstructions as used tracks.

.. image:: outline_slice_congestion.png
   :width: 600

.. image:: outline_top_congestion.png
   :width: 600

The slice's map is fullest in the bank channels and in the strip of rows between the
upper and lower macros, where the bank pipelines run east to the queues. The flow's own
global route put the tightest spot there, over bank 1's copy B column at mid-height, at
107% of what detailed routing can fill over 0.7% of the die, and detailed routing ended
with no marker. The top's map is fullest in the spine around the register port, along the
FIFO column, and in the strip south of slice 2 where the export output stage runs to the
east pins.

Not checked
-----------

The DRC deck judged only its sampled windows, and the markers in rules that stock blocks
break too. The SRAM macros have typical-only views, so the top's worst setup path, the
power and the IR drop are estimates. The flat timing of the own checks reads the top's
worst setup as +56.7 ps against sign-off's +70.0 ps, since sign-off times the top over
the slice's Liberty views and the own check over both netlists. Both pass, and the
smaller figure is the one to keep in view. The GDS files of the clean rebuild were
compared byte for byte only, not by layout.
