============================
Statistics engine interface
============================

The statistics engine (``stats_engine``) counts packets and bytes for one group
of four packet pipelines. It takes one update per cycle on each of four update
ports, keeps 2,048 counter pairs in two epoch copies, exports a frozen copy as
128-bit records on an AXI4-Stream port, and gives software access to the active
counters, the profile tables and its control registers through a register port
on its own clock. This document gives what is seen at those ports, which is
what the testbench checks. The reasons behind the design are in the *Statistics
engine specification*.

It describes releases 1.1, 2.0 and 2.1. Release 1.1 adds one interrupt cause, a dropped
update (``IRQ_STATUS`` bit 3 and ``IRQ_ENABLE`` bit 3), and changes nothing else. In
release 1.0 both bits read as zero and writes to them are ignored. Release 2.0 is a
faster speed grade with release 1.1's function. Releases 1.0 and 1.1 run ``core_clk``
at 1.05 GHz, and releases 2.0 to 3.0 at any frequency from 1.05 to 1.2 GHz (952 to
833 ps). The rules of this document, and every count of ``core_clk`` cycles in them,
hold in that range with ``reg_clk`` at 125 MHz. Nothing else changes at the ports. Release 2.1 is release 2.0 with
one change, made in metal only: ``ECC_INJECT`` bit 31 reads 1 while an injection is
armed in any slice (see `ECC errors and injection`_). In the earlier releases it
follows only the last arm.

Ports
=====

Update ports and the export stream run on ``core_clk``. The register port runs
on ``reg_clk``. The two clocks are asynchronous. Every input is sampled on the
rising edge of its clock, and every output changes only after a rising edge.
``P`` stands for the pipeline number 0 to 3.

.. list-table::
   :header-rows: 1
   :widths: 24 6 6 10 54

   * - Port
     - Dir
     - Width
     - Clock
     - Use
   * - ``core_clk``
     - in
     - 1
     -
     - Core clock, 1.05 GHz (1.05 to 1.2 GHz from release 2.0), the range in
       which the rules of this document hold, with ``reg_clk`` at 125 MHz
   * - ``reg_clk``
     - in
     - 1
     -
     - Register port clock, 125 MHz
   * - ``core_rst_n``
     - in
     - 1
     - async
     - Core domain reset, active low
   * - ``reg_rst_n``
     - in
     - 1
     - async
     - Register domain reset, active low
   * - ``updP_valid``
     - in
     - 1
     - core
     - Update present on pipeline P
   * - ``updP_ready``
     - out
     - 1
     - core
     - Pipeline P can take an update (register output)
   * - ``updP_id``
     - in
     - 8
     - core
     - Port or queue ID, selects the profile entry
   * - ``updP_class``
     - in
     - 3
     - core
     - Event class
   * - ``updP_length``
     - in
     - 14
     - core
     - Byte length of the packet
   * - ``exp_tvalid``
     - out
     - 1
     - core
     - Export record present
   * - ``exp_tready``
     - in
     - 1
     - core
     - Receiver takes the record
   * - ``exp_tdata``
     - out
     - 128
     - core
     - Export record
   * - ``exp_tlast``
     - out
     - 1
     - core
     - Last record of an epoch
   * - ``csr_req``
     - in
     - 1
     - reg
     - Register request
   * - ``csr_ack``
     - out
     - 1
     - reg
     - Register acknowledge
   * - ``csr_write``
     - in
     - 1
     - reg
     - 1 for a write, 0 for a read
   * - ``csr_addr``
     - in
     - 16
     - reg
     - Word address
   * - ``csr_wdata``
     - in
     - 32
     - reg
     - Write data
   * - ``csr_rdata``
     - out
     - 32
     - reg
     - Read data, valid while ``csr_ack`` is high
   * - ``csr_error``
     - out
     - 1
     - reg
     - Access refused, valid while ``csr_ack`` is high
   * - ``csr_irq``
     - out
     - 1
     - reg
     - Interrupt, active high level
   * - ``scan_en``
     - in
     - 1
     -
     - Scan shift enable, low in functional mode
   * - ``scan_in``
     - in
     - 21
     -
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 21
     -
     - Scan chain outputs

``scan_en`` must be held low in functional mode. The scan ports are described
in the *Statistics engine integration notes*.

Update ports
============

Transfer
--------

An update is transferred at a rising edge of ``core_clk`` where ``updP_valid``
and ``updP_ready`` are both high. ``updP_ready`` is a register output and does
not depend on ``updP_valid``. It is low during a core reset and the clear sweep
that follows it, and otherwise low only when the two-entry skid buffer of that
port is full. The sender may raise ``updP_valid`` whether or not ready is high.
The ports are independent, so a stall on one pipeline never holds another.

