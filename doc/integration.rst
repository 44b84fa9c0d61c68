=====================================
Statistics engine integration notes
=====================================

The statistics engine (``stats_engine``) is one of four identical engines on
the chip, each serving one group of four packet pipelines. It is delivered as
a hard block that contains its four hardened slices (``stats_slice``). The
outline is 349.44 x 174.72 um, exactly 2:1 (61,054 um2), built in the *Closure
at the RTL-freeze outline* run record. Port behaviour is in the *Statistics
engine interface*.

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 16 22 22 40

   * - Clock
     - Functional mode
     - Scan shift
     - Source
   * - ``core_clk``
     - 1.05 GHz (952 ps)
     - 100 MHz
     - The chip's core clock, the one that clocks the update senders and the
       export receiver
   * - ``reg_clk``
     - 125 MHz (8 ns)
     - 100 MHz
     - The clock of the chip's register bus that drives ``csr_*``

The two clocks are asynchronous to each other, and the block needs no phase
relation between them. The block has no generated or divided clock. Every
port is timed on one of these two clocks, so the chip logic on the other side
of a port must run on the same clock, balanced to the block's clock pin. Either
clock may be stopped while the block is idle, with no update, record or register
access in flight.

The block's own trees add this insertion delay from the clock pin to the port
registers (the mean arrival, which the port budgets count from). The chip's
tree should deliver the clock to the block's pin that much earlier than to the
registers on the other side of each port. The Liberty views carry the same
latency in their arcs.

.. list-table::
   :header-rows: 1

   * - Clock
     - SS (0.63 V, 100 C)
     - TT
     - FF
   * - ``core_clk``
     - 403 ps
     - 288 ps
     - 223 ps
   * - ``reg_clk``
     - 201 ps
     - 143 ps
     - 111 ps

Inside a slice the registers are clocked about 290 ps after the slice's clock
pin at SS. The top's tree drives the slice pins early by that much, so the
slices' registers and the top's are clocked together.

Resets
======

.. list-table::
   :header-rows: 1
   :widths: 18 20 62

   * - Reset
     - Minimum width
     - Notes
   * - ``core_rst_n``
     - 4 ``core_clk`` cycles (3.8 ns)
     - Resets the core domain and starts the clear sweep
   * - ``reg_rst_n``
     - 4 ``reg_clk`` cycles (32 ns)
     - Resets the register port logic beside the east pins

Both resets are active low and may be asserted and released asynchronously.
Each is synchronized inside its own domain and stretched to 16 cycles of its
clock. The clocks must run throughout reset, since the block only sees a reset
on clock edges.

At power-up both resets must be low together for at least eight ``reg_clk``
cycles (64 ns). The handshake flops between the domains start unknown, and only
a reset of both domains at once clears them on both sides. No order is required
when the resets are released, and either may later be pulsed alone. The effect
of each reset on a register access in flight is given in the *Statistics engine
interface*, section Resets. Note that two short pulses of both pins together
overlap inside the block only for some alignments of the two clocks, so an
access held through them is either withdrawn or answered by each domain's own
rule, and a requester must accept both. After a reset of the register domain alone,
software should run the recovery steps given there, section Read-and-clear
recovery, before it issues a read-and-clear.

After ``core_rst_n`` rises, the core domain passes the three-stage
synchronizer, the 16-cycle stretch and the reset fan-out, about 20 cycles, and
then clears both epoch copies of every counter (128 cycles) and all four
profile tables (256 cycles) at the same time. The profile sweep is the longer,
so the first update can be taken about 280 ``core_clk`` cycles (0.27 us) after
the pin rises. This is derived from the RTL. The exact time need not be known,
because the block shows the end of the sweep itself: ``updP_ready`` rises, and a
register request made earlier is acknowledged. A bring-up sequence is:

1. Start both clocks and assert both resets for at least their minimum widths.
2. Release the resets.
3. Write the profile tables. The first write is acknowledged once the sweep
   has ended.
