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
     - ``func``, ``shift``, ``scan_enable`` (from release 3.0)
     - ``shift`` runs both clocks at 100 MHz with ``scan_en`` high, and
       ``scan_enable`` runs them at 100 MHz with ``scan_en`` free
   * - Queue depth
     - ``QUEUE_DEPTH``
     - Entries per input queue, 16 (allowed 4 to 16), set in ``stats_pkg``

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
     - Port register beside the west pins, a two-entry skid buffer, so that
       ``updP_ready`` is a register output
   * - T1
     - Spine input register, after the bus has crossed the west slice on M6.
       It is a two-entry skid buffer as well, so that no ready path crosses the
       slice.
   * - T2
     - Profile SRAM address
   * - T3
     - Two-entry buffer that captures the profile SRAM data in the cycle after
       every read. The index add and the class-enable test are made as the word
       is captured.
   * - T4
     - Credit check for the target queue
   * - T5
     - Crossbar output register toward the target slice

Every stage that can stall is elastic. A lookup read is issued only when a T3
slot will be free for it, so a stall holds only new profile reads. T3 captures
the SRAM output after every read because the SRAM does not hold its output, and
a register port access to the profile table may use the SRAM in a stalled cycle.
Such an access takes one cycle of its pipeline's SRAM, in a cycle without a
lookup, and so holds that pipeline's lookups for one cycle.

A dropped update (class not enabled) leaves at the head of T3 without taking a
credit and pulses the pipeline's drop count.

Credits
-------

The top keeps one credit counter per input queue, that is per pipeline, slice
and bank (32 in all), each holding up to ``QUEUE_DEPTH``. An update spends a
credit at T4, and the slice returns it as a one-cycle registered pulse on
``credit_return`` when the entry leaves the queue. An update without a credit
waits in T4 and stalls its own pipeline only. ``updP_ready`` goes low only when
the port's skid buffer fills behind such a stall.

We hold the counters at ``QUEUE_DEPTH`` until the clear sweep ends, because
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
The snapshot, its tag and its valid bit are core registers in ``core_regs``, as
is the preset staging register, and only the core reset clears them. A register
reset between the two words of a pair therefore leaves them, and the bytes word
still returns the bytes that the packets word removed.
A profile access starts one cycle after the core register file raises its
request and is acknowledged two cycles later for a write and three for a read.

Neither reset alone cuts the handshake between the domains. The register side
holds its request level until the answer has been delivered to the requester
or dropped, and lowers it together with a delivered flag, so that the core
knows whether a read-and-clear's result reached software. The core side holds
its acknowledge, read data and error through a core reset. Each side's
handshake flops are reset only while that side is idle, and the register side
also withdraws an access in flight when it sees the core's reset during its
own. Every read-and-clear loads the recovery registers, and their valid bit
stays set while the answer is undelivered. The outcome of each reset in each
phase is listed in the *Statistics engine interface*, section Resets. The rules
were settled by the handshake model (see `Protocol model decisions`_).

Counting ``reg_clk`` edges from the fall of ``reg_rst_n``, the register side's
own reset acts from the fifth edge, and it leaves reset at the 20th edge after
``reg_rst_n`` rises. A request that the register side first samples high at one
of the first four edges is taken at once if the side is idle, and it is then
treated like any access taken before the reset. From the fifth edge on nothing
is taken. A request that is high at the 20th edge after the rise is taken there
as a new access, and one dropped before then never runs. Every low sample of
``csr_req`` is recorded, in reset too, so a request raised again after a drop is
always a new access and never gets the dropped access's answer. For example, a
read-and-clear is taken at edge 2 and its answer arrives at edge 8, inside the
reset. The requester drops ``csr_req`` at edge 5 and raises a profile write at
edge 6. The answer is never shown, the result stays in the recovery registers
with their valid bit set, and the write is taken at the 20th edge after the
rise and runs.

The register side sees the core reset through a two-stage synchronizer, and the
core domain is in reset from about five ``core_clk`` cycles after ``core_rst_n``
falls until 20 cycles after it rises. A withdrawal therefore needs the
synchronized core reset to be active at an edge where the register side's own
reset acts, the fifth edge after ``reg_rst_n`` falls or later. With both pins
falling together at their minimum widths, the core reset ends about 22 ns after
the fall. The register side samples it last at its third edge and acts on it at
its fifth, so it withdraws only when its first edge comes within about 6 ns of
the fall, which is four alignments of the two clocks in five. Otherwise the two
resets act one after the other as resets of one domain each. An access caught
in the core is then answered with ``csr_error`` after the sweep, one that the
core has not yet seen runs after the sweep, and an answer already raised in the
core is kept. Software that resets both domains together must therefore accept
either outcome for a request that it holds through them.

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
* A reset of both domains withdraws an access in flight when the register side
  sees the core reset while its own reset acts. A request still raised
  afterwards is a new access. The model treats every overlap of the two resets
  this way, and in the RTL a short overlap can miss it (see `Register port`_),
  in which case each domain's own rule applies.
* The core keeps its acknowledge, read data and error through a core reset.
* The register side samples ``csr_req`` during its own reset too. Otherwise a
  request dropped and raised again during the reset would take the old answer.

The rules rest on two timing facts that the RTL keeps. The register side takes
its view of the core reset from the core's stretched reset, not from the end of
the sweep, so a withdrawal reaches the core long before the 256-cycle sweep
ends. At power-up both resets are low together for at least eight ``reg_clk``
cycles, which clears the handshake flops that start unknown. The model also
assumes that the core sees every register reset before it ends. The RTL does not
need this, because its core side never looks at the register reset. Only the
rejected first version of the rules did. The model starts from a clean state
and leaves out the power-up contents, metastability, plain reads and other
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

Decisions made in the RTL
-------------------------

The RTL had to settle some cases that the models leave out. In the register
handshake:

* A ``csr_req`` sampled low at any ``reg_clk`` edge counts as dropped, also
  during a register domain reset.
* ``csr_ack`` falls at the fifth ``reg_clk`` edge that samples ``reg_rst_n``
  low, and an answer shown before then counts as delivered.
* An access caught by a core reset before its answer gets ``csr_error`` once
  ``core_ready`` rises. An acknowledge already raised in the core is kept and
  may reach ``csr_ack`` during the sweep.
* The preset staging register stays valid after its preset, and the snapshot
  is not used up by a read of the bytes word.
* A clearing write and an event in the same cycle leave the count of that
  cycle's events. An event wins over a clearing write of ``ECC_LAST`` and over
  the write-1-to-clear of ``IRQ_STATUS``.

In the bank pipeline:

* A preset writes its value at S7 like every other operation, so every valid
  operation takes part in the S2 compares. It reads nothing, so it never raises
  an ECC event.
* A forward from a read-and-clear one slot ahead selects nothing, because its
  sum register holds the value read and not the zero it writes. The base is
  then zero, as it would be from the written word.
* An operation granted at the edge that carries ``epoch_swap`` still goes to the
  old copy. Only operations granted from the next cycle count into the new one.
* Error injection flips bits only at the macro's write data. The S7 word and
  the history keep the clean value, so an operation that forwards it never sees
  the error.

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