Profile lookup
--------------

Each pipeline has its own profile table of 256 words, indexed by ``updP_id``.
A profile word holds:

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Bits
     - Field
     - Meaning
   * - [10:0]
     - ``base``
     - First counter of the set
   * - [23:16]
     - ``enable``
     - Bit ``c`` enables event class ``c``
   * - [15:11], [31:24]
     -
     - Stored as zero. Writes ignore them and reads return zero.

An update of class ``c`` is dropped when ``enable[c]`` is 0. A dropped update
increments ``DROP_COUNTP`` of its pipeline and touches no counter. Otherwise it
goes to counter

    index = (base + c) mod 2048

and adds one to the packet count and ``updP_length`` to the byte count. Both
fields saturate independently, the packet count at 2\ :sup:`24` - 1 and the
byte count at 2\ :sup:`32` - 1. A length of zero counts a packet and adds no
bytes.

The index selects the slice by bits [1:0], the bank by bit [2] and the entry by
bits [10:3]. Eight consecutive counters therefore fall on eight different
banks.

After a core reset every profile word is zero, so every update is dropped until
software writes the profiles.

Example
-------

Pipeline 1 has the word ``0x001F_07FC`` at ID ``0x2A``, that is ``base`` = 2044
and ``enable`` = ``0x1F``.

.. list-table::
   :header-rows: 1
   :widths: 18 18 64

   * - Class
     - Length
     - Result
   * - 3
     - 1500
     - Counter 2047 (slice 3, bank 1, entry 255) gains 1 packet and 1500 bytes
   * - 4
     - 64
     - Counter 0 (slice 0, bank 0, entry 0) gains 1 packet and 64 bytes, because
       the index wraps
   * - 5
     - 64
     - Dropped, ``DROP_COUNT1`` increments

If counter 2047 holds ``0xFFFFFE`` packets and ``0xFFFF_FF00`` bytes, two
updates of length 200 leave it at ``0xFFFFFF`` packets and ``0xFFFF_FFFF``
bytes.

Register port
=============

Handshake
---------

The register port is a four-phase request and acknowledge handshake, sampled on
the rising edge of ``reg_clk``:

1. The requester raises ``csr_req`` with ``csr_write``, ``csr_addr`` and
   ``csr_wdata`` valid, and holds them stable while ``csr_req`` is high.
2. The block raises ``csr_ack`` with ``csr_rdata`` and ``csr_error`` valid.
   They stay stable while ``csr_ack`` is high.
3. The requester drops ``csr_req``.
4. The block drops ``csr_ack``.

The requester raises ``csr_req`` again only after it has seen ``csr_ack`` low.
It samples ``csr_ack`` at every ``reg_clk`` edge, and an answer counts as
delivered once ``csr_ack`` has been high at one edge. Every request runs exactly
one operation. ``csr_rdata`` is zero for writes and
whenever ``csr_error`` is set. The requester must sample ``csr_rdata`` and
``csr_error`` only while ``csr_ack`` is high.

The time from ``csr_req`` to ``csr_ack`` is not fixed. It includes the crossing
into the core clock domain and back, a slot in the bank's arbiter for a counter
operation or in the pipeline's profile SRAM for a profile access, and waiting
for the end of a core reset. A requester must wait for ``csr_ack`` and must not
count cycles. As a guide, a read-and-clear in a quiet bank is answered 6 to 7
``reg_clk`` cycles after ``csr_req`` rises.

The example below reads and clears counter 130. Edge numbers count ``reg_clk``
rising edges. The acknowledge edges ``n`` and ``m`` depend on the core's load.

.. list-table::
   :header-rows: 1
   :widths: 10 10 10 70

   * - Edge
     - ``csr_req``
     - ``csr_ack``
     - Event
   * - 0
     - 1
     - 0
     - Request sampled, ``csr_addr`` = ``0x1104`` (packets word), read
   * - n
     - 1
     - 1
     - ``csr_rdata`` = packets removed, ``csr_error`` = 0
   * - n+1
     - 0
     - 1
     - Requester drops the request
   * - n+k
     - 0
     - 0
     - Block drops the acknowledge
   * - n+k+1
     - 1
     - 0
     - Next request, ``csr_addr`` = ``0x1105`` (bytes word), read
   * - m
     - 1
     - 1
     - ``csr_rdata`` = bytes removed, from the snapshot
   * - m+1
     - 0
     - 1
     -
   * - m+j
     - 0
     - 0
     -

Address map
-----------

``csr_addr`` is a word address.