4. Set ``IRQ_ENABLE`` and, if the epoch timer is used, ``EPOCH_TIMER``.
5. Start traffic.

Updates sent before their profile entry is written are dropped, because every
profile word is zero after reset, and they are counted in ``DROP_COUNT0`` to
``DROP_COUNT3``.

Pins
====

Signal pins on the west and east edges are on M4 and those on the south edge on
M5, at least three tracks apart. Each bus keeps its bits together and in order.

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - Edge
     - Pins
     - Position
   * - West
     - ``upd0_*`` to ``upd3_*``
     - Pipeline ``p`` in the ``p``-th half slice height from the south, so
       pipeline 0 at the south and pipeline 3 at the north
   * - East
     - ``exp_*``
     - Level with the south-east slice
   * - East
     - ``csr_*``, including ``csr_irq``
     - Level with the north-east slice
   * - South
     - ``core_clk``, ``reg_clk``, ``core_rst_n``, ``reg_rst_n``,
       ``scan_en``, ``scan_in[20:0]``, ``scan_out[20:0]``
     - Under the spine
   * - North
     - none
     -

Every pin of the update ports, the export stream and the register port has a
register beside it inside the block. The update port registers are in the west
strip, and the export output stage and the register port logic at the east
edge.

Inside the block the slice has all its signal pins on its own east edge. The
west slices stand as drawn and the east slices (``u_slice2`` at the south-east,
``u_slice3`` at the north-east) are mirrored about the y axis, so that every
slice faces the spine. This matters only to a chip-level ECO that touches a
slice.

Port timing
===========

The budgets count from the mean clock arrival at the block's port registers.
The outside share is what the chip may use. The inside share is what is left
to the block after the setup uncertainty of 30 ps.

.. list-table::
   :header-rows: 1
   :widths: 30 14 28 28

   * - Ports
     - Clock
     - Outside share (input and output delay)
     - Inside share
   * - ``upd*``
     - ``core_clk``
     - 430 ps
     - 492 ps
   * - ``exp_*``
     - ``core_clk``
     - 475 ps
     - 447 ps
   * - ``csr_*``
     - ``reg_clk``
     - 3.2 ns
     - 4.77 ns

For hold, the minimum input and output delays are zero. An input may change
right at the clock edge, and a receiver must accept an output that changes
right after it. The hold uncertainty is 8 ps. ``scan_in`` and ``scan_out`` are
timed in shift mode, and the paths that start at ``scan_en`` only in release 3.0's
scan enable mode (section Scan).

The Liberty views give the same ports relative to the block's clock pin, with
the block's insertion delay inside. These are the worst bits of each group at
20 ps of input slew and 10 fF of load (``make views``, on the signed-off
databases). A negative setup means that the data may arrive after the edge at
the pin.

.. list-table::
   :header-rows: 1

   * - Ports
     - Setup at SS (ps)
     - Hold at SS / FF (ps)
     - Clock to output at SS / FF (ps)
   * - ``upd*_valid``, ``upd*_id``, ``upd*_class``, ``upd*_length``
     - -27.7
     - 301.9 / 165.7
     -
   * - ``upd*_ready``
     -
     -
     - 725.3 / 330.6
   * - ``exp_tready``
     - -46.4
     - 305.5 / 153.8
     -
   * - ``exp_tvalid``, ``exp_tdata``, ``exp_tlast``
     -
     -
     - 711.0 / 278.9
   * - ``csr_req``, ``csr_write``, ``csr_addr``, ``csr_wdata``
     - 301.7
     - 131.1 / 76.8
     -
   * - ``csr_ack``, ``csr_rdata``, ``csr_error``, ``csr_irq``
     -
     -
     - 585.9 / 228.4

The clock-to-output column gives the latest output at SS and the earliest at FF.

Power
=====