The functional constraints hold ``scan_en`` low by case analysis and the shift
constraints hold it high, so neither mode times a path that starts at the enable. The
layout flow leaves it free, so that the shift paths get hold repair too, and it drops
the enable's setup at the functional period at the top (``set_false_path -setup -from
scan_en``), because the enable only changes in shift mode. Sign-off reads the
functional constraints with the case analysis and never sees that exception.

From release 3.0 a third mode, ``scan_enable``, times the enable's own tree: both
clocks at 100 MHz and the port delays of shift mode, with ``scan_en`` left free at a
fifth of the period. It covers the SE pin of every scan flop and the test enable of
every clock gate at both levels, and at the top the slices' ``scan_en`` pins against
the setup and hold arcs of the slice's timing view. In releases 1.0 to 2.1 no mode
times these paths.

Clock gates are instantiated only through the ``clock_gate`` wrapper
(``ICGx2_ASAP7_75t_R``). They sit on wide registers that load rarely, such as
queue storage. Every gate's test enable is driven by ``scan_en``, so every flop
is clocked during shift.

Restricted cell list
====================

The foundry's yield-approved list is built by a script from the installed kit at
build time. It reads the SS Liberty files, which hold 835 cells in four
threshold-voltage flavours (RVT, LVT, SLVT and the SRAM flavour), and only
removes cells, by three rules:

a. No AO, AOI, OA or OAI cell with a three-input group (such as AOI31, AO33 or
   OAI322). The rule goes by the family names in this list. A cell belongs to
   the families only if its name is one of these four followed by its group
   sizes. Compound cells named otherwise, such as A2O1A1I and O2A1O1I,
   stay under this rule, as do NAND3, NOR3 and the other cells outside the
   families.
b. No weakest drive of a logic function that also comes in a stronger drive.
   A function is a name stem (such as NAND2 or DFFHQN), and the rule is judged
   within each flavour. For example, the weakest RVT drive of a stem is removed
   only if a stronger RVT drive exists. The script stops if two cells of one
   stem differ in their pins or functions. O2A1O1Ixp33 and ICGx1 go by this
   rule, while ``ICGx2_ASAP7_75t_R``, which the clock gate wrapper uses, stays.
c. No SLVT flop, latch or clock gate.

.. list-table:: Cells removed (the list's own report from the build)
   :header-rows: 1
   :widths: 60 40

   * - Rule
     - Cells
   * - a, three-input groups
     - 156
   * - b, weakest drive
     - 193
   * - c, SLVT sequential cells
     - 42
   * - Any rule
     - 345, leaving 490

Synthesis and every placement and repair step read the list as dont-use, ECOs
included. Cells that the flow avoids for its own reasons are kept in a separate
list with a reason each, so that the yield list stays exactly what the foundry
rules give.

Floorplan
=========

Outline
-------

The die is 349.44 x 174.72 um, exactly 2:1. Two slices stand west of a
vertical spine and two east of it, with a 9.984 um channel between the south and
north slice of each pair. Strips 5.4 um wide along the west and east edges hold
the port registers.

The slice has all its pins on its own east edge. The west pair therefore stands
as drawn and the east pair is mirrored about the y axis (MY), so that every slice
faces the spine. No slice is flipped about the x axis, because that would move
its reserved M6 tracks off the top's track grid. Slice corners stand on multiples
of 192 nm in y for the same reason.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - Instance
     - Position
     - Orientation
     - Pins face
   * - ``u_slice0``
     - south-west
     - R0
     - east, toward the spine
   * - ``u_slice1``
     - north-west
     - R0
     - east, toward the spine
   * - ``u_slice2``
     - south-east
     - MY
     - west, toward the spine
   * - ``u_slice3``
     - north-east
     - MY
     - west, toward the spine

Slice
-----

The slice die is 131.60 x 76.80 um, and its core 130.52 x 75.6 um (280 rows).
The height is a whole number of 192 nm periods, so the slice has exactly 400
reserved M6 tracks.

The two banks are islands at the west end of the slice, away from the spine and
the pins. Each island has two columns of two macros. Copy A stands in the west
column, mirrored (MY) so that its pins face east, and copy B in the east column
as drawn (R0), with its pins facing west. The two columns face a 10.8 um
channel that holds the bank's read-add-write pipeline and its scanner read,
correct and zero-write logic. The deep 0 macro of each column sits on the core's
south edge and the deep 1 macro on its north edge, which leaves 8.4 um of rows
between them. Input queues, arbiters, the record packer and the command logic
sit along the east edge beside the pins.

Each macro column is moved east by whole sites until the nearest M5 track
outside its pins is 10 nm out for copy A and 18 nm out for copy B, and the two
islands stand 0.216 um apart. The first detailed routes left 1,001 markers at
the macro pins and between the islands, and none once the columns were placed
this way (*Slice routing: macro pin access*, runs 1 to 3).

Macro inputs need 50 ps of hold at every corner, while the registers beside the
pins launch in about 44 to 54 ps at FF. The clock tree therefore clocks the 16
macro clock pins 30 ps ahead of the registers (a latency of -30 ps built as
skew), which clears every macro input at FF without delay cells (*Slice clock
tree: macro clock pins*).

Spine
-----

The four profile SRAMs stand in two staggered columns, each at the height where
its pipeline's bus comes off the west slice. Pipelines 0 and 2 take the west
column, with their pins facing west to the buses, and pipelines 1 and 3 the east
column, mirrored so that their pins face east to the crossbar. The crossbar sits
in the middle. The two export FIFO macros stand in one column in the east of the
spine beside the south-east slice, with their pins facing west to the merge. The
register port logic sits at the east edge beside its pins.

The FIFO column is moved west by whole sites until its pins lie 18 nm from an M5
track. A trial detailed route of the top left about 1,100 M4 markers at the FIFO
pins with the track 42 nm out, and none with this placement.

Routing and power
-----------------

Slice signals are routed on M2 to M6 and the top's on M1 to M7. Over every
slice one M6 track in three belongs to the top. These reserved tracks lie at
144 nm plus a multiple of 192 nm from the slice origin. The slice's own M6 track pattern keeps only the
other two (offsets 16 and 80 nm in each 192 nm period), and its abstract shows
its real M6 shapes, so the top's router finds the reserved tracks free. The
update buses cross the west slices on them. The export stream crosses the
south-east slice and the register port the north-east slice, so neither east
slice carries both.

The slice's supply grid has M1 and M2 rails and M5 straps at a 2.7 um pitch,
and no M6 straps, since an M6 strap wider than the minimum would cover reserved
tracks. The M5 straps are the slice's supply pins. The pitch was halved from
5.4 um after the slice's first sign-off IR analysis found 1.41% of drop at the
counter macros, which were fed by one or two straps each. On the 2.7 um grid the
same analysis gave 0.69%, and 0.36% (VDD) and 0.33% (VSS) once it was fed at the
stacks of the top's mesh (the slice's fourth sign-off run), and 0.37% and 0.35%
at the RTL-freeze outline (*Closure at the RTL-freeze outline*). The top's M8
and M9 mesh reaches the slice straps by via stacks whose M6 and M7 landing pads
stand on reserved tracks. Each strap's supply pin is written as pieces 1.08 um
long that tile it, so that the top's IR analysis, which loads a hard block at the
centre of each supply pin shape, spreads the slice's current along its straps as
the cells draw it.

