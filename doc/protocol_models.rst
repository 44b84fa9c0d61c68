===============
Protocol models
===============

Two parts of the engine hold protocol state that a plain simulation is unlikely
to break: the register handshake between ``reg_clk`` and ``core_clk``, which
must survive a reset of either side in any phase, and the bank read-add-write
pipeline, which reads a counter in S2 and writes it in S7 with forwarding in
between. Each has a Murphi model in ``model/``, checked by rumur at the
smallest size at which requests collide. ``make model`` builds and runs both
and then the bad inputs in ``tests/cases/model_*.patch``. It is not part of CI.
The rules the models settled are kept in the *Statistics engine
specification*, section Protocol model decisions.

Running
=======

``make model`` translates each model to C (rumur, four threads), compiles it
with ``cc -O2 -mcx16`` and runs it under a five-minute time-out. Logs and
binaries go to ``build/model/``. A model passes only when its log ends with
"No error found", which rumur prints only when every assertion, invariant,
cover and liveness property held and no state was stuck. Each bad input is a
patch that puts back one rule the models rejected. ``model/check_case.sh``
applies it to a copy of the model and passes only if the model then fails with
the message named on the patch's ``Expect:`` line.

.. list-table:: Results of ``make model`` (4 threads)
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Run time
     - Result
   * - ``csr_handshake``
     - 2,833,100
     - 9,346,984
     - 27 s to 38 s
     - pass
   * - ``bank_pipeline``
     - 22,396,689
     - 141,034,703
     - 145 s to 163 s
     - pass

The run times are the range over three runs on a shared machine. The whole
target, with compiling and the bad inputs, took about four and a half minutes.

All nine bad inputs fail with their expected messages. They run on one thread,
so that the first error found, and with it the message, is the same every
time.

Register handshake model
========================

What it holds
-------------

The model has one requester on the ``csr_*`` pins, the register-side and
core-side state machines, the counter and the recovery registers. The two
synchronizers are ordered channels that carry every level change of the
request and acknowledge, together with each side's view of the other's reset,
so any delay through them is covered. Data that crosses with a level change
(operation, address, answer, delivered flag) travels with it, which is the
rule that data is held stable while its qualifier is high.

The operations are a read-and-clear of the counter, a read of the recovery
registers and a write of ``RECOVERY_INDEX``. Per run there are three requests,
two updates of the counter (range 0 to 3) and two resets, each of the register
domain, the core domain, or both overlapping, which may start in any phase of
the handshake. The requester may drop ``csr_req`` while the register domain is
in reset. Runs repeat from any quiet state, so the recovery register can carry
an answer from one run into the next.

What it checks
--------------

* At every quiet point the counter plus the values returned to software plus
  an unclaimed recovery value equals the updates offered since the last core
  reset. A core reset zeroes every count, so the sum restarts there.
* An answer always belongs to the request that is waiting for it, and
  ``csr_ack`` is never high without a waiting request.
* No request runs twice between core resets.
* A message arriving in a state that does not expect it is an error.
* No state is stuck, and from every state the run can complete (liveness).
* Covers show that the model reaches each reset path: a held answer after a
  register reset, an answer dropped into the recovery registers, a
  read-and-clear refused while recovery is valid, an access caught by a core
  reset answered with an error, a caught access withdrawn, and a withdrawal in
  a reset of both domains.

It rests on three timing facts that the model encodes as guards. A register
reset (16 ``reg_clk`` cycles after stretching) is always seen by the core
before it ends. The register side's view of the core reset comes from the
core's stretched reset, so it ends, and any withdrawal it caused has arrived,
long before the 256-cycle clear sweep ends. ``csr_ack`` is high for at least one
``reg_clk`` edge, at which the requester takes the answer.

The RTL has overtaken the first of these. Its core side never looks at the
register reset, and no synchronizer carries that reset into the core. Only the
rule rejected by ``core_reset_both`` used the core's view of it, so the guard
now matters only for that bad input. The other two facts hold in the RTL.

What it leaves out
------------------

Plain counter reads, presets, profile accesses and the other registers take
the same path with no side effect beyond their own, so they are left out. The
bytes snapshot follows the packets word and is not modelled. The model starts
from a clean state, so the unknown contents of the handshake flops at power-up
and metastability are not covered. The specification requires both resets to
be low together for at least eight ``reg_clk`` cycles at power-up for that
reason.

Decisions
---------

* The plan let each side reset its handshake flops while the other domain was
  also in reset. The model kept this on the register side only, where it
  withdraws the access, and resets the core side only while it is idle.
* The register side holds its request until the answer is delivered or dropped
  and lowers it together with a delivered flag, so the core knows whether a
  read-and-clear's answer reached software.