The block has one supply, ``VDD`` and ``VSS``. Its top level carries a mesh on
M8 and M9, and the supply pins are on that mesh. Inside, the mesh reaches each
slice by via stacks down to the slice's M5 straps, which are the slice's own
supply pins. The slice straps are at a 2.7 um pitch over M1 and M2 rails, and
the slice has no M6 strap. In the slice's LEF and DEF each strap's pin is written
as pieces 1.08 um long that tile the strap end to end, with the metal unchanged.
A tool that takes a hard block's current at the centre of each supply pin shape,
as the IR drop analysis of the top does, then spreads it along the straps as the
cells draw it, instead of loading the middle and the ends of each strap.

The static IR drop limit is 2% of the supply per rail, split between the levels
because their drops add: 1% inside each slice, measured from its M5 pins, and
1% in the top from the block's pins to the slice pins. The chip's own drop to
the block's pins comes on top of these 2%. Sign-off measured these drops in the
functional workload at TT:

.. list-table::
   :header-rows: 1

   * - Level
     - VDD
     - VSS
     - Worst point
   * - Slice
     - 0.37%
     - 0.35%
     - clock buffers between the bank channels
   * - Top
     - 0.68%
     - 0.78%
     - the export FIFO macros

The top's figure assumes that the chip feeds the block through bumps over it:
a site every 20 um along rows 42.912 um apart, the rails alternating along a row
and staggered from row to row, each bump a 16 um pad over the block's M9 straps
(``signoff/stats_engine_power.toml``, written by
``flow/stats_engine/power_sources.py``). This is a requirement on the chip's
grid. A chip that feeds the block more sparsely, or only from its edges, must
rerun the top's analysis with its own feed points.

The block draws 331.8 mW in the functional workload at TT (four updates a
cycle, uniform indices), of which 326.5 mW is in the SRAM macros. The
analysis takes each macro's power from its view in that workload, for example
5.8 mW for each export FIFO macro, well above the specification's planning
figure of 2.5 mW for a 128 x 64 macro. The macro views are typical only, so
these figures are estimates. Power in scan shift was not measured.
Routing over the block
======================

The top of the block routes signals on M1 to M7, and M8 and M9 carry its
supply mesh. The block's LEF covers every layer from M1 to M9 over the whole
outline but for the pin shapes, so the chip routes no signal across the block.
Its supply pins are the mesh straps on M8 and M9, and the chip's grid joins
them there.

Inside, the top takes every third M6 track over each slice for the buses that
cross it, at 144 nm plus a multiple of 192 nm from the slice origin (400 tracks
a slice), and the slice's grid ends on M5, so no strap covers them. The
reservation matters to the chip team only if the slices are ever placed or
repaired outside this block, for example in a chip-level ECO, which must then
keep those tracks free and add no M6 strap over a slice.

Scan
====

The block has full scan with 21 chains. ``scan_in[i]`` and ``scan_out[i]`` are
the ends of chain ``i``. Chain 20 is on ``reg_clk`` and all others on
``core_clk``. The lengths come from the routed netlists (``make views``, which
also writes them as ScanDEF for a test tool):

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Length
     - Contents
   * - 0 to 15
     - ``core_clk``
     - 1,170 each
     - chain ``i mod 4`` of slice ``i / 4``, entered from the top
   * - 16 and 18
     - ``core_clk``
     - 853 each
     - top flops, output inverted
   * - 17 and 19
     - ``core_clk``
     - 854 each (chain 19 856 in release 1.1)
     - top flops
   * - 20
     - ``reg_clk``
     - 105
     - top flops of the register port, output inverted

The kit's scan flops have only an inverted output, so a chain with an odd number of
inversions delivers the shifted pattern inverted at ``scan_out``, as the table says.

