Runs
====

One row for each run that decided something, failed runs included. Timing is the
worst of the slow and fast corners unless the row says otherwise; routed figures are
on extracted parasitics. Markers are the router's own unless marked as sign-off's.
Each record named in the first column holds the cause, the fix and the report lines.

.. list-table::
   :header-rows: 1

   * - Run (record)
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC markers
     - Area
   * - slice trial netlist (placement)
     - 3e58e2b
     - place
     - +38.1
     - 0
     - +25.7
     - 0 (21 edges over the adjustment)
     - \-
     - 4,957 um2
   * - top trial netlist (placement)
     - eb16e73
     - place
     - +67.4
     - 0
     - +34.0
     - 0 (36 edges over the adjustment)
     - \-
     - \-
   * - slice run 1 (slice_route)
     - 3e58e2b
     - detailed route, stopped
     - +46.3 (global route)
     - 0
     - +10.7
     - 0
     - 1,001
     - 5,092 um2
   * - slice run 2 (slice_route)
     - 3e58e2b
     - detailed route, stopped
     - +30.3 (global route)
     - 0
     - +11.4
     - 0
     - 49
     - \-
   * - slice run 3 (slice_route, slice_clock)
     - 866282e
     - GDS
     - +42.9
     - 0
     - +8.6
     - 0
     - 0
     - 5,115 um2
   * - slice run 4, M5 straps at 2.7 um (slice_route)
     - ee44f40
     - GDS
     - +53.6
     - 0
     - +6.7
     - 0
     - 0
     - 5,131 um2
   * - slice sign-off 1 (slice_signoff)
     - 866282e
     - sign-off, FAIL (ir, gatesim, record)
     - +49.2
     - 0
     - +8.2
     - \-
     - 0
     - \-
   * - slice sign-off 2 (slice_signoff)
     - 136465b
     - sign-off, FAIL (gatesim)
     - +62.9
     - 0
     - +6.9
     - \-
     - 0
     - 53.3%
   * - top clock run 1 (top_clock_tree)
     - 36b43b6
     - clock tree
     - -849.4
     - -83,367
     - -82.8
     - \-
     - \-
     - \-
   * - top trial A (top_route)
     - 4664123
     - detailed route, stopped
     - +50.3 (global route)
     - 0
     - +7.7
     - 0
     - 7,937
     - \-
   * - top trial B (top_route)
     - 0f1c73a
     - route
     - +55.7
     - 0
     - +8.3
     - 0
     - 0
     - 43,935 um2
   * - top run 1 (top_route)
     - 82fa450
     - detailed route, stopped
     - -5.3 (global route)
     - -9.7
     - +9.4
     - 0
     - 20
     - \-
   * - top run 2 (top_route)
     - 28f2b58
     - GDS
     - +31.6
     - 0
     - +7.9
     - 0
     - 0 (2,206 M6 shapes off the reserved tracks)
     - \-
   * - top run 3 (top_route)
     - dd85406
     - detailed route, stopped
     - \-
     - \-
     - \-
     - 0
     - 14,288
     - \-
   * - top run 4 (top_route, top_clock_tree)
     - dd85406
     - GDS
     - +32.1
     - 0
     - +9.7
     - 0
     - 0 (368 sign-off)
     - 43,963 um2
   * - top run 5 (top_route, top_clock_tree)
     - 203f308
     - GDS, sign-off FAIL (ir)
     - +31.0 (sign-off +42.2)
     - 0
     - +8.7 (sign-off +10.3)
     - 0
     - 0
     - 43,894 um2

   * - slice sign-off 3 (slice_signoff)
     - 33ce7d6
     - sign-off, PASS
     - +62.9
     - 0
     - +6.9
     - \-
     - 0
     - 53.3%
   * - top sign-off 1 (top_signoff)
     - 3340e9b
     - sign-off, FAIL (ir, drc, levels, record)
     - +42.2
     - 0
     - +10.3
     - \-
     - 295 (deck)
     - 75.3%
   * - top sign-off 2, mesh at 5.4 um (top_signoff)
     - 24ca9fa
     - sign-off, open (ir, record)
     - +47.9
     - 0
     - +4.0
     - \-
     - 0
     - 75.3%
   * - slice sign-off 4, pin pieces (slice_signoff)
     - e7f8167
     - sign-off, PASS
     - +62.9
     - 0
     - +6.9
     - \-
     - 0
     - 53.3%
   * - top sign-off 3, FIFO straps (top_signoff)
     - 99f34cb
     - sign-off, FAIL (record's own pending row)
     - +38.9
     - 0
     - +9.1
     - \-
     - 0
     - \-
   * - top sign-off 4 (top_signoff)
     - 83129b9
     - sign-off, PASS
     - +38.9
     - 0
     - +9.1
     - \-
     - 0
     - \-
   * - make signoff from a clean checkout, both levels (top_signoff)
     - 811842d
     - sign-off, PASS (slice and top)
     - +38.9 (top), +62.9 (slice)
     - 0
     - +9.1 (top), +6.9 (slice)
     - \-
     - 0
     - \-
   * - slice at 131.60 um, flow (outline_closure)
     - 1aec8f5
     - GDS
     - +65.8
     - 0
     - +9.5
     - 0
     - 0
     - 51.9%
   * - top at 349.44 um, first global route (outline_closure)
     - 1aec8f5, before the scan enable change
     - global route, stopped
     - -85.6
     - -233
     - +14.2
     - 0
     - \-
     - \-
   * - slice sign-off at 131.60 um, first run (outline_closure)
     - 1aec8f5
     - sign-off, FAIL (record)
     - +71.3
     - 0
     - +10.2
     - \-
     - 0
     - 51.9%
   * - top sign-off at 349.44 um, first run (outline_closure)
     - 1aec8f5
     - sign-off, FAIL (routing, levels, record)
     - +50.6
     - 0
     - +6.0
     - \-
     - 6 (sign-off's routing check)
     - 61,054 um2 die
   * - slice release run (outline_closure)
     - 3ae7d26
     - sign-off --release, PASS
     - +71.3
     - 0
     - +10.2
     - \-
     - 0
     - 51.9%
   * - top release run 1 (outline_closure)
     - 3ae7d26
     - sign-off --release, FAIL (record)
     - +70.0
     - 0
     - +10.4
     - \-
     - 0
     - 61,054 um2 die
   * - top release run 2 (outline_closure)
     - 260c823
     - sign-off --release, PASS
     - +70.0
     - 0
     - +10.4
     - \-
     - 0
     - 61,054 um2 die
   * - make signoff from a clean checkout, both levels (outline_closure)
     - 260c823
     - sign-off, PASS (slice and top)
     - +70.0 (top), +71.3 (slice)
     - 0
     - +10.4 (top), +10.2 (slice)
     - \-
     - 0
     - \-
   * - slice and top release runs again, with the locked list of open items (release_1_1_eco)
     - adbcf9b
     - sign-off --release, PASS (slice 29, top 30 checks)
     - +71.3 (slice), +70.0 (top)
     - 0
     - +10.2 (slice), +10.4 (top)
     - \-
     - 0
     - \-
   * - release 1.1 ECO stage (release_1_1_eco)
     - ae0c62b
     - ECO, routed and filled
     - +54.3 (flow's report)
     - 0
     - +10.2 (flow's report)
     - \-
     - 0 (65 in the router's first pass)
     - 92 cells added, 13 removed
   * - release 1.1 ECO, first whole sign-off run (release_1_1_eco)
     - d0333cb
     - sign-off, FAIL (record)
     - +68.8
     - 0
     - +9.1
     - \-
     - 0
     - 2,340.4 um2 cells
   * - slice release run once more, after a dry run of make signoff emptied its folder (release_1_1_eco)
     - acfed7d
     - sign-off --release, PASS (29 checks)
     - +71.3
     - 0
     - +10.2
     - \-
     - 0
     - 51.9%
   * - release 1.1 ECO release run 1 (release_1_1_eco)
     - 0dd87c4
     - sign-off --release, FAIL (levels, record: started without the slice's report)
     - +68.8
     - 0
     - +9.1
     - \-
     - 0
     - \-
   * - release 1.1 ECO release run 2 (release_1_1_eco)
     - 0dd87c4
     - sign-off --release, PASS (31 checks)
     - +68.8
     - 0
     - +9.1
     - \-
     - 0
     - 2,340.4 um2 cells
   * - make signoff from a clean checkout, three configurations (release_1_1_eco)
     - acfed7d
     - sign-off, PASS (slice, top and ECO)
     - +68.8 (ECO), +70.0 (top), +71.3 (slice)
     - 0
     - +9.1 (ECO), +10.4 (top), +10.2 (slice)
     - \-
     - 0
     - \-
   * - release 2.0 baseline, slice, only the clock changed (release_2_0)
     - ee5fa87
     - GDS; sign-off stopped after a frozen failure (394 pins moved, 23 out of order)
     - +26.2
     - 0
     - +8.0
     - 0
     - 0
     - \-
   * - release 2.0 baseline, top (release_2_0)
     - ee5fa87
     - GDS
     - +12.4
     - 0
     - +7.3
     - 0
     - 0
     - \-
   * - release 2.0 attempt 1, slice: release 1.0's pins, spare cells (release_2_0)
     - b0113e7
     - sign-off, FAIL (record only, no row yet)
     - +52.7
     - 0
     - +9.8
     - 0
     - 0
     - 52.4%
   * - release 2.0 attempt 1, top (release_2_0)
     - b0113e7
     - GDS
     - -10.9 (gate enable from exp_tready)
     - -10.9
     - +9.3
     - 0
     - 0
     - \-
   * - release 2.0 attempt 1b, top: clock gate copies, dropped (release_2_0)
     - not committed
     - clock tree
     - -59.7
     - -326.2
     - +7.3
     - \-
     - \-
     - \-
   * - release 2.0 attempt 2, top: export output gates (RTL patch) (release_2_0)
     - 08c8e6f
     - GDS; sign-off of every check but levels and record, PASS (29)
     - +23.7
     - 0
     - +5.1
     - 0
     - 0
     - 2,380.6 um2 cells
   * - release 2.0 slice release run (release_2_0)
     - cbaad4b
     - sign-off --release, PASS (30 checks)
     - +52.7
     - 0
     - +9.8
     - \-
     - 0
     - 52.4%
   * - release 2.0 top release run (release_2_0)
     - 8a20b29
     - sign-off --release, PASS (31 checks)
     - +23.7
     - 0
     - +5.1
     - \-
     - 0
     - 2,380.6 um2 cells
   * - release 1.0 slice, top and release 1.1 ECO release runs again (release_2_0)
     - 147bd95 and later, sources unchanged
     - sign-off --release, PASS (29, 30 and 31 checks)
     - +71.3, +70.0, +68.8
     - 0
     - +10.2, +10.4, +9.1
     - \-
     - 0
     - \-
   * - make signoff from a clean checkout, five configurations (release_2_0)
     - 29813ab
     - sign-off, PASS (both slices, both tops and the ECO)
     - +23.7 (2.0 top), +52.7 (2.0 slice), +70.0, +71.3, +68.8
     - 0
     - +5.1 (2.0 top), +9.8 (2.0 slice), +10.4, +10.2, +9.1
     - \-
     - 0
     - \-
   * - release 2.1 ECO stage, all touched nets routed from scratch (release_2_1_eco)
     - not committed (the stage before b561d5c)
     - eco, route
     - +14.0 (flow)
     - 0
     - +3.9 (flow)
     - 0
     - 0
     - no cell added; M1 to M7 changed
   * - release 2.1 ECO stage, nets that gain a pin keep their wires, new wires on M2 to M4 (release_2_1_eco)
     - b561d5c
     - eco, route
     - +14.0 (flow)
     - 0
     - +3.9 (flow)
     - 0
     - 0
     - no cell added; M1 to M6 changed, V6 and up kept
   * - release 2.1 equivalence, synthesis stages alone as hints (release_2_1_eco)
     - b561d5c
     - eqcheck, INCONCLUSIVE
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - release 2.1 first whole sign-off run (release_2_1_eco)
     - 69e7eb5
     - stopped after frozen failed on excepted names that match no change
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - release 2.1 ECO release run (release_2_1_eco)
     - e35189f
     - sign-off --release, PASS (31 checks)
     - +23.7
     - 0
     - +5.1
     - \-
     - 0
     - 2,380.6 um2 cells, 0 added
   * - release 1.0 slice and top, 1.1 ECO, 2.0 slice and top release runs again (release_2_1_eco)
     - 4528ab4, sources of these releases unchanged
     - sign-off --release, PASS (29, 30, 31, 30 and 31 checks)
     - +71.3, +70.0, +68.8, +52.7, +23.7
     - 0
     - +10.2, +10.4, +9.1, +9.8, +5.1
     - \-
     - 0
     - \-
   * - make signoff from a clean checkout, six configurations (release_2_1_eco)
     - 997d313
     - sign-off, PASS (both slices of each release, the three tops and both ECOs), 90.3 minutes
     - +23.7 (2.1 top), +23.7 (2.0 top), +52.7 (2.0 slice), +70.0, +71.3, +68.8
     - 0
     - +5.1 (2.1 top), +5.1 (2.0 top), +9.8 (2.0 slice), +10.4, +10.2, +9.1
     - \-
     - 0
     - release 1.0 and 2.0 databases equal their digests; own checks 11 of 11 on each top
   * - release 3.0 baseline top: release 2.1's netlist, release 2.0's scripts (release_3_0)
     - 0b52eb7
     - sign-off --only power,slack: 378.57 mW
     - +31.0
     - 0
     - +2.1
     - \-
     - \-
     - \-
   * - release 3.0 slice attempt 1, gates with a 30 ps macro tap (release_3_0)
     - 0b52eb7
     - sign-off, FAIL (bench: planted upsets wait for a write clock edge in the model); 35.50 mW
     - +36.3
     - 0
     - +11.1
     - \-
     - 0
     - 2,868.2 um2 cells
   * - release 3.0 slice attempt 2, macro tap 35 ps (release_3_0)
     - 0b52eb7
     - routed, flow's extraction
     - +38.7
     - 0
     - +11.1
     - \-
     - 0
     - \-
   * - release 3.0 top, hold repair settings, five runs (release_3_0)
     - 280b613
     - routed, flow's extraction
     - +22.7 to +5.4
     - 0
     - +6.6 to +13.3
     - \-
     - 0
     - \-
   * - release 3.0 top, kept layout, first whole sign-off run (release_3_0)
     - 280b613
     - sign-off, FAIL (levels and record only); 170.2 mW
     - +33.2
     - 0
     - +8.4
     - \-
     - 0
     - 2,355.2 um2 cells
   * - release 3.0 slice record and release runs (release_3_0)
     - f099495
     - sign-off --record PASS (29 checks), --release PASS (30 checks); 35.62 mW
     - +44.9
     - 0
     - +9.8
     - \-
     - 0
     - 2,864.8 um2 cells
   * - release 3.0 top record and release runs (release_3_0)
     - dbf4d06
     - sign-off --record PASS (30 checks), --release PASS (31 checks); 170.7 mW
     - +33.2
     - 0
     - +8.4
     - \-
     - 0
     - 2,355.2 um2 cells
   * - release 3.0 power of the export test, both levels (release_3_0)
     - dbf4d06
     - sign-off --only power: slice 34.57 mW, block 168.09 mW (estimates)
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - make signoff from a clean checkout, eight configurations (release_3_0)
     - dbf4d06
     - sign-off, PASS on seven; release 2.0's top killed for lack of memory, PASS (30 checks) when run again alone; 154.6 minutes, make exit 2
     - +33.2 (3.0 top), +44.9 (3.0 slice), older releases as released
     - 0
     - +8.4 (3.0 top), +9.8 (3.0 slice)
     - \-
     - 0
     - release 1.0 and 2.0 databases equal their digests, release 3.0's equal the project's; own checks 11 of 11 on each top
   * - queue depth probe, release 3.0's RTL at depths 16 and 4 (queue_depth_probe)
     - 56d0016
     - RTL simulation, BENCH PASS at both depths: a single stream 1.000 a cycle; 113 and 49 updates taken under the hammer up to and including the edge of the first stall
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - release 3.0 scan enable mode, slice, first release run (release_3_0_scan_enable)
     - 56d0016, the new mode uncommitted
     - sign-off --release, FAIL on record only (timed endpoints 36,046 against 20,790)
     - +44.9
     - 0
     - +9.8
     - \-
     - 0
     - \-
   * - release 3.0 scan enable mode, record runs (release_3_0_scan_enable)
     - 13bf0ac, the new mode uncommitted
     - sign-off --record, rows written; slice FAIL on lock (a frozen SDC's comment, edit taken back), top FAIL on crossings (resets unlisted in the new mode) and levels
     - +44.9 (slice), +33.2 (top)
     - 0
     - +9.8 (slice), +8.4 (top)
     - \-
     - 0
     - \-
   * - release 3.0 scan enable mode, release runs (release_3_0_scan_enable)
     - 59635ef
     - sign-off --release PASS, slice 30 checks, top 31; enable paths setup +7,426.0 / +6,350.5 ps, hold +18.3 / +45.5 ps
     - +44.9 (slice), +33.2 (top)
     - 0
     - +9.8 (slice), +8.4 (top)
     - \-
     - 0
     - \-
   * - make signoff-3.0 from a clean checkout, with the scan enable mode (release_3_0_scan_enable)
     - 526f312
     - sign-off PASS on both levels (29 and 30 checks, lock N/A outside the project), own checks 11 of 11; 5,473 s, make exit 0
     - +44.9 (slice), +33.2 (top)
     - 0
     - +9.8 (slice), +8.4 (top)
     - \-
     - 0
     - releases 1.0, 2.0 and 3.0 databases equal their digests

``signoff.csv`` holds the main figures of the last recorded sign-off run of each level,
which the sign-off command compares each new run with.
