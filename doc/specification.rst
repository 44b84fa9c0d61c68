===============================
Statistics engine specification
===============================

The statistics engine counts packets and bytes for one group of four packet
pipelines of the switch, and the chip has four such engines. Each holds 2,048
counter pairs, a saturating 24-bit packet count and a saturating 32-bit byte
count, in SRAM protected by a SEC-DED code.

Every cycle each pipeline can present one update, which carries a port or queue
ID, an event class and a byte length. A profile table per pipeline turns the ID
into a counter-set base and a class-enable mask, and the base plus the class
gives the counter index. A crossbar sends the update to one of four identical
slices, where it waits in a short queue and then goes through a read-add-write
pipeline that adds it to the counter. Counters are double-buffered by epoch.
While updates land in the active copy, a scanner reads the frozen copy, packs it
into 128-bit records and streams them out on an AXI4-Stream port. A register
port on its own clock reads or clears any active counter and programs the
block.

The block is built on ASAP7 with the foundry's restricted cell list and runs at
1.05 GHz at the SS corner (0.63 V, 100 C). What is seen at the pins is given in
the *Statistics engine interface*, and the chip team's view in the *Statistics
engine integration notes*. The faults found when the design was first reviewed, and
their fixes, are listed in the *Design review*.

Levels and names
================

The engine has two levels. The slice is hardened once and placed four times.
The top holds all other logic in a spine between the slices.

.. list-table::
   :header-rows: 1
   :widths: 30 25 45

   * - Item
     - Name
     - Notes
   * - Top level and module
     - ``stats_engine``
     -
   * - Hardened partition
     - ``stats_slice``
     - Instances ``u_slice0`` to ``u_slice3``
   * - Register port subsystem
     - ``csr_block``
     - In the top, partly in each clock domain
   * - Core clock
     - ``core_clk``
     - 1.05 GHz, 952 ps in the SDC
   * - Register clock
     - ``reg_clk``
     - 125 MHz, asynchronous to ``core_clk``, top only
   * - Resets
     - ``core_rst_n``, ``reg_rst_n``
     - Active low, asynchronous at the pins
   * - Modes
     - ``func``, ``shift``
     - ``shift`` runs both clocks at 100 MHz with ``scan_en`` high
   * - Queue depth
     - ``QUEUE_DEPTH``
     - Entries per input queue, 8, allowed 4 to 16, set in ``stats_pkg``

All sizes are in the package ``stats_pkg``. Parameters are never overridden
at an instance, so each module has one size. The SDC names each clock after its
port.

Clocks and resets
=================

Nearly all the logic runs on ``core_clk``. Only the register port logic beside
the east pins and its end of the crossing run on ``reg_clk``.

Each reset pin goes through a synchronizer in its own domain, is stretched to
``RESET_STRETCH`` (16) cycles of that clock, and then drives synchronous resets
through a registered fan-out. A reset therefore reaches the last register a few
cycles after the pin. The clocks keep running during reset, and the minimum
pin widths are given in the *Statistics engine interface*, section Resets. The
stretch makes sure that every part of the core domain has entered reset before
any part leaves it, which matters for the credit counters (see `Credits`_).

After a core reset a clear sweep writes zero into every word of both epoch
copies, through the write ports of all 32 counter macros at once (128 cycles),
and into every profile entry (256 cycles). Until it ends the ports accept
nothing. We clear both copies because the frozen copy becomes visible at the
first swap, and power-up contents there would show up as counts and as false
ECC events.

The two domains can be reset separately. The rules that keep the register
handshake whole through such a reset are described under `Register port`_, and
their outcomes at the pins in the *Statistics engine interface*, section
Resets.

Data path
=========

Counter index
-------------

An update's index is ``(base + class) mod 2048``. Index bits [1:0] select the
slice, bit [2] the bank (even or odd) and bits [10:3] the entry. A set of eight
consecutive counters, which is what one profile entry with all classes enabled
covers, therefore uses every bank of every slice once, and uniform traffic
spreads evenly over the eight banks of the engine.

Top pipeline
------------

Each update port has its own six-stage pipeline in the top.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Stage
     - Work
   * - T0
     - Port register beside the west pins, with a two-entry skid buffer so that
       ``updP_ready`` is a register output
   * - T1
     - Spine input register, after the bus has crossed the west slice on M6
   * - T2
     - Profile SRAM address
   * - T3
     - Profile SRAM data, captured in the cycle after every read into a
       two-entry buffer
   * - T4
     - Index add, class-enable test, credit check for the target queue
   * - T5
     - Crossbar output register toward the target slice

