=============
Design review
=============

Before design work, the architecture now described in the *Statistics engine
specification* was reviewed against the requirements alone, by working
concrete cases through it: ordinary operation, limits and mode changes, and the
budgets. Each fault below was shown with a failing case, and the specification
was changed before any RTL was written. The last column names the testbench run
(by its plusargs), the model or the run record that shows the fix holds. Where
that run has no record yet, the column says so. R13 to R15 were raised later
against the plan and worked through directed tests on the RTL, which found each
case already handled. Their fix column gives the rule that handles it, now
stated in the specification. R16 to R19 come from a later review of the built
design, its tests and its pictures. R20 to R30 come from the review of release
1.1: its interface text, its RTL patch and its ECO plan. The review ran while the first
draft of the ECO script was being written, and read that draft too, so R24 and R25 were
already handled in it. R31 to R34 come from the review of release 2.0, the 1.2 GHz
grade: its plan in the specification, its limits, constraints and sign-off
configurations. That review ran after the grade's baseline layout (release 1.0's
scripts, only the clock changed). While it ran, the grade's pin scripts, which copy
release 1.0's pins after the baseline failed its frozen check, were written, and it
read them. The spare cell scripts were written after its findings. R35 to R40 come from
the review of release 2.1, the metal-only ECO: its plan in the specification, its
interface text, its RTL patch and its sign-off configuration. That review ran after the
ECO script's first routed runs, which were made while the plan was written, and not
before the script as intended. It did not read the script, and read the first routed
result only as evidence for its findings. R41 to R45 come from the review of release
3.0, the power recovery of the grade: its plan in the specification, read with the
interface. The first draft of its RTL patch and a first layout of both levels existed
when it ran, and it read neither. The fix column of R41 gives figures measured after
the review.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - ``reg_rst_n`` pulses after the core has run a read-and-clear but before
       ``csr_ack``. With ``csr_req`` held, the register side starts the access
       again and the second read-and-clear returns about zero, so the count is
       lost. A new access raised just after the reset can also take the old
       access's answer.
     - high
     - The handshake is never cut by a register reset alone. A request still
       raised after the reset gets the held answer without a second operation.
       A dropped read-and-clear answer stays in the recovery registers, and
       read-and-clears are refused until software clears them. ``csr_req`` is
       sampled through the reset (section Register port).
     - Handshake model and its bad inputs ``request_unwatched``,
       ``clear_over_recovery`` and ``recovery_ignores_delivery``.
       ``+test=reg_reset``, which sweeps the reset start over a read-and-clear
       held, dropped, or dropped with a new request raised inside the reset.
   * - R2
     - ``core_rst_n`` pulses while the core's acknowledge is up. The register
       side captures the acknowledge with read data already cleared, with no
       error, or the request runs again after the sweep.
     - medium
     - The core side holds its acknowledge, read data and error through a core
       reset and is reset only while idle. An access caught before its answer
       gets ``csr_error`` after the sweep (section Register port).
     - Handshake model and its bad input ``core_reset_both``.
       ``+test=core_reset``, with core resets and overlapping resets of both
       domains swept over the access.
   * - R3
     - The clear sweep wrote only the active copy. After the first swap the
       other copy's power-up contents become counts and raise false
       uncorrectable events, and after a core reset in mid-traffic old counts
       return.
     - high
     - The sweep writes zero through the write port of every counter macro at
       once, both copies, in 128 cycles (section Clocks and resets).
     - ``+test=export`` (two swaps straight after reset export both copies
       as zeros) and ``+test=core_reset`` (a core reset in mid-export, then
       both copies exported with no old count). The testbench runs on netlists
       from unknown start states have no run record yet.
   * - R4
     - One counter is updated every cycle. From the sixth update on, each S2
       read meets the word written at the same edge and returns X. The sum is
       right because it is forwarded, but the ECC status of that word raises
       false events, and one real error was counted up to five times.
     - high
     - On a forward hit the macro read is not enabled, and the ECC status acts
       only when the read data is the selected value (section Forwarding).
     - Pipeline model and its bad inputs ``status_unselected`` and
       ``no_s7_compare``. ``+test=ecc`` (one counter updated every cycle with no
       ECC event, an injected error under a burst counted once) and
       ``+test=spacing`` on the RTL. The netlist runs have no run record yet.
   * - R5
     - A short, uneven core reset let credit pulses from queue entries granted
       during the reset reach credit counters that had already left reset, so
       a queue of 8 held 9 credits and overran under the hammer.
     - medium
     - Resets are stretched to 16 cycles with a pin minimum of four, and the
       credit counters are loaded when the clear sweep ends (section Credits).
     - ``+test=core_reset`` (a four-cycle core reset in mid-hammer, then a
       hammer that checks every update and drains at least 0.99 per cycle)
   * - R6
     - The S2 compares included the write history, which holds operations six
       to eight ahead that the read already sees. By S5 they have left, so a hit
       selected another counter's value for updates spaced six to eight apart.
     - medium
     - The compares are made against S3 to S7 only, which become S6, S7 and
       history entries 0 to 2 at S5 (section Forwarding).
     - Pipeline model and its bad input ``history_compare``.
       ``+test=spacing`` (same-counter pairs at distances 1 to 9)
   * - R7
     - Read-and-clear of the packets and bytes pair was undefined. Clearing the
       whole word at the first access loses the bytes, and clearing each half
       at its own access returns a pair that is not atomic.
     - medium
     - The packets-word access runs one operation and keeps the bytes in a
       snapshot tagged with the index. The bytes-word access returns the
       snapshot, or ``csr_error`` on a tag mismatch (section Register port).
     - ``+test=read_clear``, and ``+test=saturate`` for the bytes word of a
       saturated counter
   * - R8
     - With one register per top stage, a stall at T4 left the next profile
       word only on the SRAM output, which the macro does not hold and which a
       register-port profile access in the stalled cycle replaces.
     - medium
     - T3 captures the SRAM output after every read into a two-entry buffer,
       and a stall holds only new reads (section Top pipeline).
     - ``+test=profile`` (profile reads and writes under a hammer)
   * - R9
     - The hammer figure counted from the start of the hammer, so the queue
       fill (56 to 88 updates) made a bank that loses one cycle in 50 still read
       about 1.00.
     - low
     - The measured window of 2,000 cycles starts once every queue of the
       hammered bank is full.
     - ``+test=hammer`` (``FIGURE hammer_updates_per_cycle`` against its locked
       limit, 1.0 on the RTL)
   * - R10
     - The slice's M6 supply straps covered about 60 of the 396 reserved M6
       tracks over a slice, since any strap wider than the minimum spans a
       reserved track.
     - high
     - The slice's grid ends on M5, whose straps are its supply pins. The top's
       via stacks land at fixed sites on a few reserved tracks (section Routing
       and power).
     - Floorplan check in CI, which counts the free reserved tracks against
       217 needed. *Trial netlist at placement, both levels* (361 to 363 of 400
       free over each slice) and *Slice routing: macro pin access* (every routed
       slice M6 shape on the slice's own tracks). The top's routing record is
       not written yet.
   * - R11
     - Two tiers of macros left about 300 channel nets per tier to cross the
       inner macros on about 296 slice M6 tracks, and the band between the tiers
       held the scanner. The slice would not route.
     - high
     - Each bank is an island of two columns of two macros facing a channel
       that holds its pipeline and scan logic, so only about 150 nets leave it
       (section Floorplan, Slice).
     - *Trial netlist at placement, both levels* (global route without
       overflow, with its congestion map) and *Slice routing: macro pin access*
       (detailed route with no marker)
   * - R12
     - Registers beside the macro pins have 44 to 54 ps of clock-to-output at
       the fast corner, against 50 ps of macro input hold plus uncertainty and
       derate, so about 330 nets per slice miss hold by 7 to 16 ps.
     - low
     - The channel leaves room for delay cells, and the macro clock pins may
       take an earlier tap of the clock tree (section Sizes and margins).
     - *Slice clock tree: macro clock pins* (macro clock pins 30 ps early, no
       hold miss at a macro input at FF) and *Slice routing: macro pin access*
       (hold +6.7 ps at FF, run 4). The slice's sign-off record is not written
       yet.
   * - R13
     - A read-and-clear is answered and ``reg_rst_n`` falls as the requester
       drops ``csr_req``. While the stretched reset still holds the register
       side, even after the pin has risen, the requester raises a profile write.
       If the register side kept the old answer for it, the write would be
       answered with the read-and-clear's packets and never run.
     - high
     - None needed. Every low sample of ``csr_req`` is recorded, in reset too,
       and the register side takes a request only at the first four edges after
       the fall or from the 20th edge after the rise, as a new access. A
       dropped answer stays in the recovery registers (section Register port).
     - ``+test=reg_reset``, answered and cut read-and-clears with the drop swept
       from three cycles before the fall to six after and a profile write or a
       read of another counter raised inside the reset or just after it. Bad
       inputs ``bench_req_low_in_reset``, ``bench_hold_drop_undelivered`` and
       ``bench_ack_in_reset``.
   * - R14
     - Counter X holds 10 packets and 9,000 bytes. A read-and-clear of its
       packets word returns 10 and clears both fields, and ``reg_rst_n`` pulses
       before software reads the bytes word. A snapshot kept on the register
       side would lose the 9,000 bytes.
     - medium
     - None needed. The snapshot with its tag and valid bit, and the preset
       staging register, are core registers that only the core reset clears.
       After a core reset the bytes word answers ``csr_error`` until a
       packets word has run (section Register port).
     - ``+test=reg_reset`` (resets of 4 and 12 cycles, the bytes word and a
       staged preset's second write raised inside and after them) and
       ``+test=core_reset`` (both after a minimum core reset). Bad inputs
       ``bench_snapshot_reg_reset``, ``bench_staging_reg_reset``,
       ``bench_snapshot_core_reset`` and ``bench_staging_core_reset``.
   * - R15
     - Both pins fall together at their minimum widths while a read-and-clear is
       in the core. The plan's rule withdraws the access, but the register side
       sees the core reset only through its synchronizer, and the core reset
       ends about 22 ns after the fall. For about one alignment of the clocks in
       five the register side never sees it while its own reset acts. The core
       then answers ``csr_error`` after the sweep, and a new request raised
       after the reset could take it.
     - medium
     - The withdrawal applies only when the register side sees the core reset
       during its own, and otherwise each domain's rule applies. The recorded
       drop keeps the old ``csr_error`` from a new request (section Register
       port).
     - ``+test=core_reset``, held, dropped and with the pins up to 5 ns apart,
       swept over 2 to 16.5 ns after ``csr_req`` rises, and a write raised at
       power-up. Bad inputs ``bench_caught_rerun``,
       ``bench_caught_keeps_error``, ``bench_req_low_in_reset`` and
       ``bench_take_in_sweep``.
   * - R16
     - The slice drives ``scan_done`` when its scanner packs the last entry,
       but the top leaves the output open and counts an epoch's records at its
       output stage. The output's register and compare serve no function, and
       two mutants in them can never be seen at the engine's ports.
     - low
     - The output and its logic are removed from the slice (an RTL change after
       freeze). The slice's port list, constraints, abstract and the top's
       instances follow.
     - The slice's and the top's sign-off runs at the RTL-freeze outline
       (design, equivalence and the mutant count), *Closure at the RTL-freeze
       outline*.
   * - R17
     - From a random start ``csr_core_side`` can come up in ``CORE_BUSY`` with
       its request synchronizer low. The withdrawn-request assertion had no
       reset term and fired at the first ``core_clk`` edge, before the reset
       acted, so it was dropped, and a request withdrawn while the register
       file runs the access was then checked by nothing: a bad input that
       withdraws it passes every bench check.
     - medium
     - The assertion is restored and armed by a flag that is set at the first
       edge with ``core_rst_n`` low, the edge that also moves ``CORE_BUSY`` to
       ``CORE_CAUGHT``. Synthesis removes the flag (an RTL change after
       freeze).
     - Every run from random starts (seeds 4 to 6) and from all ones, and the
       slice's gate simulation (24 of 24). Bad input
       ``bench_withdraw_running``, caught in ``+test=reg_reset``.
   * - R18
     - Five mutants survived that change nothing that the bench looked at. With
       ``syndrome_full`` stuck low an all-ones syndrome (a triple upset) is
       taken as corrected, but the injection cannot produce one. A read enable
       stuck high in the counter macro wrapper, or a scan read of both depths of
       a copy, only adds unused macro reads.
     - low
     - None in the RTL. ``+test=ecc`` plants data bit 35 and check bits 5 and 6
       in a word of every bank through the counter macro model, and the read,
       the next update and the export must treat it as uncorrectable. The model
       counts its read enables, and the bench checks them against the reads
       the operations need (128 per frozen macro and none on the active copy at
       a quiet swap, none for a forwarding hit or a preset).
     - ``+test=ecc``, ``+test=spacing``, ``+test=hammer`` and
       ``+test=read_clear``. Bad inputs ``bench_syndrome_full_corrected``,
       ``bench_read_enable_high`` and ``bench_scan_read_both_depths``. The two
       credit-reload mutants stay listed (Verification, Surviving mutants).
   * - R19
     - The layout pictures draw the supply straps and pin markers over
       everything, so the placement cannot be seen, and a reader cannot tell
       whether the floorplan follows the data flow.
     - low
     - The placement pictures hide the supply mesh and routing, outline and
       name the macros, and colour the standard cells by unit (input queues,
       arbiters, bank pipelines, scanner and packer in the slice, port stages,
       profile lookups, crossbar, export and register port at the top). Each
       level also gets a routed picture and a global-route congestion map
       (``make pictures``).
     - The pictures of *Closure at the RTL-freeze outline* and the README.
   * - R20
     - The release 1.1 patch changed only the RTL. The release 1.0 bench on the
       patched RTL reads ``IRQ_ENABLE`` as ``0xF`` where it expects ``0x7``, and
       ``IRQ_STATUS`` with bit 3 set where it expects it clear, and nothing tests
       bit 3, so every mutant of it would survive.
     - high
     - The patch carries the bench. The reference model keeps the update-dropped
       bit, and every full read of ``IRQ_STATUS`` expects it. Directed tests for
       bit 3 were added.
     - ``+test=registers``, ``+test=core_reset``, ``+test=reg_reset`` and
       ``+test=random +seed=7`` on the patched copy. Nine deliberate bugs in the
       patch's lines (``tests/cases/eco_bench_*.patch``), all caught by
       ``+test=registers`` (``make eco-sim-faults``).
   * - R21
     - "A drop in the cycle of a write-1-to-clear wins" names an inner cycle. At
       the ports a dropped update can wait in its pipeline, so a drop sent just
       before the clearing write may land on either side of it, and the text gave
       the bench no rule to check.
     - medium
     - The interface states that order as free at the ports and tells software
       to read the drop counts after the clearing write's ``csr_ack``. The bench
       plans the drop against the write from the clocks it drives, at -2 to +2
       core cycles, and checks the same timing against a ``DROP_COUNT`` clear,
       whose rule is unchanged since release 1.0.
     - ``+test=registers`` (15 timed cases); bad input
       ``eco_bench_drop_clear_wins``.
   * - R22
     - The plan repairs slew, capacitance and hold, not setup, while
       ``cross_rdata`` is one of the top's tightest functional paths.
     - medium
     - The ECO stage reports setup and hold at every pin of the four changed
       registers and stops on a miss. The new cones left 296 ps of setup slack or
       more, so no repair was needed.
     - ``eco_registers.rpt`` of the ECO stage and the ECO's sign-off run (*Release
       1.1 ECO*).
   * - R23
     - The plan ends at the routed database. ``make views`` and the project's
       own checks still read release 1.0, so the chip would get release 1.0's
       netlist, timing views and chain tables, and a chain whose length changes
       would not match its ScanDEF.
     - medium
     - ``make views`` also writes release 1.1's views from the ECO'd top, and
       ``make signoff`` runs the own checks again on it (``CHECK_TOP=eco``),
       scan shift included. The integration notes give chain 19 at 856 flops.
     - The ECO's own checks and views (*Release 1.1 ECO*).
   * - R24
     - The plan did not say where the new flops take their clock and scan
       enable. Found as other cone inputs, the clock would be the root of
       ``core_clk``, some 400 ps ahead of the leaves, and hold into ``irq`` and
       ``cross_rdata[3]`` would miss by about that much.
     - low
     - Each new flop takes clock and scan enable from its bit-2 neighbour, on
       the same clock leaf.
     - ``eco_registers.rpt`` (hold 10.2 ps or more) and the sign-off run's
       clocks check.
   * - R25
     - The plan placed the new cells before removing the fillers, while every
       row of the released top is full.
     - low
     - The fillers go first, and come back after routing.
     - The ECO stage.
   * - R26
     - The frozen table was not given. The comparison reports every removed
       gate and the two new clock sinks, and logic and netlist cannot be kept.
     - low
     - The specification lists the kept kinds and the excepted cells, each with
       its reason.
     - The ECO's sign-off run, frozen check.
   * - R27
     - A drop-count clear and a drop in the same cycle: the outcome seemed
       unstated.
     - low
     - None. The interface already gives it for every count (the count of that
       cycle's events stays).
     - ``+test=registers`` (the timed ``DROP_COUNT`` cases of R21).
   * - R28
     - After a clearing write, ``csr_irq`` can fall one or two ``reg_clk``
       edges after ``csr_ack``, and the text did not say when to read it.
     - low
     - The interface gives the lag of up to two ``reg_clk`` cycles after
       ``csr_ack``.
     - ``+test=registers`` (``csr_irq`` within eight ``reg_clk`` cycles of each
       write).
   * - R29
     - Release 1.0 software that writes ``0xFFFF_FFFF`` to ``IRQ_ENABLE`` gets
       drop interrupts in release 1.1, from the first update after a core reset.
     - low
     - The interface and the integration notes say so, and tell how software
       reads the release from ``IRQ_ENABLE`` bit 3.
     - Document only.
   * - R30
     - That bit 3 is set also when the drop count is saturated cannot be
       reached by the bench, which would need 2\ :sup:`32` drops.
     - low
     - None. The set term does not read the counts. The case stays untested.
     - Not covered (*Verification*, release 1.1).
   * - R31
     - The spare-cell plan names ``MUX2x1``, which the kit does not have, leaves
       the spare flops off the scan chains while the scan shift check counts every
       scan flop in the netlist, gives both flops of a cluster the same name, and
       lets the grid drop clusters into the slice's bank channels, where the
       forwarding loops and the macro-hold delay cells sit.
     - medium
     - ``AO22x2`` with the cluster's inverter stands in for a multiplexer. The
       spare flops take the core clock and the scan enable and are stitched into
       the chains like any flop, with their data input tied low. They are named
       ``spare_NN_sdfh0`` and ``spare_NN_sdfh1``. The slice's clusters keep out of
       the bank islands (macro columns, channels and the rows between the macros),
       the top's keep out of the slices, the channels and 10 um round the export
       FIFO macros.
     - The scan shift checks on the grade's slice, top and flat netlists (own
       checks, ``CHECK_TOP=grade``), and the grade's sign-off runs (structure,
       equiv and rtl with the spares in place).
   * - R32
     - Useful skew at the FIFO macros' clock pins gives the merge's write data
       setup, but takes the same amount from hold at the same pins, where the
       macros ask for 50 ps and the top has about 10 ps to spare at FF.
     - medium
     - Dropped as a planned step. The export merge is closed by threshold voltage,
       sizing and placement.
     - Setup at SS and hold at FF on the FIFO macros' write pins in the grade
       top's sign-off run.
   * - R33
     - The top's static drop was 0.784% on VSS in release 1.0, set by the export
       FIFO macros. Scaled to 1.2 GHz that is about 0.90% of the 1% a level allows,
       before the grade's extra cells.
     - medium
     - The grade's budget table gives the scaled figure, and the top's drop is
       read from its first sign-off run before the grade is released.
     - The ir check of the grade top's sign-off run, and the own IR-split check
       on the grade's two reports.
   * - R34
     - The hand-off views were written from release 1.0's constraints and read
       back at 952 ps, the documents gave release 1.0's clock and reset figures,
       and the grade's slice utilization had no bar of its own.
     - medium
     - ``make views`` writes release 2.0's views from the grade's databases and
       constraints, the read-back takes its periods from the written constraints,
       and the grade's LEF is compared with release 1.0's outline and pins. The
       interface and integration notes give release 2.0's figures. The
       specification sets the grade's utilization bar.
     - ``make views-readback`` (release 2.0 part), and ``make own-checks
       CHECK_TOP=grade`` (slice utilization).
   * - R35
     - The ECO's frozen table kept ``logic`` with no exception, so the changed
       next state of the eight spare flops, the 15 spare gates, the read mux gate
       and ``cross_rdata[31]`` would each fail the frozen check.
     - high
     - Each register whose next state changes is excepted by name, with the
       table's reason: the eight spare flops and ``cross_rdata[31]``. The check
       names registers, so their cones cover the spare gates and the read mux
       gate, and a run that also listed those failed on names that match no
       change.
     - The frozen check of ``stats_engine_1200_eco``'s sign-off run.
   * - R36
     - Only M8, M9 and V8 were frozen, so a rerouted net or a moved neighbour on
       M5 to M7 (M6 over a slice takes the top's reserved tracks) would pass the
       frozen check unseen.
     - medium
     - New wires are held to M2 to M4, the slices' pin layer, and the frozen layers
       are every layer that the routed ECO leaves unchanged (V6 and up). Three
       long nets that gain a pin lose their M5 and M6 segments when the router
       takes them up again, so M5, M6, V4 and V5 cannot be frozen. The wire
       report lists each changed net and layer.
     - The frozen check (layers), ``runs/release_2_1_wires.txt``, and the M6
       reservation check of ``make own-checks CHECK_TOP=eco21``.
   * - R37
     - The goal on rerouted nets allowed 120, twice the plan's 42 changed nets and
       18 neighbours, so a run that disturbed three times the expected wiring
       would pass.
     - medium
     - The goal is at most 60, with the plan's count in its comment.
     - The goals of ``stats_engine_1200_eco``'s sign-off run.
   * - R38
     - The interface said a flag is set two cycles after the arming write, in the
       cycle from which the slice holds the arm. The slice holds it from the
       third cycle on, so the text was off by one against the specification's
       table.
     - low
     - The interface gives the third cycle after the write for the set and the
       second cycle after the applying write for the clear.
     - The release 2.1 bench's directed tests and its model.
   * - R39
     - The way to tell release 2.1 from 2.0 updated a counter that it said was
       never updated, after a reset its update is dropped by the zero profile so
       release 2.0 reads as 2.1, and it counted ``core_clk`` cycles that software
       on ``reg_clk`` cannot count.
     - low
     - The procedure uses a profile that enables the update's class, keeps every
       other operation off both counters and waits 40 ``reg_clk`` cycles.
     - Interface text, and since release 3.0 ``+test=registers+release_procedure``,
       which follows the procedure as written and passes on release 2.1's RTL
       (``make lp-sim-on-2-1``).
   * - R40
     - The plan set no figure for the flat timing, which is to stay near release
       2.0's, and counted the tie cells as spares in the south-east quarter.
     - low
     - The specification gives the flat timing bar (within 5 ps of release 2.0's
       +18.0 ps setup and +6.1 ps hold) and 20 spares in that quarter.
     - ``make own-checks CHECK_TOP=eco21`` (flat timing).
   * - R41
     - In release 2.0 each spine SRAM hung by one buffer on the leaf net of its
       nearest register. Tapped like a register, a gate and the buffer after it
       would put the SRAM pin about 35 ps later at SS, so the profile read into T3
       would miss the top's +15 ps goal and the FIFO write pins their hold at FF.
     - medium
     - None needed. The tree balances each spine gate as a sink, and in the
       finished top the SRAM pins arrive 9 to 17 ps behind the registers' mean,
       against 22 to 61 ps behind in the baseline layout with release 2.0's
       scripts. The specification gives the figures.
     - ``make lp-macro-clocks`` on the finished top (run record), and setup and
       hold of the top's sign-off run.
   * - R42
     - With the counter macro pins 30 ps ahead, release 1.0's slice had +6.7 ps of
       hold at FF at the macro inputs. Behind the gates the pins came out as little
       as 23 ps ahead, which leaves about +1.7 ps less the gate's share of OCV.
     - medium
     - The slice's clock stage sets 35 ps and stops on a pin outside 28 to 45 ps
       ahead of the registers' mean.
     - The slice's clock stage log (every pin's figure) and hold at FF in the
       slice's sign-off run.
   * - R43
     - An operation granted at the edge that carries ``epoch_swap`` still reads
       the old copy from S2 one cycle later, when that copy is frozen. A read
       enable decoded from the active copy would keep that macro's clock stopped,
       and S3 would take another entry's held word.
     - high
     - The read enable is decoded from the operation's own copy bit (``s2_copy``)
       and entry bit 7, never from the active copy. The specification says so.
     - ``+test=export+swap_edge`` and the gated-clock check of every run, with a
       deliberate bug that decodes the enable from the active copy
       (``tests/cases/lp_bench_read_gate_active_copy.patch``).
   * - R44
     - The plan said ``scan_word`` takes its word from a read two stages before.
       Such a word would need a second edge of the read clock, and a widened
       enable would then drop it. Also, with exact enables the model never sees an
       edge without a read, so the check of every run cannot show a consumer that
       waits a second edge.
     - medium
     - The text was wrong: every consumer, ``scan_word`` included, takes the word
       at the first edge after the read. One run of the testbench on a copy with
       every gate held open, in which every edge without a read drops the word,
       shows it.
     - ``make lp-sim-held-open``: every run of the release 3.0 testbench on a copy
       with every gate held open.
   * - R45
     - The interface described releases 1.1 to 2.1 only, so nothing said what
       release 3.0 shows at the ports or how the release check reads it.
     - low
     - The interface states that release 3.0 behaves as release 2.1 at every port
       and register and reads as release 2.1 in that procedure.
     - Interface text, and ``+test=registers+release_procedure`` on release 3.0.

The review also worked through these cases without finding a fault: the
forwarding window and its read-during-write edge, the credit round trip for
``QUEUE_DEPTH`` from 4 to 16 under uniform and hammer traffic, export coverage
and the 128-bit record, the S5 loop at the slow corner (about 650 ps against
922 ps), the macro read into S3, the port budgets, the slice pin count on the
spine edge, slice area at 52% and the spine at about 46%, forwarding across a
swap, a swap during an export, long export back-pressure, and entry into and
exit from scan shift. For release 2.0 it found these sound: the period,
uncertainties and derates in both levels' constraints, the top's and the slice's
port budgets in both modes, the scan and reset bounds and the crossings at 833 ps,
hold (which does not depend on the period), the slice views built from the grade's
own constraints, the scaled macro power, the SLVT share, the frozen tables, and the
forwarding-loop RTL change as a last step.