* The recovery valid bit means that a read-and-clear's answer was not
  delivered. While it is set, every read-and-clear answers ``csr_error`` and
  runs nothing.
* A write of ``RECOVERY_INDEX`` clears the valid bit only when its own answer
  is delivered.
* Software reads the recovery registers and writes ``RECOVERY_INDEX`` as its
  next access. A clear whose answer was lost is followed by a new read, and
  while valid stays set it is the same result. The model credits a recovered
  result once, at the first read that returns it, so it checks what the
  registers hold and not when software adds the counts, which the *Statistics
  engine interface* gives in section Read-and-clear recovery.

Counterexamples
---------------

Cycle numbers count ``reg_clk`` edges from the one at which ``csr_req`` rises.
In the RTL the answer of a read-and-clear reaches ``csr_ack`` 6 to 7 cycles after
``csr_req``, and the register side sees a falling ``reg_rst_n`` about four edges
late, so the cycles at the pins run a few edges behind the model's. The
testbench therefore sweeps each reset start in steps of about one cycle over a
wider range: ``+test=reg_reset`` over cycles 0 to 13, ``+test=core_reset`` over
about 0 to 16 for a core reset alone and 0 to 13 for both resets.

.. list-table::
   :header-rows: 1
   :widths: 16 44 22 18

   * - Bad input
     - Scenario
     - Model message
     - Testbench run
   * - ``core_reset_both``
     - An access is answered (``csr_ack`` high at cycle 6). At cycle 7
       ``reg_rst_n`` falls and ``csr_req`` drops, and one cycle later
       ``core_rst_n`` falls while the register side still holds its request.
       With the core side cleared by the register reset, it drops its
       acknowledge and runs the request again after the sweep. At the pins: a
       ``SCRATCH`` write of 0x5A5A in place of the read-and-clear, with
       ``csr_req`` dropped in the reset, must leave ``SCRATCH`` at 0.
     - unexpected acknowledge fall
     - ``+test=core_reset`` (both-reset cases)
   * - ``request_unwatched``
     - A read-and-clear runs in the core, ``reg_rst_n`` falls at cycle 3 and
       ``csr_req`` is dropped during the reset. Without sampling ``csr_req`` in
       reset, the register side raises ``csr_ack`` after the reset for a request
       that no longer exists. At the pins: hold the read-and-clear into a
       12-cycle reset, drop it inside, and raise a read B of ``SCRATCH`` six
       cycles into the reset. B must get ``SCRATCH``, not the first answer.
     - csr_ack rose with no request
     - ``+test=reg_reset``
   * - ``clear_over_recovery``
     - Counter k holds 5 packets. Its read-and-clear runs, ``reg_rst_n`` falls
       at cycle 3 and ``csr_req`` drops. A read-and-clear of counter j (3
       packets) must then answer ``csr_error``, leaving j at 3 and
       ``RECOVERY_PACKETS`` at 5.
     - no count lost or counted twice
     - ``+test=reg_reset``
   * - ``recovery_ignores_delivery``
     - As above up to the drop. ``RECOVERY_INDEX`` must read valid with index k.
     - no count lost or counted twice
     - ``+test=reg_reset``

Two more traces came up while the model was written and are now rules rather
than bad inputs. In the first, a ``RECOVERY_INDEX`` write whose answer was lost
in a register reset had still cleared the valid bit, so software could not tell
whether its clear had run. The testbench replays it in ``+test=reg_reset``.
After the case above it reads the recovery registers and writes
``RECOVERY_INDEX`` with ``reg_rst_n`` falling at a start swept over cycles 0 to
6 and ``csr_req`` dropped. If the write was not delivered, the next read must
find valid still set and the same values. In the second, the core's sweep
ended before the register side's withdrawal arrived, so the core had started an
access that the register side had already given up. That is why the register
side's view of the core reset must end well before the sweep does. The
testbench covers it in ``+test=core_reset``, with ``reg_rst_n`` falling at a swept
start and ``core_rst_n`` one core cycle later, for a ``SCRATCH`` write and for a
read-and-clear. A withdrawn access gets no ``csr_ack`` and leaves ``SCRATCH`` at
its reset value, and a write whose ``csr_req`` stayed high runs once after the
sweep.

Bank pipeline model
===================

What it holds
-------------