Every stage that can stall is elastic, so a stall holds only new profile
reads. T3 captures the SRAM output after every read because the SRAM does not
hold its output, and a register port access to the profile table may use the
SRAM in a stalled cycle. A profile access from the register port takes one
cycle of its pipeline's SRAM and holds that pipeline for one cycle.

Dropped updates (class not enabled) leave the pipeline at T4 and pulse the
pipeline's drop count.

Credits
-------

The top keeps one credit counter per input queue, that is per pipeline, slice
and bank (32 in all), each holding up to ``QUEUE_DEPTH``. An update spends a
credit at T4, and the slice returns it as a one-cycle registered pulse on
``credit_return`` when the entry leaves the queue. An update without a credit
waits in T4 and stalls its own pipeline only. ``updP_ready`` goes low only when
the port's skid buffer fills behind such a stall.

We load the counters with ``QUEUE_DEPTH`` when the clear sweep ends, because
then no credit can be in flight. If they were loaded when the reset ends, a
pulse from a queue entry granted during a short, unevenly arriving reset could
reach a counter that had already been loaded, and that queue would hold one
credit too many.

Slice
-----

Each slice registers the four pipeline buses at its input and writes each
update into one of eight input queues, one per pipeline and bank. Each bank has
a 4:1 round-robin arbiter, which also takes the register port's counter
operations and the clear sweep, and a read-add-write pipeline.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Stage
     - Work
   * - S0
     - Slice input register
   * - S1
     - Queue write, or bypass when the queue is empty. Arbitration, grant
       registered.
   * - S2
     - Read address and epoch copy registered into the active copy's macro.
       Forwarding compares against the operations in S3 to S7. On a hit the
       macro read is not enabled.
   * - S3
     - Macro read data registered, after the 2:1 select of the two macros that
       hold the entry
   * - S4
     - SEC-DED syndrome and correction registered. ECC status valid only when
       no forward hit was found. Forward select precomputed as one-hot.
   * - S5
     - Forward select and saturating add, registered
   * - S6
     - SEC-DED encode registered
   * - S7
     - Write port registers drive the macro. The write lands at the end of S7.

From the slice input register to the SRAM write takes eight cycles without
contention. Each bank takes one operation per cycle with no bubble, so a bank
hammered by all four pipelines drains at one update per cycle.

Forwarding
----------

The S5 loop (sum register, one-hot forward select, 24-bit and 32-bit saturating
adders, sum register) must close in one cycle at SS. It is the critical loop of
the block.

A read issued in S2 sees no write that lands at the same edge or later. An
operation that reaches S5 therefore takes the newest value among the operation
one ahead (in S6), two ahead (in S7) and three, four and five ahead (a
three-entry history of written values, shifted every cycle), and only
otherwise the corrected read data. The compares are made at S2 against the
operations then in S3 to S7, which are exactly the operations that will be in
S6, S7 and history entries 0 to 2 when this one reaches S5. They compare the
epoch copy as well as the entry, so no value crosses an epoch swap. Comparing
against the history at S2 would be wrong, because the history then holds
operations six to eight ahead, which the read already sees and which have left
by S5.

For example, take updates to counter 130 in bank slots 0, 1 and 7 with other
entries between them. The update in slot 1 finds slot 0 in S3 at its S2 and
takes slot 0's sum from S6 at its S5, without reading the macro. The update in
slot 7 finds neither in S3 to S7, and its read sees slot 1's write, which
landed one cycle before the read.

The memory model returns X for a read of the address written at the same edge.
The design never enables such a read, because operation five ahead is exactly
that case and is always a forward hit.

SEC-DED and saturation
----------------------

A 64-bit word holds packets [23:0], bytes [55:24] and seven Hsiao check bits
[62:56] over bits [55:0]. Bit 63 is zero. The all-zero word is a valid code
word, so the clear sweep and the scanner's zero write-back need no encoder.

ECC status acts only when the read data is the value selected at S5. Otherwise
a counter updated every cycle would report errors from reads that were never
enabled, and one real error would be counted up to five times. A correctable
error is corrected and the counter is rewritten clean. An uncorrectable error
restarts the counter from the operation's increment and raises an event with
the counter's index. Because later operations to the same counter take the
forwarded value, one bad word is counted once.

The packet and byte adders saturate independently at all ones.

Epochs and export
=================

