Slice routing: macro pin access
===============================

.. image:: slice_route.png
   :width: 640

The slice routes M2 to M6 on its own M6 track grid, which leaves out every third
track for the top. Global routing ended without overflow on all runs below. A
few gcell edges went over the 20% layer adjustment but none over the real track
count::

   [INFO GRT-9010] 19 gcell edges exceed the adjusted capacity by 19 tracks; all have free tracks.
   [INFO GRT-9011] Tightest area (44.5, 17.1) (46.7, 19.4) um: 105% of what detailed routing can fill; 0.4% of the die is above 100%.

The tightest gcells are at the macro pin columns, where the island nets turn onto the
pins. Detailed routing did not close at first.

Run 1: markers at copy A of bank 0
----------------------------------

The first detailed route stopped after seven rounds with 1,001 markers. Of these, 954
were M4 spacing, end-of-line and corner markers at x = 8.85 to 8.90 um, the pin edge
of the two copy A macros of bank 0::

   violation type: Corner Spacing
       srcs: net:_04684_ net:VDD
       bbox = (8.8520, 0.9360) - (8.8690, 0.9600) on Layer M4

The macro pins are 24 nm squares on the M4 edge, and the macro's own M4 supply bars
start 24 nm inside them. An M5 track ran right over those pins, so the router came
down onto them by a via whose M4 enclosure reached the bars. Six more markers were
M1 to M3 spacing between the obstructions of bank 0 copy B and bank 1 copy A, which
stood 10 nm apart after snapping to sites.

Run 2 and 3: columns placed by the M5 tracks
--------------------------------------------

The floorplan now moves each macro column by whole sites, and the islands stand
0.216 um apart. With every pin kept at least 10 nm clear of an M5 track (run 2), 49
markers were left, all shorts and spacing to the supply bars at the copy B pins, where
the nearest M5 tracks were 12 nm outside and inside the pins. In run 1 the columns
with the outer track 18 nm out (copy B, R0) or 10 nm out (copy A, MY) had no marker
at all, so run 3 places every column at those gaps. Run 3 routed with no marker.

Results
-------

Timing is the worst of the slow and fast corners. Route figures are on extracted
parasitics, the others on estimates.

=====  ============  ========  ========  =========  ====================  =======  ==========
Run    Stage         WNS (ps)  TNS (ps)  Hold (ps)  Overflow              Markers  Area (um2)
=====  ============  ========  ========  =========  ====================  =======  ==========
1      place         +38.7     0         +21.5      28 edges over 20%     \-       \-
1      clock         +50.9     0         +7.2       \-                    \-       5,092
1      global route  +46.3     0         +10.7      18 edges over 20%     \-       \-
1      route         \-        \-        \-         \-                    1,001    \-
2      global route  +30.3     0         +11.4      12 edges over 20%     \-       \-
2      route         \-        \-        \-         \-                    49       \-
3      place         +38.1     0         +25.7      21 edges over 20%     \-       4,957
3      clock         +47.9     0         +6.2       \-                    \-       5,095
3      global route  +36.1     0         +12.0      19 edges over 20%     \-       \-
3      route         +42.9     0         +8.6       \-                    0        5,115
4      place         +36.1     0         +25.7      30 edges over 20%     \-       4,957
4      clock         +64.1     0         +6.2       \-                    \-       5,113
4      global route  +52.5     0         +7.0       23 edges over 20%     \-       \-
4      route         +53.6     0         +6.7       \-                    0        5,131
=====  ============  ========  ========  =========  ====================  =======  ==========

Run 3 at the slow corner: setup +42.9 ps, hold +11.9 ps. At the fast corner: setup
+323.5 ps, hold +8.6 ps. Repair on global routes added 352 hold buffers. The ECO
stage found setup and hold met and left the routed slice as it was.

Run 4 is the same flow on the supply grid with M5 straps at 2.7 um, which the first
sign-off run asked for (see the sign-off record). The extra M2 to M5 via stacks cost
no routing: it closed with no marker again, with setup +53.6 ps (SS) and hold +6.7 ps
(FF) on extracted wires. The picture above is run 4.

The reserved M6 tracks stay free. Every M6 shape of the routed slice lies on its own
tracks (offsets 16 and 80 nm in each 192 nm period), so all 400 reserved tracks keep
the full M6 spacing. This was counted from the M6 shapes of the slice's abstract,
because the floorplan check stops on the routed DEF (it reads placed databases only).

Not checked here
----------------

The counts of runs 1 and 2 come from the router's last report, and their stages
stopped at detailed routing, so they have no extracted timing. The fill after
routing placed fillers and decaps only, because the kit's sign-off judges no metal
density.