In shift mode both clocks run at 100 MHz and ``scan_en`` is high. Every clock
gate is enabled by ``scan_en``, so every flop shifts. The reset pins have no
effect during shift, because every reset inside is synchronous and the scan
flops take their scan input while ``scan_en`` is high. ``scan_en`` must be low
in functional mode. After scan shift, both resets must be low together for at
least eight ``reg_clk`` cycles, as at power-up. No capture mode is defined.

The functional constraints hold ``scan_en`` low and the shift constraints hold it
high, so neither times the enable's own tree. Release 3.0 adds a third mode,
``scan_enable``, with both clocks at 100 MHz and ``scan_en`` free, whose input delay
is a fifth of the period (0 to 2 ns from the mean clock arrival). Its sign-off
covers every SE pin and every clock gate's test enable at both levels, and the
hand-off constraints of release 3.0 include it. The enable's tree in release 3.0,
from the ``scan_en`` pin, with the latest arrival at SS and the earliest at FF
(*Release 3.0 scan enable timing*):

.. list-table::
   :header-rows: 1
   :widths: 40 12 16 16 16

   * - Endpoints
     - Pins
     - Latest at SS
     - Earliest at FF
     - Worst hold slack
   * - SE of the top's scan flops
     - 3,559
     - 1,404.9 ps
     - 87.8 ps
     - +45.5 ps
   * - Test enables of the top's clock gates
     - 32
     - 1,037.3 ps
     - 221.9 ps
     - +232.6 ps
   * - ``scan_en`` pins of the slices
     - 4
     - 881.5 ps
     - 258.8 ps
     - +267.9 ps
   * - SE of a slice's scan flops, from the slice pin
     - 4,712
     - 395.1 ps
     - 56.5 ps
     - +18.3 ps
   * - Test enables of a slice's clock gates, from the slice pin
     - 149
     - 342.6 ps
     - 64.7 ps
     - +59.2 ps

Setup has at least 6.35 ns to spare at SS. The scan flops include the 32 spare flops
of each level, whose SE is on the enable. Through a slice the enable arrives at most
881.5 + 395.1 = 1,276.6 ps after the pin at SS, so the whole tree settles within
1.41 ns of the pin. In releases 1.0 to 2.1 no mode times the enable's own tree, and
the chip must check it from the netlists and parasitics of those releases.

Hand-off views
==============

``make views`` writes these from the signed-off databases into
``build/views/``, with a manifest of every file and its checksum, and ``make
views-readback`` reads each back with the tool that uses it (the *Hand-off
views* run record).

.. list-table::
   :header-rows: 1
   :widths: 30 22 48

   * - View
     - Level
     - Notes
   * - GDS
     - ``stats_engine``
     - Merged with the four slices and the cell layouts. The kit gives its SRAM
       macros no layout, so they are empty cells.
   * - LEF abstract
     - ``stats_engine``
     - Signal pins on their edges and layers, supply pins on the M8 and M9
       mesh, M1 to M9 covered elsewhere
   * - Liberty
     - ``stats_engine``
     - SS (0.63 V, 100 C) and FF for timing, TT for power, written from the
       routed netlists and parasitics, functional mode only
   * - Netlists
     - ``stats_engine``, ``stats_slice``
     - Routed, with scan, in Verilog, with and without supply pins
   * - SDC
     - ``stats_engine``
     - Functional and shift mode, one file per corner, every value resolved
   * - SPEF
     - both levels
     - One extraction a level, which serves every corner, since the kit's
       extraction rules hold one RC model
   * - Restricted list
     - both levels
     - The script that builds the list from the installed kit, and the list it
       wrote for this build
   * - Scan chains
     - both levels
     - ScanDEF and a table of each chain's ends and length

The counter, FIFO and profile macros have typical-only timing views in the kit.
Paths through them carry a 10% derate, and the SS and FF Liberty views say in
their headers that they are estimates. The Liberty arcs hold the constraints'
5% derate in their setup and hold checks but not in their clock-to-output
arcs, so a chip timer should derate cell delays by 5% late and early, as our
constraints do. The restricted list must be used as dont-use in any chip-level
repair or ECO near the block, so that no banned cell is added.

