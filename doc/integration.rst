=====================================
Statistics engine integration notes
=====================================

The statistics engine (``stats_engine``) is one of four identical engines on
the chip, each serving one group of four packet pipelines. It is delivered as
a hard block that contains its four hardened slices (``stats_slice``). The
outline is 343.296 x 171.648 um, exactly 2:1, as placed in the *Trial netlist at
placement, both levels* run record. Port behaviour is in the *Statistics engine
interface*.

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
of a port must run on the same clock, balanced to the block's clock pin. The
block's Liberty views give its internal clock latency to the port registers.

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
right after it. The hold uncertainty is 8 ps. ``scan_en``, ``scan_in`` and
``scan_out`` are timed only in shift mode.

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
the block's pins comes on top of these 2%. For the analysis each 128 x 64
macro counts 2.5 mW and each 256 x 32 macro 1.5 mW, 91 mW of macros in all.

Routing over the block
======================

The top of the block routes signals on M1 to M7, and M8 and M9 carry its
supply mesh, so the chip routes no signal across the block. Inside, the top
takes every third M6 track over each slice for the buses that cross it, at
144 nm plus a multiple of 192 nm from the slice origin (400 tracks a slice). The
slice abstract shows its real M6 shapes so that these tracks stay free. The
reservation matters to the chip team only if the slices are ever placed or
repaired outside this block, for example in a chip-level ECO, which must then
keep those tracks free and add no M6 strap over a slice.

Scan
====

The block has full scan with 21 chains. ``scan_in[i]`` and ``scan_out[i]`` are
the ends of chain ``i``. Chain 20 is on ``reg_clk`` and all others on
``core_clk``. The assignment of chains to slices and the top is listed in the
*Statistics engine specification*, section Scan and clock gating.

In shift mode both clocks run at 100 MHz and ``scan_en`` is high. Every clock
gate is enabled by ``scan_en``, so every flop shifts. The reset pins have no
effect during shift, because every reset inside is synchronous and the scan
flops take their scan input while ``scan_en`` is high. ``scan_en`` must be low
in functional mode. Only functional mode and scan shift are constrained, and no
capture mode is defined. The chain lengths come from the layout.

Hand-off views
==============

.. list-table::
   :header-rows: 1
   :widths: 24 28 48

   * - View
     - Level
     - Notes
   * - GDS
     - ``stats_engine``
     - Merged, with the slices and macros in place
   * - LEF abstract
     - ``stats_engine``
     - Pins, supply pins on the M8 and M9 mesh, obstructions
   * - Liberty
     - ``stats_engine``
     - One file per sign-off corner, SS (0.63 V, 100 C) and FF (0.77 V, 0 C)
   * - Netlists
     - ``stats_engine``, ``stats_slice``
     - Routed, with scan, in Verilog
   * - SDC
     - both levels
     - One file per mode, ``func`` and ``shift``
   * - SPEF
     - both levels
     - One file per corner
   * - Restricted list
     - both levels
     - The script that builds the list from the installed kit, and the list it
       wrote for this build

The counter, FIFO and profile macros have typical-only timing views in the kit.
Paths through them in the block's Liberty carry a 10% derate and are
estimates. The restricted list must be used as dont-use in any chip-level
repair or ECO near the block, so that no banned cell is added.

Status
======

The outline, the pin sides, the free reserved tracks and the slice's routed
timing are measured in the run records in ``runs/``. The records of the top's
clock tree and routing, and those of sign-off at both levels, are not written
yet, so the block's timing, IR drop and chain lengths are not stated here. The
README states whether the block is signed off. Until it is, the views are built
from the best routed database.