Each bank's counters live in four ``sram_1r1w_128x64`` instances: copy A and
copy B, each two macros deep (entry bit 7 selects the macro). The active copy's
ports belong to the read-add-write pipeline and the frozen copy's ports to the
scanner.

A swap is requested by a register write or by the epoch timer. The top's epoch
controller grants it only when the previous export is complete, and then sends
``epoch_swap`` to all four slices in the same cycle. Each slice sends operations
granted after the swap to the new active copy, lets those already in S2 to S7
finish into the old one, and starts its scanner once the last old-copy write
has landed. A swap requested during an export waits and shows as pending.

The scanner reads the frozen copy of both banks at the same entry, corrects
both words, packs them into one record and writes zero back to both. Each slice
sends its 256 records in ascending entry order over its own export path, under
``REC_CREDITS`` (2) credits. The top merges the four paths round-robin into a
128-deep, 128-bit FIFO built from two ``sram_1r1w_128x64`` side by side, and
the output stage presents the records on ``exp_*``. The record has no spare
bit, so ``exp_tlast`` is counted at the output stage. Back-pressure on
``exp_tready`` fills the FIFO and then stops the scanners, and nothing is lost.

Register port
=============

The register port logic sits in the ``reg_clk`` domain beside the east pins. It
holds each request in its own registers and hands it to the core domain by a
four-phase handshake across the clocks, through ``sync_bit`` with three stages
into the core and two into the register domain. Address, data and operation are
qualified by the synchronized request, and read data by the synchronized
acknowledge, so only single bits cross. The core side runs exactly one
operation per request.

A counter operation travels to its slice on that slice's command bus and takes
one arbiter slot in its bank, so it is ordered with the updates around it. The
top keeps at most one command outstanding in the whole engine. For a counter
pair, the packets-word access runs the operation and keeps the bytes in a
snapshot tagged with the index, and the bytes-word access returns the snapshot.
This makes a read-and-clear of the pair atomic without a 56-bit data port.

Neither reset alone cuts the handshake between the domains. The register side
holds its request level until the answer has been delivered to the requester
or dropped, and lowers it together with a delivered flag, so that the core
knows whether a read-and-clear's result reached software. The core side holds
its acknowledge, read data and error through a core reset. Each side's
handshake flops are reset only while that side is idle, and the register side
also withdraws an access in flight when it sees the core's reset. Every
read-and-clear loads the recovery registers, and their valid bit stays set while
the answer is undelivered. The outcome of each reset in each phase is listed in
the *Statistics engine interface*, section Resets. The rules were settled by
the handshake model (see `Protocol model decisions`_).

Protocol model decisions
========================

The register handshake and the bank pipeline were model-checked before their
RTL was written. The *Protocol models* document gives each model's scope, size
and run time, what it leaves out, and the counterexamples with the testbench
runs that replay them. What the models settled is kept here.

Register handshake
------------------

The handshake model covers one requester, read-and-clear as the operation,
the recovery registers, and resets of either domain or both in every phase.
It settled these rules:

* The first version of these rules allowed each side's handshake flops to be
  reset while the other domain was also in reset. On the core side that ran a
  request twice. When a
  register domain reset and then a core reset hit an answered access, the core
  dropped its acknowledge and, seeing the request still raised, ran it again
  after the sweep. The rule is therefore kept on the register side only, where
  it withdraws the access, and the core side is reset only while idle.
* The register side lowers its request together with a delivered flag. Without
  it the recovery registers either lose a dropped result or show a delivered one
  as pending.
* The recovery valid bit means that a read-and-clear's answer was not delivered.
  While it is set every read-and-clear is refused with an error, so a second
  dropped answer cannot overwrite the first.
* A write of ``RECOVERY_INDEX`` clears the valid bit only when its own answer is
  delivered, so software always knows whether its clear took effect.
* A reset of both domains withdraws an access in flight. A request still raised
  afterwards is a new access.
* The core keeps its acknowledge, read data and error through a core reset.
* The register side samples ``csr_req`` during its own reset too. Otherwise a
  request dropped and raised again during the reset would take the old answer.

The rules rest on three timing facts that the RTL must keep. The register
domain's stretched reset (16 cycles of 8 ns) outlasts the three-stage
synchronizer into the core. The register side takes its view of the core reset
from the core's stretched reset, not from the end of the sweep, so a withdrawal
reaches the core long before the 256-cycle sweep ends. At power-up both resets
are low together for at least eight ``reg_clk`` cycles, which clears the
handshake flops that start unknown. The model starts from a clean state and
leaves out the power-up contents, metastability, plain reads and other
registers, and the bytes snapshot, which follows the packets word.