The top's spine has the slice's M5 pattern, and its M8 and M9 straps stand at
5.4 um for each rail. The export FIFO macros draw the most of any spine macro, and
over each of them the core straps give way to M5 straps of its own at 0.81 um,
nine of VDD and ten of VSS, with their own stacks up to M8.

Pins
----

The four update ports are on the west edge, pipeline ``p`` in the ``p``-th half
slice height from the south, where its bus crosses the west slice. The export
stream is on the east edge beside the south-east slice, and the register port
with the interrupt beside the north-east slice. Clocks, resets and scan are on
the south edge under the spine.

Sizes and margins
=================

We first derived these figures from the macro sizes and the planned cell
counts. They are now replaced by measured figures, each with the run record
that gave it, and the plan's estimate is kept beside it.

.. list-table::
   :header-rows: 1
   :widths: 24 20 30 26

   * - Item
     - Plan
     - Measured
     - Run record
   * - Slice cells
     - about 23,000
     - 13,359 synthesized, 4,680 of them registers (``QUEUE_DEPTH`` 16),
       16,056 placed with scan, port buffers, the clock tree and repair
     - *Closure at the RTL-freeze outline*, release runs
   * - Top cells
     - about 13,000
     - 11,731 synthesized, 16,076 placed with scan, port buffers, the clock
       tree and repair
     - *Closure at the RTL-freeze outline*, release runs
   * - Slice outline
     - 135 x 76 um
     - 131.60 x 76.80 um
     - *Closure at the RTL-freeze outline*
   * - Slice utilization
     - 52%
     - 50.3% placed, 51.9% routed
     - *Closure at the RTL-freeze outline*
   * - Die
     - 332 x 166 um
     - 349.44 x 174.72 um
     - *Closure at the RTL-freeze outline*
   * - Spine width
     - 52 um
     - 70.04 um
     - *Closure at the RTL-freeze outline*
   * - Channel between slices
     - 10 um
     - 9.984 um
     - *Closure at the RTL-freeze outline*
   * - Free reserved M6 tracks a slice
     - about 370 of 396
     - 361 to 363 of 400
     - *Trial netlist at placement, both levels*
   * - S5 loop
     - about 650 ps
     - about 840 ps, within a few ps of the slice's worst path
     - *Trial netlist at placement, both levels*

Queue depth
-----------

``QUEUE_DEPTH`` is 16. The plan set it at 8, with the slice at about 23,000
cells. The first synthesis at 8 gave only 10,725 cells, and the requirements
accept any depth from 4 to 16, so we took the depth that comes nearest the
planned size. Each entry costs about 330 cells a slice.

.. list-table:: Slice cells by depth, first synthesis (*Trial netlist at placement, both levels*)
   :header-rows: 1

   * - Depth
     - 4
     - 8
     - 12
     - 16
   * - Cells
     - 9,228
     - 10,725
     - 12,065
     - 13,401

At 16 the slice is still 42% under the estimate, and nothing in the function is
missing that would explain the gap. What the deeper queues buy is room for a
burst into one bank. When all four ports start to hammer one bank together, they
take 49 updates at depth 4 and 113 at depth 16 up to and including the core_clk edge
at which the first of them holds updP_valid high with updP_ready low; ports not yet
stalled still transfer at that edge (*Queue depth probe*). The cost is area, which
the slice width absorbs.

Slice area
----------

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Item
     - Plan (um2)
     - Measured (um2)
   * - Standard cells with scan, taps, port buffers and repair
     - about 3,060
     - 2,873 routed (2,817 of cells, 55 of taps)
   * - Eight counter macros, 8 x 8.36 x 33.6
     - 2,247
     - 2,247
   * - Total at placement
     - about 5,300
     - 4,958
   * - Total routed
     -
     - 5,120

The measured figures come from the routed slice at the RTL-freeze outline
(*Closure at the RTL-freeze outline*). The plan priced 23,000 cells at about
0.13 um2. The real slice has 13,359 synthesized cells, which take about 0.21 um2
each once scan flops, taps, buffers, the clock tree and repair are added.

The first layout took a core of 127.44 um from the placed area (4,957 um2 at
52% needs about 9,530 um2), which gave 51.4% at placement and 53.3% once the
clock tree and hold repair were in. The outline frozen with the RTL counts the
routed area instead (section RTL freeze). Two macros stacked are 67.2 um high
and the core is 75.6 um high (280 rows of 0.27 um), so the core is 130.52 um
wide, and with a 0.54 um margin on each side the slice die is 131.60 x 76.80 um.
The routed slice there is 51.9% utilized, 50.3% at placement.

Die and spine
-------------

The spine's need sets the die. The top's first placement (commit 789f27f, before
its run record) had 2,460 um2 of cells and 170 um2 of taps. With the four
profile SRAMs (4 x 351 = 1,404 um2) and the two FIFO macros (2 x 281 = 562 um2)
that is about 4,600 um2. At 40% density it needs 11,500 um2, which is 68 um of
width over the spine's 170 um of rows, and we keep 70 um.

The width is then the sum of these:

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Item
     - Width (um)
   * - Two slices, 2 x 131.60
     - 263.20
   * - Spine
     - 70.0
   * - Two port strips, 2 x 5.4
     - 10.8
   * - Four macro halos, 4 x 1.08
     - 4.32
   * - Core inset, 2 x 0.54
     - 1.08
   * - Total
     - 349.40

Half of that, 174.70 um, is more than the 159.36 um that two slices need in
height (2 x 76.8 um, a least channel of 1.92 um and 1.92 um at each edge). So
the width sets the 2:1 die, and rounded up to whole 192 nm steps it is
349.44 x 174.72 um (61,054 um2). The spine comes out at 70.04 um. Of the 15.36 um of
spare height the channel between slices takes 9.984 um, the most that stays
within 10 um on the 192 nm grid and well under the 12 um limit, and the north
and south edges share the rest. The floorplan script reads every figure from
the slice abstract, so the outline follows a new slice size.

The spine holds the top's 16,076 routed cells and 6,044 taps (*Closure at the RTL-freeze outline*).

S5 loop
-------

The period is 952 ps. Less 30 ps of setup uncertainty, 922 ps remain, and with
the 5% late derate on cells and nets the loop's own delay may be up to about
878 ps. The plan estimated the loop at about 650 ps. At placement the slice's
worst path arrived at 842.4 ps against 922 ps required (+38.1 ps), and the S5
loop (``s5_select`` to ``s6_sum``) followed within a few picoseconds (*Trial
netlist at placement*). The loop therefore uses nearly all of the period rather
than two thirds of it. Routed and extracted at the RTL-freeze outline, the
slice meets setup with +71.3 ps at SS, on an S5 loop path (``s5_select`` to
``s6_sum``) of bank 0 (*Closure at the RTL-freeze outline*, release runs).

Macro read paths
----------------

The typical view gives 218 ps from the read clock to data for both macro types,
or about 240 ps with the 10% derate. The S3 and T3 registers capture it after
one 2:1 select at most, well inside 922 ps. The counter macros are clocked 30 ps
early (see the slice floorplan), which gives their read paths 30 ps more. These figures
rest on typical-only views and remain estimates.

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