One firing of the model's rule is one ``core_clk`` edge. Its choice is the
operation granted into S2 in that cycle: none, an update of length 0 or 1, a
read-and-clear, an update of another counter, or an epoch swap. The model
holds S3 to S7, the three-entry history of written values, the four words of
the bank's macros (two entries by two epoch copies), the active copy and the
scanner. The compares are made at S2 against S3 to S7 with priority to the
newest, and the macro read is enabled only without a hit. A macro read returns
an undefined word when it is not enabled or when S7 writes the same word at the
same edge, as the project's macro models return X. Bit errors, correctable or
uncorrectable, appear in the active copy's word at any time, one bad word at a
time.

The size is two entries and two copies. Packets run from 0 to 2 and bytes from
0 to 1, each saturating on its own. Only entry 0 carries counts. Entry 1 stands
for every other counter of the bank: it takes the same slots and compares and
its value stays zero, so a forward from it into entry 0 is caught by the
counter check. The scanner's reads and zero writes are one step, since the
scanner owns the frozen copy's ports and only its start time matters.

What it checks
--------------

* At S5 the base value equals the newest of the S6 sum, the S7 sum and the
  macro word at that time, for the same entry and copy. Every older operation
  has landed by then, so this is the saturating sum of every accepted increment,
  computed apart from the forwarding logic.
* A forwarded value belongs to the same entry and copy, and never comes from an
  empty history entry.
* An undefined macro word is never used. rumur fails on any read of an
  undefined value.
* An ECC event is raised only when the selected value is the read data and the
  word really is bad, and each bad word is counted once.
* At a swap the new active copy is all zero, so no value crosses an epoch.
* Covers show that every source of the S5 select is used, that both error
  kinds are acted on, that packets and bytes each saturate alone, and that an
  operation meets an old-copy operation on the same entry after a swap.

What it leaves out
------------------

Queues and the arbiter (grants arrive in any order, including back to back),
presets, plain reads, the real SEC-DED code (a word is only clean, correctable
or uncorrectable), the injection register (errors are put straight into the
word), more than one bad word at a time, errors in the frozen copy, the
scanner's own correction and record packing, and the full counter widths.

Decisions
---------

* Every operation writes at S7 (an update its sum, a read-and-clear zero). An
  operation that does not write must not match in the S2 compares. In the RTL
  plain reads and presets write too (a read its corrected value, a preset its
  value), so every valid operation takes part in the compares.
* The ECC status registered at S4 is qualified by the select of read data, and
  the correction, counts, log, interrupt and restart act only on it.
* An uncorrectable read-and-clear returns zero and writes zero.
* The scanner starts only when no operation of the old copy is in S2 to S7.
  History entries may still hold old-copy values, which are never matched
  because the compares include the copy.

Counterexamples
---------------

Slot n is the cycle in which an operation of the bank sits in S2. The
testbench cannot place operations in slots directly, so it sweeps the spacing
of updates at the ports and lets the arbiter place them.

.. list-table::
   :header-rows: 1
   :widths: 16 44 22 18

   * - Bad input
     - Scenario
     - Model message
     - Testbench run
   * - ``history_compare``
     - Slot 0 update of counter A, slots 1 to 5 empty or other counters, slot 6
       update of A. The slot-0 write is in history entry 0 at slot 6, so the
       extra compare hits and selects history entry 0 at S5, which by then
       holds the slot-3 operation.
     - forward from an empty history entry
     - ``+test=spacing`` (distances 1 to 9)
   * - ``no_s7_compare``
     - Slot 0 update of B, slot 5 update of B. Without the S7 compare the slot-5
       read meets the slot-0 write at the same edge and gets X.
     - read of undefined value
     - ``+test=spacing`` (distances 1 to 9)
   * - ``no_copy_compare``
     - Slot 0 update of A, swap at slot 1, slot 2 update of A in the new copy,
       which forwards the old epoch's sum from the slot-0 operation.
     - forwarded value belongs to another counter
     - ``+test=export`` (one counter updated every cycle across swaps, and a
       burst cut by a swap)
   * - ``early_scan``
     - A's word holds a correctable error. Slot 0 update of A reads it, swap at
       slot 2, scanner starting at once. The scanner exports and zeroes A while
       the slot-0 operation is in S4, so that operation then corrects a word
       that is gone and writes its count into the frozen copy after the scan.
       The count is in neither epoch's export and comes back when the copy is
       active again.
     - correctable event without a bad word, or counted twice
     - ``+test=export`` covers the lost count under traffic across swaps. No run
       has an operation reading a bad word while a swap starts the scanner.
   * - ``status_unselected``
     - A's word holds a correctable error. Slot 0 update of A reads it and
       counts it. Slot 1 update of A forwards from slot 0, but with the read
       always enabled and the status used regardless of the select, it counts
       the same bad word again.
     - ECC event without a bad word, or counted twice
     - ``+test=ecc``