Bank pipeline
-------------

The pipeline model runs S2 to S7 one clock edge at a time, with the history,
updates, read-and-clear and epoch swaps, on two entries in two copies with
two-bit packet and one-bit byte counts that saturate. Every read of an
undefined macro word is an error in the model, as it gives X in our memory
models. It settled these rules:

* The S2 compare set is S3 to S7, and a match needs a valid operation, an equal
  entry and an equal epoch copy. The model found a wrong counter's value
  forwarded when the history was compared, an X read used when S7 was left
  out, and the old epoch's sum carried across a swap when the copy was left
  out.
* The newest match wins. A match in S3 selects S6 at S5, one in S4 selects S7,
  and matches in S5, S6 and S7 select history entries 0, 1 and 2. The read data
  is taken only when nothing matches, and the macro read is enabled only for a
  valid operation with no match.
* The history holds, for each written word, its valid bit, entry, copy and the
  value before encoding.
* The ECC status is registered together with the fact that the read data will
  be selected, and that gates the flags and events. Acting on the status
  whatever the select counted one bad word twice and let the restart drop a
  forwarded count.
* Every operation writes its word at S7. An update writes its sum, a
  read-and-clear writes zero, and a read writes back the corrected value, which
  also scrubs a correctable word. An uncorrectable read-and-clear returns zero
  and writes zero.
* An operation's copy is fixed at its grant. The scanner starts only when no
  operation of the old copy is left in S2 to S7. Starting it earlier let an old
  write land after the scanner had zeroed the word, and the count came back two
  epochs later.

The model leaves out the queues and the arbiter (grants come in any order,
back to back included), presets and plain reads, the snapshot, the real Hsiao
code (a word is only clean, correctable or uncorrectable), the injection
mechanism, more than one bad word at a time, errors in the frozen copy, and the
scanner's own correction and packing.

Memories
========

.. list-table::
   :header-rows: 1
   :widths: 30 22 20 12 16

   * - Macro
     - Type
     - Size (um)
     - Count
     - Use
   * - ``fakeregfile_128x64``
     - 1R1W, 128 x 64
     - 8.36 x 33.6
     - 32
     - Counters, 8 per slice
   * - ``fakeregfile_128x64``
     - 1R1W, 128 x 64
     - 8.36 x 33.6
     - 2
     - Export FIFO
   * - ``fakeram7_256x32``
     - single port, 256 x 32
     - 8.36 x 42.0
     - 4
     - Profile tables

The macros are instantiated only through the wrappers ``sram_1r1w_128x64`` and
``sram_1rw_256x32``. The kit's timing views of these macros are typical only,
so timing that rests on them carries a 10% derate, and every figure in this
document that rests on them is an estimate. The kit ships no usable simulation
model for them, so the project keeps its own in ``macros/``. A read returns data
after the edge that samples it, and a read of the address written at the same
edge returns X.

Scan and clock gating
=====================

Every flop is a scan flop, and every reset inside the block is synchronous,
since the kit's scan flops have no asynchronous reset. Scan chains never mix
clock domains. Chains are stitched by location in layout, so the RTL ties the
scan outputs low apart from the slices' pass-through.

.. list-table::
   :header-rows: 1
   :widths: 25 25 50

   * - Chains
     - Level
     - Domain
   * - 0 to 15
     - Slice ``s`` takes chains 4s to 4s+3
     - ``core_clk``
   * - 16 to 19
     - Top
     - ``core_clk``
   * - 20
     - Top
     - ``reg_clk``

A chain must not end on the first stage of a synchronizer.

Clock gates are instantiated only through the ``clock_gate`` wrapper
(``ICGx2_ASAP7_75t_R``). They sit on wide registers that load rarely, such as
queue storage. Every gate's test enable is driven by ``scan_en``, so every flop
is clocked during shift.

Restricted cell list
====================

The foundry's yield-approved list is built by a script from the installed kit at
build time. It only removes cells, by three rules:

1. No AOI, OAI, AO or OA cell with a three-input group (such as AOI31, AO33 or
   OAI322). NAND3, NOR3 and other cells outside these families stay.
2. No weakest drive of a logic function that also comes in a stronger drive.
3. No SLVT flop, latch or clock gate.

Synthesis and every placement and repair step read the list as dont-use, ECOs
included. Cells that the flow avoids for its own reasons are kept in a separate
list with a reason each, so that the yield list stays exactly what the foundry
rules give.