Status
======

Both levels are signed off at the outline above, in release 1.0. The release runs
(``signoff run --release``) of the slice and the top end SIGNOFF PASS, the
project's own checks pass 11 of 11 on the same data, and ``make signoff`` rebuilt
both levels from a clean checkout of the release commit (*Closure at the RTL-freeze
outline*). The timing figures above are those of the release runs: setup +71.3 ps in
the slice and +70.0 ps at the top at SS, hold +10.2 ps and +10.4 ps.

Release 1.1 changes only the top, by an ECO (*Release 1.1 ECO*). Its release run ends
SIGNOFF PASS (31 checks), with setup +68.8 ps at SS and hold +9.1 ps at FF, and ``make
signoff`` from a clean checkout of commit acfed7d gave the same verdicts. Power on the
workload (331.8 mW) and the static IR drop (0.68% and 0.78%) are those of release 1.0 to
the figures given. Port timing and insertion delays were
not compared figure by figure, so the chip takes them from release 1.1's Liberty views.

Release 2.0's release runs end SIGNOFF PASS on the slice (30 checks) and the top, with
setup +52.7 ps in the slice and +23.7 ps at the top at SS against 833 ps, and hold
+9.8 ps and +5.1 ps. The project's own checks pass 11 of 11 on it, flat timing of the
top with its slices giving +18.0 ps setup at SS and +6.1 ps hold.

Release 2.1's release run ends SIGNOFF PASS (31 checks) with the same figures as release
2.0 (setup +23.7 ps at SS, hold +5.1 ps, 378.6 mW, IR drop 0.77% and 0.89%), its frozen
check holding placement, base layers, clock tree and the masks from V6 up to release
2.0's, and the own checks pass 11 of 11 with release 2.0's slices.

Release 3.0's release runs end SIGNOFF PASS on the slice (30 checks) and the top (31
checks) in three modes, the scan enable mode among them (section Scan), with setup
+44.9 ps in the slice and +33.2 ps at the top at SS against 833 ps, hold +9.8 ps and
+8.4 ps, 35.6 mW a slice and 170.7 mW for the block on the workload, and IR drop 0.24%
and 0.23% in a slice and 0.49% and 0.48% at the top. The own checks pass 11 of 11,
flat timing of the top with its slices giving +28.3 ps setup at SS and +8.3 ps hold.

Release 1.0
-----------

The release contains the RTL and testbench, the constraints of both modes, the
layout scripts of both levels, the sign-off configurations, the project's own
checks, and the documents. ``make signoff`` builds both levels from these to GDS,
and ``make views`` writes the hand-off views listed above.

Its known weaknesses:

- The IR drop rests on assumed bump sites (section Power).
- Every macro has typical-only timing and power views and no layout, so paths
  through macros, the block's power and its IR drop are estimates, and the GDS
  holds the macros as empty cells.
- Two mutants survive the testbench, both in the reload of the credit counters
  (``queue_credits``). No test can see them at the ports, since every reset copy
  comes from one register (*Verification*, section Surviving mutants).
- ``ECC_INJECT`` armed in two slices at once leaves both armed, which the
  interface documents.
- The DRC deck samples its windows, as listed below.
- No sign-off mode times the paths that start at ``scan_en``, since the functional
  mode holds it low and shift mode high. This stays so in releases 1.1 to 2.1, and
  the chip must check the enable's tree from their netlists (section Scan). The
  comment on ``scan_en`` in the functional constraints, which are frozen with these
  releases, says that sign-off times the enable at 100 MHz, which holds from release
  3.0 only.
- The block is about 80,300 placed standard cells and 65,136 logic cells over
  both levels, against the requirements' estimate of about 105,000, since the
  function needs no more at the largest queue depth allowed.

Release 1.1
-----------

