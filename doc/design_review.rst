===============
Design review
===============

Rows R1 to R10 are the findings of the architecture review, and rows S1 to S4
those of the second review. Rows C1 to C5 come from a review of the changed
plan: the allocation register, head flags worked out a cycle ahead,
``reset_next``, the registered cancel vector, ``RETRY_DEPTH`` = 16, the reset
synchronizer followed by two plain flops, the duplicate rule with dropped
sectors, and strays on cancelled entries whose request has not been
accepted. Rows G1 to G3 come from a review of the one change after the RTL
freeze, the clock gates of the completion buffer's rows, and rows E1 to E5
from a review of the change order (*tansy-ecc change order*). Rows from M1
on come from a review of the second change order, the first-error log
(*tansy-ecc change order*, section Second change order). Every fix is part
of the specification, and each row names the run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 31 22

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - At full rate with one skid entry, slots read at edges 5, 6 and 7 find
       only two places when ``outN_ready`` falls for two cycles, and the third
       sector is lost.
     - serious
     - The output register has two skid entries, and a read is issued only
       when a place is free counting the reads in flight.
     - ``+test=backpressure``
   * - R2
     - A write that cancels a SENT entry at the edge where its reread merges
       leaves the entry CANCELLED for ever, so ``alloc_ready`` stays low once
       the tail reaches the slot.
     - serious
     - The I1 slot is compared with the entries in the W2 cycle, and a
       matching SENT entry becomes RETURNED and leaves the write compare.
     - ``make model``, ``+test=snoop``
   * - R3
     - A cancel at the edge where ``retry_valid`` first rises frees the entry
       while its request is on the pins, and the reread of the old address
       later retires as the data of the slot's next allocation.
     - serious
     - An entry whose request is loaded, at that same edge included, becomes
       CANCELLED and waits for its reread.
     - ``make model``, ``+test=snoop``
   * - R4
     - The reread of a cancelled entry finds its slot FREE or DONE, and if
       the stray rule acts first the entry is never freed.
     - minor, a deadlock if misordered
     - A sector that matches a CANCELLED entry whose request has been
       accepted is dropped and frees it. The cancel is counted once when it
       happens, and the dropped reread is counted nowhere. A sector that
       meets the entry before the acceptance is a stray, and the entry
       waits.
     - ``make model``, ``+test=snoop`` (stray and cancelled counters)
   * - R5
     - A write registered at the edge where an entry is allocated finds no
       address to compare in its W2 cycle, so the hazard check is a cycle
       late.
     - serious, a missed target
     - The address macro samples the read at edge 4 from D3, LOAD entries are
       compared against the macro output, and the three earlier write
       addresses are compared in the entry's first cycle.
     - ``make model``, ``+test=snoop``
   * - R6
     - Read one way, the edge numbering samples the head's read address at
       the edge of its own write and returns the old word. Read the other
       way, the latency is 7 cycles, not 6.
     - minor
     - The PHY launches at edge 0, the macros sample the read at edge 5, the
       L2 captures at edge 7, and ``latency_cycles`` counts the same way.
     - ``+test=workload`` (``latency_cycles``, head read right after its
       write)
   * - R7
     - With toggles in the register crossing, a core reset clears the answer
       but not the request, so the next read is acknowledged at once with a
       stale value and the core serves a read nobody made.
     - serious
     - A four-phase level handshake with an answer that resets low, new
       requests only while the synchronized answer is low, a holding
       register with no reset, and core registers answered with 0 until the
       core is seen out of reset.
     - ``+test=reset_core``, ``+test=reset_csr``
   * - R8
     - After a core reset the tail restarts, slot 10 is allocated to address
       B, and the sector of an old read of slot 10 then retires as B's data.
     - serious
     - ``rst_core_n`` is asserted only with the reset of the channel's
       scheduler and PHY read FIFOs.
     - ``+test=reset_core``
   * - R9
     - A clock gate gets no enable during reset, so gated retry entries and
       ``outN_valid`` stay unknown after reset or keep stale requests across
       a reset in mid-traffic.
     - serious
     - Each gate's enable is the load enable or the domain's synchronized
       reset.
     - four-state simulation, ``+test=reset_core``, ``+test=reset_csr``
   * - R10
     - With the first-cut 236 x 118 um outline, lane 0 has 70.9 um east of
       the keep-out. Five columns with their own 8 um channels take 81.8 um
       (90.7 um with the address macro), and columns placed over the keep-out
       end 3.7 um from the north edge.
     - serious
     - Columns 0 and 1, and 2 and 3, are mirrored pairs sharing one channel
       (65.8 um for five columns). Lane 0's address macro and retry table sit
       above the keep-out. At the synthesized 232.20 x 116.10 um die of the
       frozen RTL lane 0 has 69.66 um, 3.9 um to spare.
     - CI floorplan check, first placement's congestion map
   * - S1
     - The check matrix was left open, so the write-path encoder and the
       decoders could use different codes and reject good data.
     - serious
     - All 64 data columns and the check bit order are listed in the
       specification.
     - known vectors checked at the start of every testbench run, typed
       syndromes in ``+test=errors``
   * - S2
     - The core reset rule left out the L2, which would go on waiting for
       reads lost in the reset or take later sectors as their answers.
     - serious
     - The integration rule makes the L2 crossbar drop or error all
       outstanding reads of the channel with the core reset, before the
       scheduler allocates again.
     - ``+test=reset_core`` (the L2 model drops its reads)
   * - S3
     - Asynchronous reset assertion reached the synchronous resets and the
       clock gate enables directly, so flops could see reset change inside
       their setup window.
     - serious
     - Two plain flops follow each synchronizer, so assertion is synchronous
       too.
     - four-state simulation, ``+test=reset_core``, ``+test=reset_csr``,
       setup and hold from each synchronizer's last flop to every synchronous
       reset and clock gate enable, which static timing now checks as
       ordinary register paths
   * - S4
     - A duplicate sector one or two cycles behind its first copy still finds
       the slot in WAIT and escapes the stray check, so the slot is merged
       twice.
     - serious
     - The I1 slot is compared with the slots of the sectors in D2 and D3
       that are not strays, sectors dropped on a cancelled entry included,
       and a match makes the younger sector a stray.
     - ``make model``, ``+test=strays``
   * - C1
     - A port valid flop behind a clock gate that only the internal reset
       opens gets no edge while ``reset_next`` alone is high, so it misses its
       clear and offers a transfer in the first reset cycle.
     - serious (as reported)
     - No fault. The flops of ``outN_valid``, ``schedN_retry_valid``,
       ``schedN_alloc_ready`` and ``csr_ack`` are plain flops on the ungated
       clock, and the specification now says so.
     - ``+test=reset_core`` (reset asserted with ``outN_ready`` and
       ``schedN_retry_ready`` low)
   * - C2
     - Sixteen address reads in a row with an allocation in every cycle drop
       ``schedN_alloc_ready`` for three cycles while only sixteen retries are
       pending, which misses the full-rate target.
     - serious
     - The address queue has ``RETRY_DEPTH`` + 3 places, because the backlog
       reaches ``RETRY_DEPTH`` writes plus the allocation register and the
       ready flop looks two places ahead.
     - ``+test=retry`` (a burst of ``RETRY_DEPTH`` failing first attempts with
       an allocation in every cycle)
   * - C3
     - The specification did not say that a merge of the head slot into
       RETRY, forwarded into the head flags, must not make the head ready.
     - minor, a gap in the specification
     - No fault. A forwarded merge sets the ready flag only when its result
       is DONE and never sets the poison flag, which the specification now
       states.
     - ``+test=retry`` (the oldest slot sent to retry)
   * - C4
     - ``csr_ack`` could still be high in the first cycle of the register
       domain's internal reset.
     - minor
     - ``csr_ack`` and ``csr_rdata`` are cleared by ``reset_next`` as well,
       so both are 0 in every reset cycle.
     - ``+test=reset_csr``
   * - C5
     - A register request held across a short core reset pulse could be
       served after the pulse if the request synchronizer were reset.
     - minor
     - No fault. ``tansy_sync`` has no reset, so the bridge stays unarmed
       until it sees the request low. The specification states this.
     - ``+test=reset_core`` (short pulses with a request held) checks the
       answers and counts around the pulse. The case itself can't be seen at
       the pins, because a stale request would be served within three core
       cycles of the release, before any counter moves, so the absence of a
       reset on ``tansy_sync`` rests on reading the RTL.
   * - G1
     - The clock tree stage takes every macro clock pin off its net and hangs
       it on a new leaf buffer fed from upstream of the flops that shared the
       net. With the row gates, those "flops" are the gates themselves, so all
       twenty register files end up on the free-running tree and the gates
       drive nothing, with no error (seen on a trial tree of the new
       synthesis).
     - serious
     - The clock tree stage keeps each register file's ``wclk`` and ``rclk``
       below its own row gate and buffers the gated net there. The targets
       script checks on the database that all 40 register-file clock pins
       trace back to their row's gate.
     - ``tests/targets.sh`` (``macro_clocks_behind_row_gate``, seen failing
       on run 04's database), the sign-off power figure
   * - G2
     - One ``ICGx1`` drives five macro clock pins of 25 fF each across about
       66 um, over the gate's 46 fF limit, and clock gates are kept out of
       repair.
     - minor
     - The clock tree stage buffers each gated net below its gate.
     - sign-off ``electrical`` (capacitance and slew), ``clocks``
   * - G3
     - At the workload's 48.6% row duty the gates save about 59 mW of the
       184 mW, which leaves roughly 10% static drop, not 3%.
     - minor, a gap in the specification
     - The specification states the expected figure, and the drop is closed by
       the power grid.
     - sign-off ``ir``
   * - E1
     - A first attempt with two flipped bits is reread and comes back clean
       with severity 0. It leaves as class 0, exactly like a sector that was
       clean at once, although the change order's opening promised that the
       L2 could tell a sector that needed a reread.
     - gap in the specification
     - "Comes back corrected" is read as the reread's merge class (class 1
       becomes 3), and the opening now says what the L2 can and can't tell.
     - ``+test=reread`` (clean rereads stay class 0)
   * - E2
     - Three statements of the interface (class 3 never sent, a clean or
       corrected reread leaves as class 0 or 1, register 1 counts class 1)
       still contradict the change order, which said that everything else
       stays.
     - gap in the specification
     - The change order lists the statements it replaces and wins where the
       documents differ.
     - reading
   * - E3
     - A PHY copy of a reread that arrives after its slot retired and was
       allocated again is that allocation's first attempt and writes the flag
       as 0, so "duplicates write nothing" was too broad.
     - minor
     - The claim is limited to copies one or two cycles behind, and the later
       case is stated.
     - ``+test=strays`` (frozen behaviour), ``+test=reread``
   * - E4
     - The change order named a third seed of ``+test=errors`` that the run
       list never had.
     - minor
     - It names ``+test=errors +seed=4``, which ``+test=reread`` replaces.
     - ``eco/design.json``
   * - E5
     - The project's own checks (four-state reset, scan shift, targets) never
       ran on the change order, and the Makefile did not take in its stages.
     - gap in the specification and the build
     - The change order states them, and ``make signoff`` runs them on the
       patched RTL and the ECO database.
     - ``make signoff``
   * - M1
     - A retried sector's reread met the log that its own first attempt had
       set and was taken as a second error, so one uncorrectable read set
       the overrun bit.
     - serious
     - A reread that finds bit 31 set changes neither the log nor bit 24. A
       reread that finds the log re-armed writes it as before.
     - ``+test=first_error`` (clean, corrected and poisoned rereads into
       held and re-armed logs, bit 24 read back)
   * - M2
     - Only CLEAR re-armed the log, and it zeroed the lane's counters with
       it.
     - serious
     - A write of any value to LOG_STATUS re-arms the log and bit 24 alone.
       It is taken like CLEAR and wins over a log event in its cycle.
     - ``+test=first_error`` (re-arm under traffic with exact counters, and
       in a log event's cycle), ``+test=registers``
   * - M3
     - Software could not tell a first-error log from a last-error one.
     - gap in the specification
     - The ID version byte is ``0x02`` (``0x7A5E0210``).
     - every run's ID read, ``make check-metal-reset``
   * - M4
     - The change order's detailed route of the whole database moves
       neighbouring wires and clock trunks and reroutes untouched nets, so a
       metal-only change could not hold the upper layers. Lane 1's west
       signals cross lane 0 on M6 and M7.
     - minor
     - Only the touched nets are routed, on M2 to M5, in a session built
       from the DEF with every other net held as special wiring, and the new
       wiring is spliced into the DEF. A touched net with wiring from V5 up
       stops the stage. V5 and up stand in the metal-only level's
       ``[frozen]`` layers.
     - ``frozen`` check of ``tansy_ecc_metal_eco``, ``flow/scripts/metal_compare.py``
       in ``make metal-final``, ``make check-metal``
   * - M5
     - Spare insertion changes the frozen design's placement, scan and tree
       stages, which the statement of work keeps as they are where a change
       is made as an ECO.
     - minor
     - No change. Release 1.2 is a new base for every layer, and each ECO
       within it leaves the base's RTL and scripts alone. Release 1.1.1
       stays buildable at its own commit, which the README's releases table
       names.
     - the README's releases table
