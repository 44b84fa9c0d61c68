Top routing: the spine macros' pins and the slices' M6
======================================================

.. image:: top_route.png
   :width: 640

The top routes M2 to M7, with M8 and M9 left to the supply mesh. Global routing ended
without overflow in every run below. Some gcell edges go over the 20% layer adjustment,
none over the real track count::

   [INFO GRT-9010] 106 gcell edges exceed the adjusted capacity by 112 tracks; all have free tracks.

Detailed routing waits for global-route timing within 2% of the period and for a slice
abstract with M6 shapes of its own, and the route stage stops before it otherwise.

Trial runs A and B: the export FIFO and the supply stacks
---------------------------------------------------------

Before the slice was routed we tried detailed routing on the slice's clock-stage views
and its placed abstract, outside the build, with the M6 check turned off. Run A left
7,937 markers after six rounds::

   Violations left: 3648 Min Area on M6, 3648 Min Area on M7, 369 Metal Spacing on M4, 155 Short on M4, 108 Lef58EolKeepOut on M4, ...

The M6 and M7 markers were the supply via stacks into the slices, whose via pads fall
short of the layers' least area (0.0022 um2). The grid now adds a pad 70 nm long along
each stack's M6 and M7 track. The M4 markers all lay at the west edge of the export
FIFO, where the nearest M5 track ran 42 nm outside the macro's pins. The slice had met
the same macro and found clean pin access with that track 18 nm out, so the FIFO column
moves west by whole sites (216 nm here) until it has that gap. Run B routed with no
marker. Run A also showed that the router's crosstalk cure added 3,274 buffers at
global route for no real gain (+50.3 ps of setup and +7.7 ps of hold with it, +47.9 ps
and +10.6 ps without), so that cure is off for the top.

Run 1: the routed slice's abstract
----------------------------------

With the finished slice's abstract the route stopped after 37 rounds and 12 minutes
with 20 markers, all at the slices' pin edges::

   violation type: Short
       srcs: net:_03761_ inst:u_slice2
       bbox = (207.7380, 43.2000) - (207.8270, 43.2240) on Layer M4

The abstract grows every shape and merges them, and at the pin edge the slice's short
wires into its pins had merged into one M4 strip over the whole pin column. The
abstract now takes the shapes as drawn in a band along the pin edge (first 1 um, then
0.3 um), and run 2 routed clean in one minute.

Runs 2 to 4: keeping to the reserved tracks
-------------------------------------------

The floorplan check on run 2 found 2,206 M6 shapes of the top's wires over the slices
on the slice's own tracks, where the routed slice happened to leave them empty::

   MISS: u_slice2 has 1245 M6 shapes of the top's wires off its reserved tracks

The abstract now also covers each of the slice's own M6 tracks. A first version used
one strip between each pair of reserved tracks (run 3), which is wide metal under the
LEF's spacing table and asked for 72 nm where the track pitch leaves 32 nm: 14,288 M6
spacing markers against the supply stacks. Strips one wire wide on the slice's tracks
(run 4) routed clean, with every top wire over a slice on a reserved track.

Run 5: sign-off's router check
------------------------------

Sign-off's own router check on run 4 counted 368 end-of-line markers on M4 where top
wires end on slice pins::

   Lef58EolKeepOut/M4: _03535_ and inst:u_slice3 at 207.839 140.784 um

In the drawn band, 81 of the slice's wires into its pins reach 35 nm beyond the pin and
were written as obstructions, inside the keep-out of every wire that ends on the pin.
They are the pin's own metal, so the abstract now adds them to the pin. Run 5 passes
sign-off's router check, and also carries the SRAM clock buffers of the clock record.

Reserved M6 tracks after routing
--------------------------------

Counted by the floorplan check on the final DEF. A track is free when no M6 shape of
the slice or of the supply mesh touches it. The figures are those of run 6 in the
sign-off record, whose denser M8 mesh puts its via stacks on 86 tracks of each slice
(37 to 39 in run 5, which kept 361 to 363 free).

=========  ===========  ====  =====================  ==========
Slice      Orientation  Free  Carry the top's wires  Left free
=========  ===========  ====  =====================  ==========
u_slice0   R0           314   62                     252
u_slice1   R0           314   83                     231
u_slice2   MY           314   212                    102
u_slice3   MY           314   96                     218
=========  ===========  ====  =====================  ==========

``u_slice2`` carries the export stream to the east pins and ``u_slice3`` the register
port. No top wire over a slice lies off a reserved track.

Results
-------

Route figures are on extracted parasitics, the worst of SS and FF; the others are on
estimates. Area is the placed design's (cells, slices and macros) over the core.

=====  =======  ============  ========  ========  =========  ========  =======  ==============
Run    Commit   Stage         WNS (ps)  TNS (ps)  Hold (ps)  Overflow  Markers  Area
=====  =======  ============  ========  ========  =========  ========  =======  ==============
A      4664123  global route  +50.3     0         +7.7       0         7,937    \-
B      0f1c73a  route         +55.7     0         +8.3       0         0        43,935 um2
1      82fa450  global route  -5.3      -9.7      +9.4       0         20       \-
2      28f2b58  final         +31.6     0         +7.9       0         0        \-
3      dd85406  route         \-        \-        \-         0         14,288   \-
4      dd85406  final         +32.1     0         +9.7       0         0        43,963 um2
5      203f308  final         +31.0     0         +8.7       0         0        43,894 um2 75%
=====  =======  ============  ========  ========  =========  ========  =======  ==============

Run 3 ran with an abstract edit that was replaced before it was committed, on top of
``dd85406``'s parent. In run 5 sign-off reads setup +42.2 ps (func, SS) and hold
+10.3 ps (func, FF), with no router marker. Detailed routing of run 5 took 7 seconds.

Not checked here
----------------

Runs A and B used the slice's clock-stage views, not its final ones, and their timing
is only a guide. Runs 1 to 3 stopped before or at detailed routing and have no final
timing. The top's M1 to M5 are allowed into the slices' 0.3 um pin band, where the
abstract shows the slice's real shapes; nothing else of the slice below M6 is open to
the top.