A credit spent at a T4 edge can be spent again four edges later. The update
spends one cycle in T5 and one in the slice input register (S0). An update that
finds its queue empty is granted at S1 straight from that register, and the
grant is registered into ``credit_return``, which reaches the top's credit
counter with no register between. The counter takes the pulse at the third
edge, and T4 sees the credit at the fourth. Under the hammer each of the four
queues of a bank is served every fourth cycle, so a queue needs 4 / 4 = 1
credit in flight to stay served. Under uniform traffic each queue receives one
update in eight cycles, under one credit in flight. A single pipeline streaming
into one bank alone needs four credits for one update per cycle, so every
allowed depth from 4 to 16 sustains one update a cycle there. No requirement
covers that case.

The testbench measures 4.0 updates per cycle with ready never low on the
uniform workload (``+test=workload``), and 1.0 update per cycle on a hammered
bank (``+test=hammer``), both on the RTL.

Reserved M6 tracks
------------------

M6 runs horizontally at a 64 nm pitch, so a 76.8 um slice has 1,200 M6 tracks,
of which every third, 400, is reserved for the top. The via stacks of the top's
supply mesh take 37 to 39 of them over each slice, and 361 to 363 stay free after
placement (*Trial netlist at placement, both levels*). Routed, every M6 shape of the slice
lies on its own tracks, so all 400 keep the full M6 spacing (*Slice routing:
macro pin access*).

The floorplan check holds every slice to the free tracks that both east buses
would need over one slice, although the pin placement now splits them:

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Bus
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
at most three wires where they cross.

Macro power
-----------

For the IR drop analysis each 128 x 64 macro counts 2.5 mW and each 256 x 32
macro 1.5 mW. A slice carries 8 x 2.5 = 20 mW of macros and the spine
2 x 2.5 + 4 x 1.5 = 11 mW. Because the drops of the two levels add, the 2%
limit per rail is split into 1% inside the slice, measured at its M5 pins, and
1% at the top. The slice meets its share with 0.37% on the 2.7 um strap grid
(see `Routing and power`_) and the top with 0.78% (*Closure at the RTL-freeze
outline*, release runs). In the sign-off's power analysis of the workload each
export FIFO macro draws 5.8 mW, since it is written and read at every export
cycle, and this sets the drop at the top.

Budgets
=======

These are the targets. Measured results come from the run records.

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
   * - Slice ports
     - 380 ps input delay (40% of the period) with a 20 ps minimum, 430 ps
       output delay (45%), in both modes
     - sign-off of the slice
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
     - at least 217 free over every slice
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

The slice port budgets follow from the spine. Every slice input is launched by a
register in the spine and crosses up to about 100 um of buffered spine wiring,
so the top takes 40% of the period. An output also needs the spine register's
setup and, for the export merge, one arbiter decision, so the top takes 45%. The
slice keeps 542 ps and 492 ps for its side, where its S0 and output registers
stand beside the pins. The 20 ps minimum is less than any spine register's clock
to output at FF.

The testbench prints each throughput figure as a ``FIGURE`` line. The workload
run keeps all four ports valid every cycle with indices spread uniformly.
``updates_per_cycle`` counts accepted updates per cycle and ``ready_low_pct``
is the worst port's share of cycles with ready low, both after warm-up. The
hammer run sends all four pipelines to one bank and counts accepted updates per
cycle over 2,000 cycles that start once every queue of that bank is full, so
that the queue fill is left out.

RTL freeze
==========