Floorplan
=========

Outline
-------

The outline is 2:1. Two slices sit west of a vertical spine and two east of
it, with at most 12 um between the north and south slice of each pair. Narrow
strips along the west and east edges hold the port registers. The west slices
are mirrored copies, so that every slice has its pins on the edge that faces the
spine.

Slice
-----

Each bank is an island at the end of the slice away from the spine. Its four
macros stand upright in two columns of two, mirrored so that their pins face a
channel between the columns. The channel holds the bank's read-add-write
pipeline and its scanner read, correct and zero-write logic. Only the granted
operations, the register port's results and the corrected scan entries leave
the island (about 150 nets), over the macros on the slice's own M6 tracks or
out of the channel's ends. The two islands stand side by side. Input queues,
arbiters, the record packer and the command logic sit along the spine edge.

Macro inputs need 50 ps of hold at every corner, while a register beside the
pins launches in about 44 to 54 ps at FF. The channel therefore leaves room for
delay cells, and the macros' clock pins may be taken from an earlier tap of the
tree.

Spine
-----

The four profile SRAMs stand in two staggered columns near the heights where
their pipelines' buses arrive. The crossbar sits in the middle, and the export
FIFO and the register port logic toward the east.

Routing and power
-----------------

Slices route M1 to M6 and the top M1 to M7. Over every slice one M6 track in
three belongs to the top. The slice's M6 track pattern leaves out every third
track, and its abstract shows its real M6 shapes, so the top's router finds
those tracks free. The update buses cross the west slices on them, and the
export and register buses the east slices.

The slice's supply grid ends on M5, and its M5 straps are its supply pins. An
M6 strap wider than the minimum would cover reserved tracks. The top's M8 and
M9 mesh reaches the slice straps by via stacks whose M6 and M7 landing pads
stand at fixed sites on a few of the reserved tracks.

Pins
----

The four update ports are on the west edge, pipeline 0 at the south. The
export stream, the register port and the interrupt are on the east edge.
Clocks, resets and scan are on the south edge under the spine. Each slice has
all its signal pins on the edge that faces the spine.

Sizes and margins
=================

These are first estimates. We derive them here from the macro sizes and the
planned cell counts, and we will replace them with measured figures from the
first synthesis and the layout runs.

Slice area
----------

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Item
     - Area (um2)
   * - Standard cells, about 23,000 at about 0.13 um2
     - about 3,000
   * - Eight counter macros, 8 x 8.36 x 33.6
     - 2,247
   * - Tap and end cells, about 7 a row over 281 rows of 0.27 um
     - about 60
   * - Total
     - about 5,300

At 52% utilization the core needs 5,300 / 0.52, about 10,200 um2, which is
135 x 76 um. Two macros stacked are 67.2 um high, which leaves 4.4 um above
and below each island column for halos and rows.

Die and spine
-------------

Two slices high with a 10 um channel and about 2 um at each edge give
2 x 76 + 10 + 4 = 166 um, so the 2:1 die is 332 x 166 um. Two slices of
135 um and port strips of about 5 um leave a spine of 332 - 270 - 10 = 52 um.

The spine (52 x 166 = 8,632 um2) holds the top's 13,000 cells (about
1,700 um2), four profile SRAMs (4 x 351 = 1,404 um2) and two FIFO macros
(2 x 281 = 562 um2), about 3,670 um2 or 42%. Four profile SRAMs of 42 um
would fill 168 um in one column, more than the die height, so they stand in
two columns.

S5 loop
-------

The period is 952 ps. Less 30 ps of setup uncertainty, 922 ps remain. With the
5% late derate on cells and nets, the loop's own delay may be up to about
878 ps. The first estimate puts the loop (clock to output, one-hot select of six
sources, 32-bit saturating add, setup) at about 650 ps, which with derate is
about 683 ps and leaves about 240 ps. This margin is what the restricted list,
the SLVT cap and placement can spend.

Macro read paths
----------------

The typical view gives 218 ps from the read clock to data for both macro types,
or about 240 ps with the 10% derate. The S3 and T3 registers capture it after
one 2:1 select at most, well inside 922 ps. These figures are estimates.

Forwarding window
-----------------

The read address is sampled at the end of S2, and a write lands at the end of
S7. Counting operations in one bank:

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Operations ahead
     - Stage at this one's S2
     - Source at this one's S5
     - Read sees it
   * - 1
     - S3
     - S6
     - no
   * - 2
     - S4
     - S7
     - no
   * - 3
     - S5
     - history 0
     - no
   * - 4
     - S6
     - history 1
     - no
   * - 5
     - S7, writes at the read's edge
     - history 2
     - no (read would be X)
   * - 6 or more
     - written
     -
     - yes

