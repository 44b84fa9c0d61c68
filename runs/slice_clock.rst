Slice clock tree: macro clock pins
==================================

The slice's clock tree was built on the placed slice with the slow and fast corners
loaded, clock wires priced on M5 and the restricted list in force. The question was
how to clock the eight counter macros. The registers that drive the macro inputs
(write address, write data, enables) sit beside the pins, and their clock to output
at the fast corner is close to the macros' 50 ps hold.

We compared three trees on the same placement, timed on placement estimates after the
tree and before any repair.

================================  =========  ===========  ===========  ================
Macro clock pins                  Setup WNS  Macro hold   Hold misses  Register latency
                                  (ps)       worst (ps)   at macros    at SS (ps)
================================  =========  ===========  ===========  ================
Sinks of the tree like any other  +26.5      -5.0 (FF)    14 pins      247 to 257
Latency -50 ps, built as skew     +7.1       +19.3 (FF)   0            271 to 371
Latency -30 ps, built as skew     +13.4      +5.8 (FF)    0            261 to 296
================================  =========  ===========  ===========  ================

As plain sinks the tree clocks the macros about 23 ps after their registers at FF,
which is the wrong way for hold::

   124.23  clock network delay (propagated)        write_address[1][5] launch
   147.10  clock network delay (propagated)        macro wclk capture
    50.00  library hold time
    -4.99  slack (VIOLATED)

The stage now sets a latency of -30 ps on the 16 macro clock pins and has the tree
build it as skew. This is the earlier tap of the plan. It clears every macro input at
FF with some margin and costs less setup and insertion delay than -50 ps. The read
data path from the macros gains the same 30 ps. Hold repair then added 140 buffers,
mostly on scan inputs, and no macro input needed one.

Result on the final layout (clock stage, estimates): setup +64.1 ps, hold +6.2 ps,
287 clock buffers, register latency 272 to 309 ps with 36 ps of skew, and 53%
utilization (5,113 um2). Sign-off measured 11.6 ps of clock skew and 6.1 ps of port
skew on the routed slice.

Not checked here
----------------

Shift mode was not timed on its own. The layout SDC leaves ``scan_en`` free, so the
shift paths are timed at the functional period, which is stricter than 100 MHz. The
slack of the final layout in both modes is in the sign-off record.