Release 1.1 adds a dropped update to the interrupt: ``IRQ_STATUS`` bit 3 is set
by every dropped update, and ``IRQ_ENABLE`` bit 3 enables it onto ``csr_irq``
(*Statistics engine interface*, section Interrupt). No port, pin, other register
or field changes, and the slices are those of release 1.0. Software written for
release 1.0 that writes ones to the unused bits of ``IRQ_ENABLE`` gets drop
interrupts in release 1.1.

The change was made as a functional ECO on the signed-off top, and the block has
no spare cells, so it changes the base layers as well as the metal. It adds 92
cells and removes 13 in the register block of the spine, and reroutes the nets
whose pins changed. The two new flops are scan flops on chain 19, which grows
from 854 to 856 flops and keeps its polarity.

The chip must take these views of the top again from ``build/views/release_1_1``:
GDS, netlists, SPEF, Liberty at each corner, SDC of each mode and corner, and
the top's ScanDEF and chain table. The LEF abstract equals release 1.0's byte
for byte, since the ECO moved no pin and the outline is unchanged, so the
chip's floorplan and routing over the block stand. The slice's views are
unchanged.

Release 2.0
-----------

Release 2.0 is a faster speed grade with release 1.1's function: ``core_clk`` at up
to 1.2 GHz (833 ps). Both levels were laid out again as a new base with spare cells,
in release 1.0's outline and with its pins, so the block drops into the chip's
floorplan in place of release 1.0 or 1.1 (*Release 2.0: the 1.2 GHz grade*).

What the chip keeps: the LEF abstract's outline, its 373 pins (signal and supply) on
the same layers and shapes, and so the floorplan, the routing over the block and the
supply mesh's connection. ``make views`` checks the outline and pins of release 2.0's
LEF against release 1.0's. The register port, scan shift, resets and the IR feed
points are as before.

What the chip changes:

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Item
     - Releases 1.0 and 1.1
     - Release 2.0
   * - ``core_clk``
     - 1.05 GHz (952 ps)
     - 1.2 GHz (833 ps)
   * - ``upd*`` outside / inside share
     - 430 / 492 ps
     - 375 / 428 ps
   * - ``exp_*`` outside / inside share
     - 475 / 447 ps
     - 416 / 387 ps
   * - ``core_clk`` insertion delay at SS / TT / FF
     - 403 / 288 / 223 ps
     - 397 / 277 / 210 ps
   * - ``reg_clk`` insertion delay at SS / TT / FF
     - 201 / 143 / 111 ps
     - 185 / 135 / 106 ps
   * - Minimum ``core_rst_n`` width
     - 4 cycles (3.8 ns)
     - 4 cycles (3.3 ns)
   * - Power at TT on the workload
     - 331.8 mW
     - 378.6 mW
   * - Static IR drop at the top, VDD / VSS
     - 0.68 / 0.78%
     - 0.77 / 0.89%
   * - Static IR drop in a slice, VDD / VSS
     - 0.37 / 0.35%
     - 0.36 / 0.49%
   * - Scan chains 0 to 15 / 16 to 19 / 20
     - 1,170 / 853 or 854 / 105 flops
     - 1,178 / 862 / 105 flops, only chain 20 inverted

The insertion delays are the mean arrivals at the port registers from sign-off's
clocks check. The port timing of release 2.0 must be taken from its own Liberty
views, written at the grade's constraints (``build/views/release_2_0/``), whose
read-back agrees with flat timing within 2.6 ps. The top's IR drop now uses 0.89 of its
1% on VSS, at the export FIFO macros, and the per-rail sum with a slice is 1.39%, so a
chip grid that feeds the block more sparsely than the assumed bumps has less room than
before.