The RTL was frozen at commit 4cf9c37, once the testbench met the coverage bars on both
levels (99.6% of lines and 99.2% of branches over the top's runs, 100% of both over the
slice's RTL) and the last changes that the layout and gate-level runs called for were in.
From then on an RTL change needs a reason from a report, a review or a failing test,
written in its commit message.

The outline at 52% slice utilization follows from the slice's first whole sign-off run
(the slice sign-off record). Cells, taps and macros come to 5,131 um2 there (2,828 um2 of
cells, 55 um2 of taps, 2,247 um2 of macros) in a core of 9,634 um2, which is 53.3%. At
52% the core needs 9,867 um2. With the core height held at 75.6 um (two stacked macros
and the rows between them) that is 130.52 um of core width, so the slice die is
131.60 x 76.80 um (10,107 um2). The top keeps its spine of 70 um, its port strips of
5.4 um and the halos, so its width becomes 2 x 131.60 + 70 + 2 x 5.4 + 4 x 1.08 +
2 x 0.54 = 349.4 um, and at 2:1 the top die is about 349.4 x 174.7 um (61,040 um2).

The layout is built at this outline. The routed slice is 51.9% utilized, and the
floorplan check holds it to 52% within half a point. The top comes out at
349.44 x 174.72 um (61,054 um2), under the limit of 61,660 um2 (*Closure at the
RTL-freeze outline*).

Two RTL changes were made after freeze, each for a finding of the design review. The
slice's ``scan_done`` output and its register were removed, since the top never used
them (R16, commit edbf577), and the register port's withdrawn-request assertion was
restored with an arming flag that synthesis removes (R17, commit ca43794). Neither
changes the function at the ports.

Release 1.1
===========

Release 1.1 adds a dropped update to the interrupt (``IRQ_STATUS`` bit 3 and
``IRQ_ENABLE`` bit 3, *Statistics engine interface*, section Interrupt). The change is
made as a functional ECO on the signed-off top, so that the released RTL, testbench,
constraints and layout scripts stay as they are and ``make`` still rebuilds release 1.0
exactly.

RTL change
----------

In ``core_regs`` the status, enable and set vectors of the interrupt grow from three
bits to four, and bit 3 of the set vector is the OR of the four registered drop pulses
(``drop_seen``), the same pulses that increment the drop counts. The status and enable
reads return four bits. No port, no other register and nothing in the slice changes.
The change is one patch in ``eco/``, with the testbench's directed tests, and ``make
eco-source`` applies it to a copy of ``rtl/`` and ``tb/`` under ``build/eco/source``.

Four registers get a new next-state function. Two are new and two take a wider cone:

.. list-table::
   :header-rows: 1

   * - Register
     - Change
   * - ``u_csr.u_core_regs.irq_status[3]``
     - New, set by any drop, cleared by a write of 1 to bit 3
   * - ``u_csr.u_core_regs.irq_enable[3]``
     - New, loaded by a write of ``IRQ_ENABLE``
   * - ``u_csr.u_core_regs.irq``
     - ORs in bit 3 of status and enable
   * - ``u_csr.u_core_side.cross_rdata[3]``
     - Takes the new bits on a read of ``IRQ_STATUS`` or ``IRQ_ENABLE``

ECO plan
--------

No tool computes a functional patch, so we make it in steps on the released routed
database of the top (``build/stats_engine/final``), in one layout session
(``flow/stats_engine/eco_1_1.tcl``):

1. Synthesize the patched RTL with the release's script and settings.
2. In the new netlist, take the fan-in cone of each register in the table above, back
   to register outputs, ports, slice pins and macro outputs
   (``flow/stats_engine/eco_cones.py``). Registers keep their names between the
   netlists, and gates and nets do not, so the cone's inputs are found in the database
   by register, port or pin, and its gates come in under new names (``eco_cell_N``).
3. Remove the fillers and start incremental global routing.
4. Make the two new registers scan flops of the same cell as their bit-2 neighbours,
   and take clock and scan enable from those neighbours, so that they sit on the same
   leaf of the clock tree and the same branch of the scan enable tree.
5. Connect each changed register's data input to its new cone and remove every gate
   that then drives nothing.
6. Place each new cell at the mean place of the cells it connects to, and legalize
   with every other cell locked, so that nothing released moves.
7. Link each new flop into the core chain of its nearest scan flop, just ahead of
   it. The chain stays in place order and grows by one flop, and its inversion count
   changes, so the chain tables are written again from the database.
8. Remove the wires of every net whose pins changed, route those nets incrementally,
   put the fillers back and connect their supplies.
9. Report setup and hold at every pin of the four registers, and stop on a miss. The
   new cones carry no repair, since the ECO's run gives them 296 ps of setup slack or
   more and 10 ps of hold or more (*Release 1.1 ECO*).

The block has no spare cells, so the ECO changes the base layers as well as the metal.
The slices are not touched. The ECO has its own sign-off configuration
(``signoff/stats_engine_eco.toml``), with the top's locked limits and its own goals.
Its frozen table compares the result with the released database and keeps ports, pin
shapes and order, outline, placement, clock tree, logic and the supply layers M8 and
M9. It excepts exactly the cells that the ECO changes, each with its reason: the two new
registers and their clock tree sinks, the two registers with new cones, the two scan
flops whose scan input now comes from a new flop, and the 13 gates of the old cones.
Release 1.0 keeps its configurations.

Release 2.0
===========

Release 2.0 is a faster speed grade of the engine: ``core_clk`` at 833 ps (1.2 GHz
at SS, 0.63 V, 100 C) with release 1.1's function. Both levels are laid out again
as a new base, in release 1.0's outline and with its pins and pin order, so that the
chip takes the grade into its floorplan unchanged. ``reg_clk``, scan shift, the
uncertainties, OCV, the restricted list and every other budget stand as for release
1.0. The sign-off configurations are ``stats_slice_1200`` and ``stats_engine_1200``.
Modules, instances, clocks, modes and ports keep their names. The pins of both levels
are copied shape for shape from release 1.0's databases, since release 1.0's pin
scripts place them after a trial placement of the netlist, which differs.

The RTL and testbench are release 1.0's with release 1.1's patch and then the
grade's own patches, applied in that order to a copy by ``make grade-source``:

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Patch
     - Change
   * - ``eco/release_1_1.patch``
     - Release 1.1 (section Release 1.1)
   * - ``eco/release_2_0_bench.patch``
     - Testbench only: ``IRQ_STATUS`` bit 3 while a drop count is saturated
       (finding R30 of the release 1.1 review)
   * - ``eco/release_2_0_rtl.patch``
     - ``export_output``: the two data clock gates open while data is at hand,
       and the loads, which depend on ``exp_tready``, select the data (section
       Export output clock gates)

A timing change in the RTL goes into a further patch, ``eco/release_2_0_rtl.patch``,
only where a report of this release shows that the layout cannot close a path. It
must pass the testbench, the mutants and the equivalence proof as the released RTL
does, and it is then listed in the table above.

The saturated drop count cannot be reached from the ports (it takes 2\ :sup:`32`
drops), so the test presets the count by a force on ``drop_count`` inside
``core_regs``. Sign-off's testbench may not reach inside the design, so the preset
and the test stand under ```ifdef BENCH_PRESETS``. Sign-off's runs leave them out,
and ``make grade-sim-presets`` runs ``+test=registers`` with them, in the simulator.
``make grade-sim-faults`` shows that this run fails on a design that does not set
bit 3 while the count is saturated.

Release 1.0 at the new period
-----------------------------

Before the grade was laid out, release 1.0's signed-off netlists and SS parasitics
were timed against the grade's constraints, the slice alone and the top flat with
its four slices (``make grade-released-paths``, whose output is
``runs/release_2_0_released_paths.txt``). Both levels miss by about 48 ps, and each
level's 50 worst endpoints fall in one class:

.. list-table::
   :header-rows: 1
   :widths: 16 20 10 10 10 16 18

   * - Level
     - Class
     - Of the 50 worst
     - Worst slack
     - Cells a path
     - RVT/LVT/SLVT
     - Worst path
   * - Slice
     - Bank forwarding loop
     - 50
     - -47.7 ps
     - 24.3
     - 7/14/79%
     - ``s5_select`` to ``s6_sum``
   * - Top
     - Export merge into the FIFO macros' write data
     - 50
     - -49.0 ps
     - 15.6
     - 74/17/8%
     - ``read_slot`` to ``wdata_in``

Further from the top of the list the other classes appear. In the slice's 400
worst endpoints there are 112 of the forwarding loop (82 missing), 287 of other
logic, mainly the input queues' credit counts (31 missing, worst -18.7 ps, half of
their cells RVT), and one macro read (+78.4 ps). No port or scan path of the slice is
among them, so each has more than 81 ps at the grade's budgets. At the top, of the
515 endpoints of its own level among the worst of each clock group, 120 are the
export merge (99 missing), 349 lie in the register block's core side (11 missing,
worst -7.6 ps into the ECC counts), 16 are ports (2 missing, worst -3.3 ps from
``exp_tready`` to the FIFO count), two are profile macro reads (+26.0 ps) and 11
other spine logic (+32.6 ps). The crossbar and the spine-to-slice paths are not
among them. Hold does not depend on the period and is not part of this list.

What we expect to close each class, in order of cost:

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - Class
     - Expected to close it
     - Cost
   * - Bank forwarding loop
     - Synthesis at 833 ps and repair in the layout. Release 1.0's netlist was
       mapped for 952 ps, and the loop is already 79% SLVT, so threshold voltage
       alone has little left. If the layout falls short, the RTL patch takes the
       five forward sources other than ``s6_sum`` one stage earlier, into a new S5
       register, which leaves a 2:1 select ahead of the adders.
     - About 2% more slice cells from synthesis. The patch would add 56 flops a
       bank (112 a slice, under 1% of its cells)
   * - Other slice logic
     - Threshold voltage and sizing in the layout repair
     - A few hundred LVT and SLVT cells
   * - Export merge
     - Threshold voltage and sizing (the paths are three quarters RVT), and the
       merge placed beside the FIFO macros' write pins. Useful skew at the FIFO
       macros' clock pins would take hold from the same pins (R32)
     - Under 1% of the top's cells. The SLVT share stays under 10% of each level
   * - Register block, ports
     - Sizing and threshold voltage
     - A few dozen cells

Power grows with the clock: release 1.0's 331.8 mW at TT on the workload, scaled by
1.2/1.05, is about 380 mW, and the extra LVT and SLVT cells add leakage on top. The
sign-off's macro power for the IR analysis scales the same way (2.86 mW per 128x64
counter macro and 1.72 mW per 256x32 macro).

Budgets of the grade
--------------------

The grade's constraints are new files beside release 1.0's
(``constraints/stats_*_1200_func.sdc`` and ``_shift.sdc``). Each names the released
file that it follows and what differs. Only these budgets change:

.. list-table::
   :header-rows: 1
   :widths: 36 38 26

   * - Budget
     - Target
     - Checked by
   * - Core period
     - 833 ps at SS, uncertainty and OCV as for release 1.0
     - sign-off
   * - Update ports
     - 375 ps input and output delay (45% of the period)
     - sign-off
   * - Export stream
     - 416 ps input and output delay (50%)
     - sign-off
   * - Slice ports
     - 333 ps input delay (40%) with a 20 ps minimum, 375 ps output delay (45%),
       in both modes
     - sign-off of the slice
   * - Scan ports in functional mode
     - 167 ps (a fifth of the period)
     - sign-off
   * - Resets and clock crossings
     - bounded to one core period, 833 ps
     - sign-off
   * - Slice utilization
     - 51.9 to 52.9% of the core, spare cells included (the first grade layout
       with spares came to 52.4%), in the fixed outline
     - project script
   * - Static IR drop at the top
     - 1.0% a level as before. Release 1.0's top read 0.784% on VSS, which
       scales to about 0.90% at 1.2 GHz before the grade's extra cells, so the
       top's margin is about 0.1 point
     - sign-off of the top

The slice keeps release 1.0's reasoning for its port budgets: the spine register's
clock to output and up to 100 um of buffered spine wiring take 40% of the period
ahead of a slice input, and the spine register's setup and one arbiter decision take
45% after an output. That leaves the slice 470 ps and 428 ps for its side. The
spine's share in absolute terms is what it was at 952 ps less about 50 ps, which
the released spine paths have, since none of them is among the top's worst.

Spare cells
-----------

The grade is a new base, so both levels carry spare cells for later metal-only
changes, about 1% of each level's standard cells: 16 clusters of ten at each
level. A cluster holds one each of ``INVx2``, ``BUFx4``, ``NAND2x1``, ``NOR2x1``,
``AO21x2``, ``OA21x2``, ``XOR2x1`` and ``AO22x2`` and two ``SDFHx2`` scan flops, all
RVT from the restricted list, with a ``TIELOx1`` that ties every input low. The kit
has no multiplexer, so ``AO22x2`` with the cluster's inverter stands in for one.
Gate outputs are left open. The spare flops take the core clock and the scan enable
and are stitched into the scan chains like every other flop, with their data input
tied low, so that they are tested and an ECO can use them without a new clock
branch. Each spare is named ``spare_<cluster>_<kind>`` (for example
``spare_07_nand2``, and ``spare_07_sdfh0`` and ``spare_07_sdfh1`` for the flops), and
the tie cell ``spare_<cluster>_tie``, so that an ECO script can find them by name.
The spare gates are marked dont-touch so that repair leaves them alone.

The clusters are created right after global placement, on a 4 x 4 grid, and legalized
with the other cells. In the slice the grid covers the logic east of the bank islands,
so that none falls in the macro columns, in the channels that hold the forwarding
loops or in the rows between the upper and lower macros. At the top the grid covers
the spine between the slices, so that none falls over a slice or in a channel between
slices, and a grid point that falls within 4 um of a macro, or 10 um of an export FIFO
macro, moves to the nearest free point.

Attempts
--------

A baseline comes first: the grade laid out with release 1.0's scripts and only the
clock changed (the released scripts run unchanged on the grade's netlist and
constraints). Each later attempt changes what the baseline's worst paths call for,
and is judged at placement or global route: threshold voltage and sizing first,
then placement of the bank pipelines and the export stage and clock skew, and last the
RTL patch. Useful skew at the FIFO macros' clock pins is not used, since it takes from
the hold at those pins what it gives the write data (R32). The period is not relaxed. If 1.2 GHz is
missed after three such attempts, the miss stays open with the best slack, the
limiting paths and what would close them, and the spare cells, views and notes go
on.

Export output clock gates
-------------------------

The export output's two data registers (``exp_tdata`` and the holding register,
128 bits each) are clock gated. In release 1.0 each gate's enable was the register's
load, which depends on ``exp_tready``. The tree clocks a gate about 200 ps ahead of
the mean arrival that the port budgets count from, since the gate drives a subtree of
its own, so the enable path from ``exp_tready`` has the period less the port's budget
less those 200 ps. At 952 ps that left enough. At 833 ps, with the grade's spare cells
in place, the top's routed timing ended 10.9 ps short on the enable of the output gate
(``u_export_output.u_output_gate.u_icg/ENA``, the route and final reports of the
grade's top), and copies of the gates made it worse (-59.7 ps after the clock stage).

The patch opens each gate while data is at hand (``hold_valid || read_valid`` for
the output register, ``read_valid`` for the holding register) and lets the loads
select the data: each register keeps its value unless its load is set. The registers
take the same values in the same cycles as before, so nothing changes at the ports.
``exp_tready`` now reaches 256 data selects, which are clocked at the mean arrival,
in place of two gate enables. The registers are clocked in the cycles of a stalled
export too, which costs a little clock power during back-pressure.

Release 2.1
===========

Release 2.1 is release 2.0 with one change of function. ``ECC_INJECT`` bit 31 reads
1 while an injection is armed in any slice (*Statistics engine interface*, section
ECC errors and injection). In release 2.0 the top keeps one armed flag, set by every
arm and cleared by any slice's done, so after arms to two slices the bit reads 0 on
the first done while the other slice still holds its injection. The change is made
as a metal-only ECO on release 2.0's routed top with the spare cells that it already
holds. The slices are not touched, and release 2.1 takes release 2.0's slice views
as they are.

RTL change
----------

``slice_command`` keeps one armed flag per slice, set when it sends that slice an arm
(``slice_inject_valid``), cleared by that slice's done (``slice_inject_done``) and by
the slice's own copy of the core reset, and drives the OR of the four flags
(``inject_pending``). ``core_regs`` returns that OR in bit 31 of ``ECC_INJECT``, and
the old flag and the merged done register leave the RTL. Arming, the fields that
read back and the slices do not change. The patch ``eco/release_2_1.patch``, with the
testbench's ``eco/release_2_1_bench.patch``, applies to release 2.0's patched copy, and
``make eco21-source`` builds it under ``build/eco21/source``.

A slice takes an arm in the cycle after the top sends it, and reports an applied
injection on ``inject_done`` in the cycle after the bank pipeline write that stores
it. Counting ``core_clk`` cycles from the cycle W in which the core takes the arming
write, and calling H the cycle of that write in the slice:

.. list-table::
   :header-rows: 1
   :widths: 15 45 40

   * - Cycle
     - Event
     - Flag of the slice
   * - W + 1
     - ``inject_valid`` and the fields are registered in ``core_regs``
     - as before
   * - W + 2
     - ``slice_inject_valid`` of the slice (index bits [1:0]) is high
     - as before
   * - W + 3
     - The slice holds the arm
     - 1 (set at the end of W + 2)
   * - H
     - The bank pipeline writes the armed counter with the flipped bits
     - 1
   * - H + 1
     - ``inject_done`` of the slice is high
     - 1
   * - H + 2
     - 
     - 0 (cleared at the end of H + 1), unless a new arm was sent in H + 1

The hazard is a new arm that reaches the slice in cycle A = H, the cycle of the old
arm's write. The slice applies the old arm (its counter stores the error) and holds
the new one, and its done for the old arm comes in A + 1. A flag cleared by that
done would read 0 while the new arm waits. A slice holds a new arm from A + 1 on, so
its own done comes in A + 2 at the earliest, and a done in the cycle after an arm
always belongs to the arm that it replaced. The flag therefore ignores a done in the
cycle after its slice was sent an arm, and keeps a register of the arms sent one
cycle before (``inject_sent``):

    flag' = reset_n & (arm | flag & ~(done & ~sent))

With the new arm's arrival A, and the old arm's write H at offsets from A:

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - H
     - Outcome
   * - A - 2
     - The old arm is applied and its done (A - 1) clears the flag, which reads 0 in
       cycle A alone, before the slice holds the new arm. The new arm sets it again.
   * - A - 1
     - The old arm is applied. Its done comes in A, together with the new arm, which
       wins. The flag stays 1.
   * - A
     - The hazard. The old arm is applied, the done in A + 1 is ignored and the flag
       stays 1 until the new arm is applied.
   * - A + 1, A + 2
     - The new arm replaced the old one at the end of A, so the old counter's write
       stores no error. The flag stays 1 until the new arm is applied.

The flag is cleared by the core reset copy that the slice itself takes
(``core_reset_n[RESET_SLICE + s]``), so the flag and the slice's own arm are
cleared in the same cycle. ``inject_sent`` has no reset. While the core reset holds
``slice_inject_valid`` low it holds ``inject_sent`` low a cycle later, so in the
first cycle after the reset every flag reads 0 and no done is ignored. A register
domain reset does not reach the flags. The read that returns bit 31 takes a register
access, which crosses into the core domain and back (at least four ``reg_clk``
cycles), so no read falls in the two cycles between an arming write and its flag.

Spare cells and connections
---------------------------

The flags are built from the top's spare clusters beside each slice's corner of the
spine, where that slice's arm, done and reset nets pass, and the OR beside the
register block, where the read mux sits. A cluster has one gate of each kind and two
scan flops, so each flag takes a whole cluster's flops and three of its gates.

The spare flops have only an inverted output (QN), so the flag flop stores the flag
and gives ~flag, and the sent flop stores the arm and gives ~sent. The flag's next
state is built as

    stale = done & ~sent | ~flag        (AO21)
    kept  = ~stale                      (INV)
    flag' = (arm | kept) & reset_n      (OA21)

and the read pin, which took ~armed from the old flag's QN, takes the inverted OR of
the four flags, ~(f0 | f1 | f2 | f3), as a NOR2 of two NAND2 of the flags' QN
outputs.

.. list-table::
   :header-rows: 1
   :widths: 14 16 40 30

   * - Cluster
     - Place (um)
     - Cells used
     - Joins
   * - ``spare_04``
     - 149, 66
     - ``sdfh0`` (flag 0), ``sdfh1`` (sent 0), ``ao21``, ``inv``, ``oa21``
     - Slice 0's arm, done and reset, 13 um from its pins
   * - ``spare_12``
     - 149, 151
     - the same, for slice 1
     - Slice 1's pins, 14 um
   * - ``spare_07``
     - 194, 89
     - the same, for slice 2
     - Slice 2's pins, 38 um
   * - ``spare_15``
     - 194, 151
     - the same, for slice 3
     - Slice 3's pins, 20 um
   * - ``spare_08``
     - 142, 109
     - ``nand2`` (flags 0 and 1)
     - 53 um from either flag
   * - ``spare_11``
     - 194, 109
     - ``nand2`` (flags 2 and 3), ``nor2`` (bit 31)
     - Read pin 9 um, flags 22 and 45 um

That is 8 of the 32 spare flops and 15 of the 128 spare gates, 23 cells in all. No
cell is added, removed, moved or resized. The south-east quarter of the spine, beside
the export FIFO macros, holds only two clusters (20 of the 160 spares, 22 cells with
their tie cells), both about 45 um south of slice 2's pins, so slice 2's flag takes
``spare_07`` just north of that quarter, the nearest cluster to its pins. The spare buffers and the other gates stay
free for later changes. Distances are Manhattan, from the cluster's first cell to the
slice pins or to the flop or gate that the net joins, on release 2.0's final
placement.

The script joins 43 pins. Per flag, the arm, done and reset nets at the slice's pins
gain a load, the flag and sent flops' outputs gain their loads, and three new nets join
the gates to the flag's data input. For the OR, four flag outputs gain a NAND2 input,
three new nets carry the pair and bit-31 signals, and the read pin leaves the old flag
for the NOR2. The six tie nets of the clusters used lose the inputs that are moved
off them, and the old flag's output loses the read pin. So 20 nets gain a pin and keep
their wires, while the 15 new nets, the 6 tie nets and the old flag's output (22 nets)
are routed again from scratch. New wires stay on M2 to M4, the slices' pin layer. The
plan allows for 42 changed nets and up to 18 neighbours that the router moves.

The old flag (``u_csr.u_core_regs.inject_armed``) and the merged done register
(``u_command.inject_done``) keep their places and cells and drive only each other and
their scan chain neighbours, so they have no function left.

Each spare flop used changes only its data input, which was tied low. Its clock, scan
enable, scan input and the scan input that its QN feeds stay as they are, so the
chains keep their order, length and inversions, and release 2.0's chain tables stand.
In shift mode the new data inputs are not selected.

Timing and hold
---------------

The flags' data paths are short. Their hold is fixed with spare buffers or routing
only, never with new cells. At the flow's slow and fast corners every new data input
had at least 44 ps of hold and 361 ps of setup with the new nets estimated, and 37 ps
and 384 ps once routed (``build/eco21/stats_engine/edit`` and ``final``,
``eco_pins.rpt``), so no spare buffer went into a data path. The read path to
``u_csr.u_core_side.cross_rdata[31]`` runs from the flags through two gates and the
read mux, with 211 ps of setup once routed. The goals of the ECO's sign-off
configuration (``signoff/stats_engine_1200_eco.toml``) keep release 2.0's margins:
setup at least +20 ps and hold at least +4 ps at sign-off, no cell added, removed,
moved or resized, and at most 60 rerouted nets. The flat timing of the ECO'd top with
release 2.0's slices, one of the own checks (``make own-checks CHECK_TOP=eco21``),
must stay within 5 ps of release 2.0's +18.0 ps setup and +6.1 ps hold.

The frozen table compares the ECO with release 2.0's final top and keeps ports, pins,
pin order, outline, placement, base layers, the clock tree and logic, with an
exception for each register whose next state changes (the eight flag and sent flops and
``u_csr.u_core_side.cross_rdata[31]``, whose cones hold the spare gates and the read
mux), and the layers that the change leaves untouched.

Release 3.0
===========

Release 3.0 is the 1.2 GHz grade with its power recovered. It has release 2.1's
function, now in the RTL, and both levels are laid out again at 833 ps on release
2.0's outline, pins and pin order, so that the chip takes it in place of release 2.1.
The sign-off configurations are ``stats_slice_1200_lp`` and ``stats_engine_1200_lp``.
Clocks, modes, constraints, corners, the workload and the locked macro figures are
release 2.0's, so the power figures compare like for like. The RTL and testbench are
release 2.1's patched copy with ``eco/release_3_0_rtl.patch`` and
``eco/release_3_0_bench.patch``, applied by ``make lp-source`` under
``build/lp/source``.

Where the power goes
--------------------

``make power-breakdown`` splits the power report of a sign-off run by group, by
unit and by macro (``runs/release_2_0_power.txt`` for release 2.0, from its sign-off runs). On the sustained
workload at TT a release 2.0 slice draws 83.35 mW:

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Part
     - mW
     - Share
   * - Eight counter macros, Liberty power
     - 52.70
     - 63%
   * - Eight counter macros, locked figure of 2.86 mW each
     - 22.88
     - 27%
   * - Clock tree buffers
     - 3.40
     - 4%
   * - Every other standard cell
     - 4.37
     - 5%

The Liberty power of a 1R1W 128x64 macro is 1.345 pJ for each edge of each of its two
clock pins, whether the cycle uses the port or not, which at 1.2 GHz is 6.46 mW a
macro, and 0.13 mW of leakage. During the workload a slice takes about one update a
cycle, which reads one macro and writes one macro of the active copy, while the
frozen copy is idle. So 14 of the 16 clock pins toggle for nothing. At the top
(378.64 mW) the four slices are 333.4 mW, the two export FIFO macros 13.2 mW of Liberty
power while the FIFO stays empty, the four profile tables 13.5 mW, the locked macro
figures 12.6 mW and the top's standard cells 6.0 mW.

Measures
--------

.. list-table::
   :header-rows: 1
   :widths: 28 18 54

   * - Measure
     - Saves (estimate)
     - Cost and risk
   * - A clock gate on each counter macro clock pin
     - about 45 mW a slice, 180 mW for the block
     - 16 gates a slice. The gates' enables must meet setup at a clock pin about
       60 ps ahead of the macro's own. A missed access kind loses a read or a write,
       which only a test of that kind finds.
   * - A clock gate on each export FIFO clock pin
     - about 13 mW
     - 4 gates. The FIFO's write enable comes from the merge's pick, two gates after
       its registers.
   * - A clock gate on each profile table
     - little on the workload, which looks a profile up in almost every cycle
     - 4 gates, kept so that an idle pipeline draws no macro power
   * - Clock gating of more standard cells
     - at most about 1 mW a slice
     - not done. With the macro gates the slice should draw about 38 mW and the
       block about 190 mW, inside the budgets, and the tree is 3.4 mW of which the
       gates that exist already take their share.

The budgets are 50.0 mW a slice and 230.0 mW for the block (the specification's
``stats_slice_1200_lp`` and ``stats_engine_1200_lp``). The estimate for a slice is the
locked 22.88 mW and 1.03 mW of leakage of its macros, about 6.5 mW for the two clock
pins that toggle in a cycle, and the 7.8 mW of its standard cells.

Macro clock gates
-----------------

Each macro wrapper puts a ``clock_gate`` (``ICGx2_ASAP7_75t_R``, never SLVT) in front
of each macro clock pin. The owner of the macro drives the gate's enable, and the
gate's test enable is ``scan_en`` as for every other gate. The enables open a gate in
every cycle whose edge a port uses:

.. list-table::
   :header-rows: 1
   :widths: 24 20 56

   * - Macro
     - Pin
     - Enable
   * - Counter macros (``counter_memory``)
     - ``rclk``
     - the macro's read enable: the pipeline's read of the active copy (updates,
       register-port reads and read-and-clears, which run through the pipeline)
       and the scanner's read of the frozen copy
   * - 
     - ``wclk``
     - the macro's write enable register, set a cycle ahead by the clear sweep, the
       pipeline's write (with an injection's flipped bits) and the scanner's zero write
   * - Export FIFO halves (``export_fifo``)
     - ``rclk``
     - the FIFO's read (not empty and the output stage not full), a read that the
       output stage does not take included
   * - 
     - ``wclk``
     - the merge's push
   * - Profile tables (``profile_lookup``)
     - ``clk``
     - the table's chip enable: a lookup, a register-port access or the reset sweep

The enables are the ports' own enables, so a gate opens exactly when its port is
used. The epoch swap needs nothing of its own, since a counter macro's enables are
decoded from the copy bit and entry bit 7 that each operation carries (``s2_copy`` in
S2 for reads, the write register's copy for writes) and never from the active copy.
An operation granted at the edge that carries ``epoch_swap`` still reads and writes
the old copy, and its gates open for it (R43).
After the core reset the write enable registers are clear, and the clear sweep sets
every counter macro's write enable in each of its cycles, so every write gate opens
for the sweep. A profile table's gate opens for its own reset sweep in the same way.

A macro whose read clock is held keeps its last word on its output, and the
simulation model drops it to unknown after an edge without a read. The design takes
read data only at the first edge after the read's own edge: the bank pipeline into
S3, the scanner's ``scan_word`` register (its gate is opened by ``data_valid``, the
scanner's read delayed by one register), the FIFO's output stage and the profile
buffer. So no held word is ever used. A forward hit in S2 leaves the macro unread,
and S3 then takes the held word, but S5 selects the forwarded sum and masks the ECC
status of that word, as in release 2.0. The testbench checks in every run that no
read enable meets a held read clock and no write enable a held write clock, and one
run of the testbench on a copy with every gate held open (release 2.0's clocking, in
which the model drops the word at every edge without a read) shows that no consumer
waits a second edge (R44).

In scan shift ``scan_en`` opens every gate, so the macros see the shift clock as in
release 2.0, and their contents after shift are undefined as before. The clear sweep
after the next reset zeroes the counters, and the reset sweep rewrites the profiles.

Timing of the gates
-------------------

The counter macros take their clock ahead of the registers for hold at their inputs
(R12). The tree builds that latency through the gates. With release 1.0's target of
30 ps the pins came out 23 to 33 ps ahead, so the target is now 35 ps and the clock
stage stops on a pin outside 28 to 45 ps ahead (R42). The gates in front of the pins
are tapped about 60 ps earlier still, since a gate and the buffer after it take
about 60 ps to drive the 25 fF clock pin at SS. A gate's enable must meet the gate's
setup of about 60 ps at that earlier edge, which leaves the write enables, which come
from registers, about 600 ps. The read enables
are one AND-OR after the pipeline's read request and the scanner's read, both of
which come from registers of the stage before. If an enable cannot meet the gate's
setup, it is computed a stage earlier or widened to a possible access rather than an
exact one; the testbench's check then still holds, since a wider enable only adds
edges. The gates are placed by the placer next to the macro pins they drive.

At the top, the spine SRAMs were clocked from a buffer of their own beside their
pins, hung on the leaf net of their nearest register. Each is now behind its gate,
which the tree taps like a register, so the top's clock stage no longer moves the
SRAM pins (``flow/stats_engine_1200_lp/clock.tcl``). The tree drives each gate's
pin through one small buffer, and in the finished top the SRAM pins arrive 9 to
17 ps behind the registers' mean, against 22 to 61 ps behind in the baseline with
release 2.0's scripts (R41, ``make lp-macro-clocks``). The gates sit 2.6 to 4.0 um from
their SRAM pins, and 3.5 to 7.4 um in the slice.

Spare cells
-----------

Each level keeps about 1% spare cells in 16 clusters, as in release 2.0. At the top the
clusters are set out a quarter of the spine at a time, four in each, so that the
quarter with the export merge and FIFO holds four clusters (44 cells), against two
(22 cells) in release 2.0.

Layout attempts
---------------

Release 2.0's layout scripts run unchanged where a stage does not change, through the
path map of ``flow/lib/low_power.tcl``. The new scripts are the slice's clock stage
(the early tap moved to the gates), the top's clock stage (the SRAMs stay on their
gates) and the top's global placement (the spare clusters by quarter). Pins are
copied from release 2.0's databases. Each attempt is judged at placement and after
the clock tree, and recorded in ``runs/release_3_0.rst``: the baseline (release 2.1's
function in the RTL with release 2.0's scripts), then each change with what it gained.
If a goal is still missed after three different, well-founded attempts, it is listed
as pending with its best figure.