.. list-table::
   :header-rows: 1
   :widths: 22 28 50

   * - Range
     - Region
     - Decoding
   * - ``0x0000``-``0x0FFF``
     - Counter read
     - ``addr[11:1]`` counter index, ``addr[0]`` 0 for packets, 1 for bytes
   * - ``0x1000``-``0x1FFF``
     - Counter read-and-clear
     - Same as the read region
   * - ``0x2000``-``0x23FF``
     - Profile tables
     - ``addr[9:8]`` pipeline, ``addr[7:0]`` ID
   * - ``0x3000``-``0x300F``
     - Control and status registers
     - ``addr[3:0]`` register offset
   * - All other addresses
     -
     - ``csr_error`` = 1, no effect

For example, the packets word of counter 2047 is read at ``0x0FFE`` and its
bytes word at ``0x0FFF``, and the profile word of pipeline 1 at ID ``0x2A`` is at
``0x212A``.

Counter regions
---------------

A counter pair is read in two accesses, packets word first. The packets-word
access runs one operation on the counter, which reads the packets and bytes
together. The block returns the packets and keeps the bytes in a snapshot
register tagged with the counter index. The bytes-word access then returns the
snapshot and runs no operation, so the pair that software sees is always from
the same moment.

.. list-table::
   :header-rows: 1
   :widths: 18 16 66

   * - Region
     - Access
     - Effect
   * - Read
     - read packets
     - Reads the counter. Returns ``{8'h00, packets}``. Loads the snapshot with
       the bytes and the index.
   * - Read
     - read bytes
     - Returns the snapshot if its tag equals this index. Otherwise
       ``csr_error`` = 1. No operation.
   * - Read
     - write packets
     - Stores ``csr_wdata[23:0]`` in the preset staging register, tagged with
       the index. No operation.
   * - Read
     - write bytes
     - If the staging tag equals this index, one operation sets packets to the
       staged value and bytes to ``csr_wdata``. Otherwise ``csr_error`` = 1 and
       no operation.
   * - Read-and-clear
     - read packets
     - Reads the counter and clears both fields in one operation. Returns
       ``{8'h00, packets}``. Loads the snapshot with the bytes and the index, and
       loads the recovery registers. Refused with ``csr_error`` = 1 while
       ``RECOVERY_INDEX`` bit 31 is set.
   * - Read-and-clear
     - read bytes
     - As in the read region. It clears nothing.
   * - Read-and-clear
     - write
     - ``csr_error`` = 1, no effect

There is one snapshot register, shared by both regions, and it holds the bytes
of the latest packets-word read that ran an operation. A bytes-word read whose
index differs from its tag, or one made before any such read since the core
reset, returns ``csr_error`` = 1 and zero. Reading the bytes word does not use
the snapshot up, so it can be read again. The same rules, with its own tag, hold
for the preset staging register, which stays valid after its preset. The
refusal while ``RECOVERY_INDEX`` bit 31 is set applies to the packets word of
the read-and-clear region only. The bytes word there still returns the
snapshot.

For example, a read of ``0x0104`` (counter 130, packets) followed by a read of
``0x0107`` (counter 131, bytes) gives an error on the second access. Reading
``0x0105`` instead returns the bytes of counter 130 from the first access.

A preset writes both fields at once. It is meant for tests and for software
that restores counts, and it can start a counter near saturation. For example,
writing ``0xFFFFF0`` to ``0x0104`` and then ``0xFFFF_F000`` to ``0x0105`` sets
counter 130 to those values.

Every counter operation acts on the active epoch copy.

Profile tables
--------------

A read returns the profile word with the unused bits as zero. A write stores
``base`` and ``enable``. Every update transferred after ``csr_ack`` of the write
has risen is looked up in the new word. A profile access takes one cycle of its
pipeline's profile SRAM, which holds that pipeline's lookups for one cycle.

Control and status registers
----------------------------

The registers are at ``0x3000`` plus the offset. They live in the core domain
and are reset by the core reset. Every field resets to zero. Offsets ``0x10``
to ``0xFF`` of this page return ``csr_error`` = 1. Bits not listed read as
zero and are ignored on writes.

.. list-table::
   :header-rows: 1
   :widths: 8 20 10 62

   * - Offset
     - Register
     - Access
     - Fields
   * - 0x0
     - ``EPOCH_CTRL``
     - R/W
     - Write: bit 0 = 1 requests an epoch swap. Read: bit 0 swap pending, bit 1
       export busy, bits [3:2] active epoch number.
   * - 0x1
     - ``EPOCH_TIMER``
     - R/W
     - Bits [31:0] period in ``core_clk`` cycles, 0 turns the timer off. When
       it is not zero, a swap is requested every period. The count runs freely
       and restarts on every write of this register.
   * - 0x2
     - ``IRQ_STATUS``
     - R/W1C
     - Bit 0 uncorrectable ECC error, bit 1 corrected ECC error, bit 2 epoch
       export done, bit 3 update dropped. Writing 1 clears a bit.
   * - 0x3
     - ``IRQ_ENABLE``
     - R/W
     - Bits [3:0] enable the matching status bits onto ``csr_irq``.
   * - 0x4-0x7
     - ``DROP_COUNT0``-``DROP_COUNT3``
     - R, W clears
     - Dropped updates of pipeline 0 to 3, saturating at 2\ :sup:`32` - 1.
       Any write clears the register.
   * - 0x8
     - ``ECC_CORRECTED``
     - R, W clears
     - Corrected errors found by the bank pipelines, saturating.
   * - 0x9
     - ``ECC_UNCORRECTABLE``
     - R, W clears
     - Uncorrectable errors found by the bank pipelines, saturating.
   * - 0xA
     - ``ECC_LAST``
     - R, W clears
     - Bit 31 valid, bit 30 uncorrectable (1) or corrected (0), bits [10:0]
       counter index of the latest event. Of several events in one cycle the
       lowest index is logged.
   * - 0xB
     - ``ECC_INJECT``
     - R/W
     - Write: bit 31 arms, bit 12 selects a double error, bits [10:0] counter
       index. Read: bit 31 an injection still armed in some slice, bits 12 and
       [10:0] as written.
   * - 0xC
     - ``RECOVERY_INDEX``
     - R, W clears valid
     - Bit 31 valid (a read-and-clear answer was not delivered), bits [10:0]
       index of the latest read-and-clear. See `Read-and-clear recovery`_.
   * - 0xD
     - ``RECOVERY_PACKETS``
     - R
     - Packets removed by the latest read-and-clear.
   * - 0xE
     - ``RECOVERY_BYTES``
     - R
     - Bytes removed by the latest read-and-clear.
   * - 0xF
     - ``SCRATCH``
     - R/W
     - 32 bits with no function.

Writes to read-only registers and fields are ignored and answered without
error. A write that clears a count and an event in the same cycle leave the
count of that cycle's events, and an event also wins over a clearing write of
``ECC_LAST`` and over the write-1-to-clear of ``IRQ_STATUS``. The drop and ECC
counts follow their event by 2 to 3 ``core_clk`` cycles.

The recovery registers keep the result of a read-and-clear whose answer a
register domain reset has dropped, so that no count is lost.

ECC errors and injection
------------------------

Each counter word is protected by a SEC-DED code. The bank pipelines check the
word on every update and counter operation. A correctable error is corrected,
the counter is written back clean by the same operation, ``ECC_CORRECTED``
increments, ``ECC_LAST`` logs it and ``IRQ_STATUS`` bit 1 is set. On an
uncorrectable error the counter restarts from the operation's own increment
(one packet and its length for an update, zero for a read or read-and-clear,
which then return zero). ``ECC_UNCORRECTABLE`` increments, ``ECC_LAST`` logs it
and ``IRQ_STATUS`` bit 0 is set. A preset reads nothing, so it finds no error
and simply writes its value. A bad word is counted once, however many
operations to the same counter are in flight.

The export scanner corrects the frozen copy too, but its findings appear only
in the record flags, not in these registers or the interrupt.

``ECC_INJECT`` lets the testbench and software test this. A write with bit 31
set arms an injection in the slice of the chosen counter (index bits [1:0]).
Once armed, the next write of that counter by its bank pipeline stores the word
with data bit 0 flipped (single) or data bits 0 and 1 flipped (double), and the
injection is then applied. A write with bit 31 low changes the fields that read
back but neither arms nor disarms, and an armed injection keeps the counter and
the error type it was armed with. A register read, read-and-clear or preset of that counter is a
bank pipeline write too, so it applies the arm like an update. Each slice holds
one armed injection, so a new arm replaces one
not yet applied in the same slice, while arms in different slices wait side by
side.

In release 2.1 bit 31 reads 1 while an injection is armed in any slice, and 0
once every armed injection has been applied. The engine keeps one armed flag
per slice. A flag reads 1 from the third ``core_clk`` cycle after the core takes
the arming write, the first cycle in which its slice holds the arm, and 0 from
the second cycle after the bank pipeline write that applies the arm. Bit 31 is
the OR of the four flags. A register access takes far longer than these two cycles, so
every read whose request rises after the ``csr_ack`` of an arming write sees bit
31 set until that arm, or an arm that replaced it, has been applied. The core
reset clears every flag, together with the arms that the slices hold, and a
register domain reset leaves them.

.. list-table:: Bit 31 of ``ECC_INJECT`` in release 2.1
   :header-rows: 1
   :widths: 45 55

   * - Case
     - Bit 31
   * - Arms in two, three or four slices, applied one by one
     - 1 until the last of them is applied
   * - A new arm reaches a slice in the same cycle as that slice applies its
       old arm
     - The old counter stores the error, the new arm waits, and bit 31 stays 1
       until the new arm is applied
   * - A new arm reaches a slice before its old arm is applied
     - The old arm is replaced and never applied. Bit 31 stays 1 until the new
       arm is applied
   * - An arm whose counter is never written
     - 1 until a core reset
   * - Core reset while armed
     - 0 from the first access after the reset
   * - Register domain reset while armed
     - Unchanged
   * - First read after either reset ends
     - 0 after a core reset, as before the reset after a register domain reset

Seen at the ports, the cycle in which an update writes its counter is not
fixed, so whether a new arm meets the old arm's write in the same cycle, just
before or just after it is free. The testbench accepts either counter as
holding the error when the write falls within two cycles of the new arm, and
requires bit 31 to read 1 until the arm that survives is applied. In releases
1.0 to 2.0 bit 31 follows only the last arm and is cleared by any slice's
applied injection, so software there arms one injection at a time and waits for
bit 31 to read 0 before the next.

The next update, read or read-and-clear of that counter that takes the word from
memory finds the error. Note that an operation following within five bank slots
takes the forwarded value instead and writes the counter back clean, so an error
injected in the middle of a burst to one counter is never seen.

Interrupt
---------

``csr_irq`` is the OR of ``IRQ_STATUS & IRQ_ENABLE``. The status bits are
sticky until written with 1. The level is formed in the core domain and reaches
``csr_irq`` within eight ``reg_clk`` cycles of the event or of the register
write that changes it. ``csr_irq`` is low while the register domain is in reset.
The core reset clears ``IRQ_STATUS`` and ``IRQ_ENABLE``, and a register domain
reset leaves them.

``IRQ_STATUS`` bit 3 is set by every dropped update of any pipeline, so that
software learns of drops without polling the four drop counts. It is set in the
same ``core_clk`` cycle in which the drop count of that pipeline counts the
drop, and also when that count is already saturated. A write that clears a drop
count leaves the bit. As for the other bits, a drop in the cycle of a
write-1-to-clear wins, and the bit stays set. A drop is counted within 200
``core_clk`` cycles of its update's transfer. An update may wait in its
pipeline behind others, so a drop of an update sent shortly before the clearing
write may land before or after it. That order is free. Software that clears bit
3 and must know of every drop reads the drop counts after the write's
``csr_ack``.

For example, after a core reset every profile word is zero, so the first update
on any port is dropped and sets bit 3. Software that writes the profiles, waits
until no update of the old profiles can be in flight, and then writes ``0x8`` to
``IRQ_STATUS`` sees the bit again only for a later drop.

After a write that clears the last enabled cause, ``csr_irq`` can stay high for
up to two ``reg_clk`` cycles after that write's ``csr_ack``, since the level and
the acknowledge cross on separate synchronizers. Software that writes
``0xFFFF_FFFF`` to ``IRQ_ENABLE`` also enables drop interrupts in release 1.1.
It tells the releases apart by writing ``0x8`` to ``IRQ_ENABLE`` and reading it
back (``0x8`` in releases 1.1, 2.0 and 2.1, zero in release 1.0). Release 2.0 reads
the same as release 1.1, and no register tells the speed grade. Release 2.1 differs
from release 2.0 only in ``ECC_INJECT`` bit 31. Software tells them apart with two
counters in different slices that no port updates and no counter operation
touches, since a read also writes its counter and applies an arm. It arms both,
sends one update to the first through a profile that enables the update's class,
waits at least 40 ``reg_clk`` cycles (over 200 ``core_clk`` cycles at either
grade) and reads ``ECC_INJECT``. Bit 31 reads 1 in release 2.1, where the second
arm still waits, and 0 in release 2.0. A core reset then clears the second arm.

Release 3.0 behaves as release 2.1 at every port and register, so the procedure
above reads it as release 2.1, and no register tells the two apart. Its macro
clocks are gated, which changes nothing that the ports show. As in every release,
the counters and profiles are undefined after scan shift until the sweeps that
follow the next core reset.

Export stream
=============

Records
-------

Each record carries one entry of one slice, that is, one even-bank counter and
one odd-bank counter of the exported epoch copy.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Bits
     - Field
   * - [127:126]
     - Epoch number of the exported copy
   * - [125:124]
     - Slice
   * - [123:116]
     - Entry
   * - [115]
     - Odd counter uncorrectable
   * - [114]
     - Odd counter corrected
   * - [113]
     - Even counter uncorrectable
   * - [112]
     - Even counter corrected
   * - [111:80]
     - Odd counter bytes
   * - [79:56]
     - Odd counter packets
   * - [55:24]
     - Even counter bytes
   * - [23:0]
     - Even counter packets

The even counter's index is ``{entry, 1'b0, slice}`` and the odd counter's is
``{entry, 1'b1, slice}``. A record of slice 2 at entry ``0x10`` carries
counters 130 and 134. A half whose word was uncorrectable carries zero counts
and its uncorrectable flag. A corrected half carries the corrected counts and
its corrected flag.

Export order
------------

An epoch exports 1,024 records, 256 from each slice. Each slice sends its
entries in ascending order, and the order between slices is free. ``exp_tlast``
is high on the 1,024th record of the epoch and low on all others. Every counter
appears exactly once in an epoch's export. After the export the frozen copy is
all zero.

The stream follows AXI4-Stream rules. A record transfers at a rising edge of
``core_clk`` where ``exp_tvalid`` and ``exp_tready`` are both high. Once
``exp_tvalid`` is high it stays high, with ``exp_tdata`` and ``exp_tlast``
stable, until the transfer. ``exp_tready`` may stay low for any time. The block
then stops the scanners and loses nothing.

Epochs
------

Copy A is active after a core reset, with active epoch number 0. A swap is
requested by writing 1 to ``EPOCH_CTRL`` bit 0 or by the epoch timer. It is
granted once no export is in progress. The first record of the export appears
within 50 ``core_clk`` cycles of the request (the ``csr_req`` of the
``EPOCH_CTRL`` write, or the timer's expiry), or of the ``exp_tlast`` transfer
that a waiting request follows. At the grant the active epoch number
increments modulo 4, updates go to the other copy, and the old copy is exported
under the old number. Export busy (``EPOCH_CTRL`` bit 1) is high from the grant
until the ``exp_tlast`` record has been transferred. ``IRQ_STATUS`` bit 2 is set
at that transfer.

For example, a swap right after reset exports copy A, which the reset cleared
and which has taken no update, as 1,024 zero records with epoch number 0. Copy B
becomes active and the active number reads 1.

Ordering and collisions
=======================

A counter operation from the register port takes a slot in its bank's arbiter,
like an update. It includes every update that reached that arbiter before it
and none after. Updates that are still in the top pipeline or an input queue
when the register access starts may fall on either side, and the testbench
must accept both. An update accepted at its port at least 200 ``core_clk``
cycles before ``csr_req`` rises is always included. Once the ports are idle,
every accepted update has reached its counter within 200 ``core_clk`` cycles.
No increment is ever lost. Updates of one port reach a counter in the order in
which the port took them, while updates of different ports may reach it in
either order, so a read-and-clear returns a prefix of each port's updates to
that counter.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Requests that meet
     - Outcome
   * - Updates to one counter, in any cycles
     - All are counted. Saturating addition of positive increments does not
       depend on order, so the counter ends at the sum of all increments,
       limited to the maximum of each field.
   * - Update and read of one counter
     - Order free for updates in flight. The read returns packets and bytes of
       one moment in the bank's order.
   * - Update and read-and-clear of one counter
     - Order free for updates in flight. Each update is either in the returned
       value or in the counter afterwards, never both and never neither.
   * - Preset and updates to one counter
     - Updates ordered before the preset are replaced by it, those after add to
       the preset values. Order free for updates in flight.
   * - Epoch swap and updates
     - Each update lands in the copy that is active when its bank grants it.
       Updates in flight at the swap may fall in either epoch. An update
       accepted at least 200 ``core_clk`` cycles before the swap request, or
       before the ``exp_tlast`` transfer that a waiting request follows, lands
       in the old epoch. Each update is counted in exactly one epoch.
   * - Epoch swap and read-and-clear
     - The operation acts on the copy that is active at its grant. If that is
       the old copy, the value it removes is not exported. The returned values,
       the exported records and the active counters together hold every
       update once.
   * - Swap requested during an export
     - The request waits and ``EPOCH_CTRL`` bit 0 reads 1. It is granted once
       the ``exp_tlast`` record has been transferred. Further requests while it
       is pending, from either source, merge into it.
   * - Profile write and a lookup of the same entry
     - An update transferred before ``csr_ack`` of the write has risen may see
       the old or the new word. Every later update sees the new word.
   * - ECC injection and operations on its counter
     - The error is stored by whichever bank pipeline write of that counter
       comes first after the arm.

Resets
======

Both resets are asynchronous at the pins and active low. Each must stay low for
at least four cycles of its own clock, and both clocks must keep running during
reset. At power-up both must be low together for at least eight ``reg_clk``
cycles. Inside, a reset takes a few cycles to reach every register. No port
accepts a transfer while the logic behind it is in reset. A register request
raised while both are low waits until both domains have left reset and the
clear sweep has ended, and then runs once.

.. list-table:: Reset timing at the pins
   :header-rows: 1
   :widths: 60 40

   * - Event
     - Limit
   * - ``updP_ready`` low after ``core_rst_n`` falls, also for a pulse of the
       minimum width
     - within 8 ``core_clk`` edges
   * - ``updP_ready`` stays low after it falls
     - while ``core_rst_n`` is low and at least 256 cycles
   * - ``updP_ready`` high again after ``core_rst_n`` rises
     - within 300 ``core_clk`` cycles
   * - ``csr_ack`` low after ``reg_rst_n`` falls
     - within 5 ``reg_clk`` edges
   * - Register domain out of reset after ``reg_rst_n`` rises
     - at the 20th ``reg_clk`` edge
   * - A request first sampled high after ``reg_rst_n`` falls is taken
     - at edges 1 to 4 after the fall, if the register side is idle, or
       else from the 20th edge after the rise

An answer shown on ``csr_ack`` in the edges before it falls counts as delivered.

Core reset
----------

While ``core_rst_n`` is low, and during the clear sweep after it, the core
domain holds every ``updP_ready`` low and ``exp_tvalid`` low, and a register
request waits without acknowledge. The sweep writes zero into every word of both
epoch copies and every profile entry. When it ends, every counter and profile
word is zero, every register (the recovery registers included) is at its reset
value and the active epoch number is 0. The bytes snapshot and the preset
staging register hold nothing, so a bytes-word read or write returns
``csr_error`` until a packets-word access has run. The update ports then raise
ready and a waiting register request runs.

A core reset in mid-traffic clears every count, exported or not, and ends any
export in progress.

Register handshake through a reset
----------------------------------

Neither reset alone cuts the register handshake. In the tables, an access is
*taken* once the register side has sampled ``csr_req`` high and passed the
request on to the core, and its answer is *delivered* once ``csr_ack`` has been
high at a ``reg_clk`` edge. The register side samples ``csr_req`` at every edge,
during its own reset too, and an access whose ``csr_req`` has been sampled low
once is never answered afterwards. The control and status registers, the
snapshot, the staging register and the counters are in the core domain, and a
register domain reset does not touch them.

.. list-table:: Register domain reset alone
   :header-rows: 1
   :widths: 24 24 34 18

   * - Phase when ``reg_rst_n`` falls
     - During the reset
     - After the reset
     - Operation
   * - Idle
     - ``csr_ack`` low
     - Idle
     - None
   * - ``csr_req`` high, not yet taken
     - ``csr_ack`` low
     - If ``csr_req`` stayed high, the access is taken and answered normally
     - Runs once
   * - Taken, ``csr_ack`` not yet high
     - ``csr_ack`` low
     - If ``csr_req`` stayed high, ``csr_ack`` rises with the access's own
       ``csr_rdata`` and ``csr_error``. If not, the answer is dropped, and a
       read-and-clear leaves ``RECOVERY_INDEX`` bit 31 set.
     - Runs once
   * - ``csr_req`` and ``csr_ack`` high
     - ``csr_ack`` falls within 5 edges
     - If ``csr_req`` stayed high, ``csr_ack`` rises again with the same
       ``csr_rdata`` and ``csr_error``. If not, idle, and the answer counts as
       delivered.
     - Ran once, not repeated
   * - ``csr_req`` low, ``csr_ack`` high
     - ``csr_ack`` falls
     - Idle, the answer counts as delivered
     - Ran once

A request that the requester raises again after dropping ``csr_req``, during
the reset or after it, is a new access and gets its own answer, never the
answer of the access before the reset. It is taken at once if it is first
sampled high in the first four edges after ``reg_rst_n`` falls and the register
side is idle, and otherwise at the 20th edge after ``reg_rst_n`` rises. The
register side is idle from the fourth ``reg_clk`` edge after ``csr_ack`` falls. For
example, a read-and-clear of counter 130's packets word returns 10 and
``csr_ack`` falls. ``reg_rst_n`` then pulses for four cycles, and the requester
raises a read of the bytes word while the register domain is still in reset.
The read is taken at the 20th edge after the rise and returns the bytes of the
snapshot, because the reset did not touch it.

.. list-table:: Core domain reset alone
   :header-rows: 1
   :widths: 24 24 34 18

   * - Phase when ``core_rst_n`` falls
     - During the reset and sweep
     - After the sweep
     - Operation
   * - Idle, or a request raised during the reset
     - ``csr_ack`` low
     - The access runs and is answered normally
     - Runs once, after the sweep
   * - Taken, not yet seen by the core
     - ``csr_ack`` low
     - The access runs and is answered normally
     - Runs once, after the sweep
   * - Seen by the core, operation not finished
     - ``csr_ack`` low
     - ``csr_ack`` rises with ``csr_error`` = 1 and ``csr_rdata`` = 0
     - May have started, every effect is cleared by the reset
   * - Operation finished, ``csr_ack`` not yet high
     - ``csr_ack`` may rise, with the operation's own ``csr_rdata`` and
       ``csr_error``
     - Answered normally if not already answered
     - Ran once, its effect is then cleared by the reset
   * - ``csr_ack`` high
     - ``csr_ack``, ``csr_rdata`` and ``csr_error`` stay as they are
     - The handshake ends normally
     - Ran once, its effect is then cleared by the reset

When both domains are reset together, the outcome depends on whether the
register side sees the core reset while its own reset acts, that is, on or
after the fifth ``reg_clk`` edge after ``reg_rst_n`` falls. The core domain is in
reset until 20 ``core_clk`` cycles after ``core_rst_n`` rises, and the register
side sees this two or three ``reg_clk`` edges late. When both pins fall
together at their minimum widths, it sees it for about four alignments of the
two clocks in five.

.. list-table:: Reset of both domains
   :header-rows: 1
   :widths: 30 70

   * - Register side sees the core reset during its own
     - Outcome
   * - Yes
     - An access in flight is withdrawn and gets no further ``csr_ack``, also
       one whose answer was already shown. If ``csr_req`` is still high when
       the register domain leaves reset, it is taken as a new access and runs
       once after the sweep. The withdrawn access leaves no trace, because the
       core reset clears whatever it did.
   * - No
     - The two resets act as described above for each alone. A held access
       that the core had seen but not finished gets ``csr_error`` = 1 after
       the sweep, one that the core had not seen runs after the sweep, and an
       answer already raised in the core is delivered.

In both cases a request dropped during the resets is never answered, and a
request raised after the register domain has left reset gets its own answer,
never ``csr_error`` or data from the access before the resets. A requester that
holds ``csr_req`` through both resets must accept either outcome.

Read-and-clear recovery
-----------------------

Every read-and-clear loads ``RECOVERY_INDEX``, ``RECOVERY_PACKETS`` and
``RECOVERY_BYTES``, and bit 31 of ``RECOVERY_INDEX`` is set until the answer of
that access is delivered. In normal operation the bit is therefore set and
cleared within the access and reads 0. It stays 1 only when a register domain
reset dropped the answer, and then the registers hold the counts that the
read-and-clear removed.

While bit 31 is 1, a packets-word read in the read-and-clear region runs no
operation and returns ``csr_error`` = 1 and zero, so a second dropped answer
can never overwrite the first. Reads, presets, profile accesses and the other
registers are served as usual. A write of ``RECOVERY_INDEX`` clears bit 31 only
when the answer of that write is delivered, and its data is ignored. It leaves
the index and the counts as they were, so after any read-and-clear the three
registers hold its result until the next one.

Software recovers a dropped result after a register domain reset as follows:

1. Read ``RECOVERY_INDEX``. If bit 31 is 0, nothing was lost.
2. Read ``RECOVERY_PACKETS`` and ``RECOVERY_BYTES``.
3. Write ``RECOVERY_INDEX`` as the next access.
4. If that write is acknowledged, add the counts read in step 2 to the counter
   in bits [10:0]. If not, start again at step 1. While bit 31 stays 1 the
   registers hold the same result.

For example, counter 5 holds 5 packets and a read-and-clear of it is taken, but
``reg_rst_n`` falls before ``csr_ack`` rises and the requester drops
``csr_req``. Afterwards ``RECOVERY_INDEX`` reads ``0x8000_0005`` and
``RECOVERY_PACKETS`` reads 5, and a read-and-clear of counter 3 returns
``csr_error`` and leaves counter 3 as it was until software has written
``RECOVERY_INDEX``.

An access in the first cycle after either reset ends is served normally.