Each level carries 160 spare cells in 16 clusters of ten and a tie cell (INVx2,
BUFx4, NAND2x1, NOR2x1, AO21x2, OA21x2, XOR2x1 and AO22x2, and two SDFHx2 scan flops on
the chains), named ``spare_NN_kind``: 16 of each gate and 32 flops a level, 0.96% of
the cells other than taps. In the slice they stand in the logic east of the bank
islands, 44 in each quarter, and take the utilization from 52.10% to 52.37% of the
core. At the top they stand in the spine, fewer near the export FIFO macros (77, 33, 22
and 44 in the north-east, north-west, south-east and south-west quarters), and take
the spine's utilization from 22.43% to 22.56%. Their places are in ``stats_engine_spares.txt``
and ``stats_slice_spares.txt`` among the views. Their inputs are tied low, so a
metal-only change cuts a spare's tie and connects it. The spare flops already take the
core clock and the scan enable.

The views of release 2.0 are the same set as release 1.0's with the spare lists, in
``build/views/release_2_0``: GDS, LEF, Liberty at SS, TT and FF, netlists with and
without supplies, resolved SDC of both modes at each corner, SPEF, ScanDEF and chain
tables, the restricted list and a manifest. Release 2.0 keeps release 1.0's known
weaknesses but the untested saturated drop count, which its bench now tests.

Release 2.1
-----------

Release 2.1 is release 2.0 with one change of function: ``ECC_INJECT`` bit 31 reads 1
while an injection is armed in any slice (*Statistics engine interface*, section ECC
errors and injection). It was made as a metal-only ECO on release 2.0's routed top with
23 of its spare cells (*Release 2.1 ECO*). No cell was added, removed, moved or resized,
the slices are release 2.0's, and the clock tree, the scan chains and every pin are
unchanged.

What the chip takes again, from ``build/views/release_2_1``: the top's GDS, whose
changed masks are M1 to M6 and V1 to V5 (M5, M6, V4 and V5 on three nets only), the
top's netlists with and without supplies, its SPEF, the Liberty views at each corner
and the SDC of each mode and corner. The base layers and the masks from V6 up (V6, M7,
V7, M8, V8 and M9) are release 2.0's, which sign-off's frozen check holds. The spare
lists mark the 23 spares that the ECO took, so a later change uses only the others.

What the chip keeps: the LEF abstract's outline and pins, which ``make views`` holds
to release 2.0's, so the floorplan, the routing over the block and the supply
connection stand; the slice's views; the scan chain tables (ScanDEF and chain lengths
equal release 2.0's byte for byte); the resets, the register port and every other
register.

Software tells the releases apart only by bit 31's behaviour, since no register holds
a version. The interface gives a sequence: arm two counters in different slices, apply
one with an update, and read ``ECC_INJECT``. Bit 31 stays 1 in release 2.1 and reads 0
in release 2.0.

Release 2.1 keeps release 2.0's known weaknesses except the one it fixes (bit 31 after
arms in two slices). Its own:

- Three long nets (slice 2's and slice 3's done, slice 2's arm) lost their M5 and M6
  segments when the router took them up again, so the change takes two more metal and
  two more via masks than the hook-up alone needs.
- Release 2.1's own bench does not test a re-arm that names the same counter, or a
  register domain reset during an arming write. Release 3.0's bench tests both
  (``inject_same_counter``, ``inject_reg_reset``), and ``make lp-sim-on-2-1`` runs them
  on release 2.1's RTL, where both pass.
- The equivalence proof of the ECO's netlist needs a renamed copy of the netlist among
  its hints, and in fresh clean checkouts its first search ended with no answer where a
  second try of the same job proved it, so the job tries once more (both logs are kept,
  and only a proof passes).
- Release 2.1's own bench has no run that follows the interface's procedure that tells
  release 2.1 from 2.0 as written (the review's finding R39 changed its text only).
  Release 3.0's bench follows it (``release_procedure``), and it passes on release
  2.1's RTL and fails as it should on release 2.0's and 1.0's.

Release 3.0
-----------

Release 3.0 is the 1.2 GHz grade with its power recovered, and has release 2.1's
function. Both levels were laid out again on release 2.0's outline, pins and pin order
with a clock gate in front of every macro clock pin, so the block drops into the chip's
floorplan in place of release 2.1 (*Release 3.0: the 1.2 GHz grade with its power
recovered*). Nothing changes at the ports or registers (*Statistics engine interface*),
and the procedure that tells release 2.1 from 2.0 reads release 3.0 as release 2.1.

What the chip takes again, from ``build/views/release_3_0``: the GDS of both levels,
every mask, since both levels are new layouts; the netlists with and without supplies;
the SPEF; the Liberty views at each corner and the SDC of each mode and corner, with
the scan enable mode as a third (section Scan); the ScanDEF and chain tables, since
the chains were stitched again; and the spare lists. The Liberty views carry timing
only, so the new power figures below are for the chip's power budget and its grid.
They are written in functional mode, where ``scan_en`` is held low, so they carry no
arc from ``scan_en``. The scan enable mode's constraints and the tree's delays in
section Scan stand for it.

What the chip keeps: the LEF abstract's outline and pins, which ``make views`` holds
to release 2.0's, so the floorplan, the routing over the block, the supply connection
and the feed points of the IR analysis stand; the constraints; the register port, scan
shift and resets.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - Releases 2.0 and 2.1
     - Release 3.0
   * - Power at TT on the workload, block with its slices
     - 378.6 mW
     - 170.7 mW
   * - Power at TT on the workload, one slice
     - 83.4 mW
     - 35.6 mW
   * - Static IR drop at the top, VDD / VSS
     - 0.77 / 0.89%
     - 0.49 / 0.48%
   * - Static IR drop in a slice, VDD / VSS
     - 0.36 / 0.49%
     - 0.24 / 0.23%

The macros draw power through their clock pins only in cycles that use them, so the
block's power now follows its traffic. Over the whole export test of the bench, which
exports twice with no traffic and then four times while the update ports send (one
at its full rate to one counter, three at 80% spread over their counters) under
back-pressure on the stream, the block draws 168.1 mW and a slice 34.6 mW, an estimate from sign-off's power check
with that test as the workload (``signoff/stats_*_1200_lp_export.toml``). That is
below the workload's figure, since fewer updates arrive, while the frozen copy is read
and zeroed and the FIFO is pushed and popped. A chip budget should take the workload's
170.7 mW, at four updates a cycle, as the block's figure.

Each level carries 160 spare cells and 16 tie cells in 16 clusters, as in release 2.0.
At the top the clusters stand four to each quarter of the spine, so the quarter with the
export merge and FIFO holds 44 cells, against 22 in release 2.0.

Known limits and weaknesses of release 3.0:

- A later metal-only ECO on release 3.0 should splice new branches into the existing
  wiring of a net. Release 2.1's ECO stage let the router take up three long nets
  again, which changed their M5 and M6 and so two more metal and two more via masks
  than the hook-up needed.
- The bench's twelve runs took 53 s together in sign-off's Verilator build on a loaded
  machine, over sign-off's advice of 40 s, which slows its gate-level and mutant checks.
- The gated clock check sees a missing or extra clock edge at a cycle's edge only. Gate
  glitches and enable setup are timing questions, which sign-off's timing judges.
- The deliberate bugs do not include one in the register reset or release procedure
  tests' own cases. The procedure test was seen to fail on release 2.0's and 1.0's RTL.

What was not checked
--------------------

- The bump sites of the IR analysis are assumed (section Power), not taken from
  a chip grid.
- Sign-off's DRC deck runs on a sample of windows (126 of the top's 630), and
  the markers in rules that stock blocks break too are not judged.
- The SRAM macros have typical-only timing and power views, and no layout.
- Scan shift power, a capture mode and test patterns were not produced.
- No chip-level route was run against the LEF abstract.