The window is five operations, and the history needs three entries. The
requirement bounds the input register to write path at eight cycles, S0 to S7,
so a longer pipeline would need a wider window.

Credit round trip
-----------------

A credit spent at T4 comes back after T5, S0, the S1 grant, the slice's
``credit_return`` register and the top's counter update, about five to six
cycles. Under the hammer each of the four queues of a bank is served every
fourth cycle, so a queue needs about 6 / 4 = 1.5 credits in flight to stay
served, and ``QUEUE_DEPTH`` = 4 is enough. Under uniform traffic each queue
receives one update in eight cycles, under one credit in flight. A single
pipeline streaming into one bank alone needs about six credits for one update
per cycle, which the planned depth of 8 gives, while a depth of 4 would limit it
to about 4 / 6 of a cycle. No requirement covers that case.

Reserved M6 tracks
------------------

M6 runs horizontally at a 64 nm pitch, so a 76 um slice has 1,187 M6 tracks, of
which every third, 396, is reserved for the top. The via stacks to the slice's
M5 straps land on a few of them, and about 370 are expected to stay free.
The floorplan check counts them.

The worst slice is an east slice when the pin order puts both east buses over
it:

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Bus over one east slice
     - Wires
   * - Export stream (``exp_tdata``, ``exp_tvalid``, ``exp_tlast``,
       ``exp_tready``)
     - 131
   * - Register port crossing (address 16, write data 32, write, request,
       read data 32, acknowledge, error, interrupt)
     - 85
   * - Register domain reset
     - 1
   * - Total
     - 217

A west slice carries two update buses of 27 wires each (valid, ID, class,
length and ready), 54 in all. The scan enable and the register chain's ends add
at most three wires where they cross. That leaves more than 150 free tracks
over the worst slice.

Macro power
-----------

For the IR drop analysis each 128 x 64 macro counts 2.5 mW and each 256 x 32
macro 1.5 mW. A slice carries 8 x 2.5 = 20 mW of macros and the spine
2 x 2.5 + 4 x 1.5 = 11 mW. Because the drops of the two levels add, the 2%
limit per rail is split into 1% inside the slice, measured at its M5 pins, and
1% at the top.

Budgets
=======

These are the targets. Measured results come from the runs.

.. list-table::
   :header-rows: 1
   :widths: 36 38 26

   * - Budget
     - Target
     - Checked by
   * - Core period
     - 952 ps at SS, setup uncertainty 30 ps, hold uncertainty 8 ps, 5% OCV
     - sign-off
   * - Macro timing
     - 10% derate on typical-only views
     - sign-off
   * - Update ports
     - 430 ps input and output delay on ``core_clk``
     - sign-off
   * - Export stream
     - 475 ps input and output delay on ``core_clk``
     - sign-off
   * - Register port
     - 3.2 ns input and output delay on ``reg_clk``
     - sign-off
   * - Slice cells
     - about 23,000, set by ``QUEUE_DEPTH``
     - first synthesis
   * - Top cells
     - about 13,000
     - first synthesis
   * - Slice utilization
     - 52% at RTL freeze
     - project script
   * - Channels between slices
     - 12 um at most
     - project script
   * - SLVT share
     - 28% of cells at most, each level
     - project script
   * - Banned cells
     - none in any netlist, ECOs included
     - project script
   * - Static IR drop
     - 1.0% in the slice plus 1.0% at the top, per rail
     - sign-off at each level
   * - Reserved M6 tracks
     - kept free over every slice
     - floorplan check
   * - Sustained throughput
     - ``updates_per_cycle`` at least 3.92
     - testbench, workload run
   * - Ready low
     - ``ready_low_pct`` at most 1.99
     - testbench, workload run
   * - Hammered bank
     - ``hammer_updates_per_cycle`` at least 0.998
     - testbench, hammer run

The testbench prints each throughput figure as a ``FIGURE`` line. The workload
run keeps all four ports valid every cycle with indices spread uniformly.
``updates_per_cycle`` counts accepted updates per cycle and ``ready_low_pct``
is the worst port's share of cycles with ready low, both after warm-up. The
hammer run sends all four pipelines to one bank and counts accepted updates per
cycle over 2,000 cycles that start once every queue of that bank is full, so
that the queue fill is left out.
