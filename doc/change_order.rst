=========================
tansy-ecc change order
=========================

The change order gives the reserved class code a meaning. A sector that is
read again and comes back corrected leaves on the north pins with class 3,
where the frozen design sends it as class 1. We read "comes back corrected"
as the class the reread merges with, so a reread that comes back clean stays
class 0, and the L2 can tell a corrected reread from a sector that was
corrected at once, not every reread from a first attempt. Everything else at
the pins and registers stays as described in *tansy-ecc specification* and
*tansy-ecc interface*. Where those documents and this one differ for the
change order, this one wins. The statements it replaces are these:

* the port table of *tansy-ecc interface*, which gives class 3 as reserved
  and never sent,
* its section Ingress, whose table and text give a clean or corrected reread
  class 0 or 1 (replaced by the table below),
* its lane register 1, which counts class 1 merges and so counts the
  sectors that leave as class 1 or 3 (see Counters and log).

The change is made as an ECO on the routed database of the frozen design,
under the sign-off configuration ``tansy_ecc_eco``. The outline, the pins and
the 22 macros stay where they are, no pipeline stage is added, and a clean or
corrected sector that is its lane's oldest still takes 7 cycles from the south
pins to the north handshake. The ECO may add, remove or move at most 2% of the
standard cells, so the logic change is kept to what the function needs. It
adds no register and renames none.

Classes at the north pins
=========================

``outN_class`` now takes all four codes.

.. list-table::
   :header-rows: 1
   :widths: 10 50 40

   * - class
     - sector
     - ``outN_poison``
   * - 0
     - clean, on its first attempt or on its reread
     - ``0000``
   * - 1
     - corrected on its first attempt
     - ``0000``
   * - 2
     - poisoned: a reread that failed again, an overflow, or a retry
       cancelled by a write
     - the bad words, or ``1111``
   * - 3
     - corrected on its reread
     - ``0000``

A reread is corrected by the same rule as a first attempt: no word is
uncorrectable, the severity is not 3, and a word was corrected by its
decoder (a data bit or a check bit) or the severity is 1 or 2. A reread whose
four words are clean but whose severity is 1 or 2 therefore leaves as class
3, because the on-die ECC corrected it. The data of a class 3 sector are the
reread's data after correction, as for class 1, and the L2 must take it as
good data in the same way.

The table below replaces the one in *tansy-ecc interface*, section Ingress.
It adds rows for a clean and a corrected reread, which the frozen table
folded into the first attempt's rows.

.. list-table::
   :header-rows: 1
   :widths: 46 10 16 28

   * - case
     - class
     - poison
     - data
   * - first attempt, every word clean and severity 0
     - 0
     - ``0000``
     - as received
   * - first attempt, no word uncorrectable, severity 1 or 2 or some word
       corrected
     - 1
     - ``0000``
     - corrected
   * - first attempt with a word uncorrectable or severity 3, and a retry
       entry free
     - (reread)
     - (reread)
     - the reread's result
   * - the same with no retry entry free (overflow)
     - 2
     - bad words
     - corrected, bad words as received
   * - reread, every word clean and severity 0
     - 0
     - ``0000``
     - as received
   * - reread, no word uncorrectable, severity 1 or 2 or some word corrected
     - 3
     - ``0000``
     - corrected
   * - reread with a word uncorrectable or severity 3
     - 2
     - bad words (``1111`` for severity 3 with no word uncorrectable)
     - corrected, bad words as received
   * - retry cancelled by a write
     - 2
     - ``1111``
     - as for the first attempt

An overflow is never class 3, because its sector is not read again. A
cancelled retry is never class 3 either, whatever its reread would have
returned. The reread is dropped at I1 and writes nothing, and the slot leaves
with poison-all from its cancel. When the reread is on the south pins in the
same cycle as the write, the reread wins as before (*tansy-ecc interface*,
section Reread against a cancel in the same cycle). It merges as usual and
leaves as class 3 if it is corrected.

Strays, dropped rereads and copies of a reread that arrive one or two cycles
behind it write nothing, so they cannot change the class of any slot. A
copy that arrives after the slot has retired and been allocated again is
that allocation's first attempt, as in the frozen design, and writes the
flag as 0.

Reread flag in the slot word
============================

Bit 262 of the slot's 320-bit word is the reread flag. It lies in column 4 of
the completion buffer, as data bit 6 of that column's macro in both rows,
beside the class field in data bits 4 and 5.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - bits
     - contents
   * - 255:0
     - data after correction
   * - 259:256
     - poison mask
   * - 261:260
     - class of the merge (0, 1 or 2)
   * - 262
     - reread flag
   * - 319:263
     - spare, written as zero

The merge writes the whole word at M4, as before, and the flag with it. It is
1 when the merge is a reread and 0 for a first attempt, overflows included,
and it comes straight from the D3 register ``d3_reread``. The class field
keeps the merge's own class, which is 1 for a corrected reread. Nothing else
writes the buffer. A cancel leaves the first attempt's word, with the flag at
0, in the slot.

The retire side reads the flag with the rest of the word at R5. Before the
row select it turns class 1 into class 3 when the flag is set, and leaves
classes 0 and 2 alone. A cancelled slot is forced to class 2 and poison
``1111`` as before, and the flag plays no part in it. Note that the forced
class is the one already stored, because a slot can only be cancelled after
its first attempt merged as class 2, so in practice the cancel changes only
the poison.

We store the flag rather than the class because the write side then needs no
gate at all. The merge logic, the counters and the log stay as they are, and
the only new logic is one gate per row on the read side, where the class pins
already sit over column 4.

Retire and backpressure
-----------------------

Class 3 is formed from the macro data on the way into the skid entries and
the output register, in the same place where poison-all is applied now. The
two skid entries and the output register carry it in their existing class
bits. With ``outN_ready`` low a class 3 sector waits in the output register
or a skid entry and stays on the pins with its payload unchanged until the
handshake, like any other sector.

The timing of a reread is as in *tansy-ecc interface*, section Retry request.
A reread launched at edge R that is its lane's oldest is taken by the L2 at
R+7 with ``outN_ready`` held high.

Counters and log
================

A class 3 sector counts as corrected. The corrected counter (lane register 1)
counts merges that finish DONE with class 1, which are the sectors that leave
as class 1 or class 3. Its first attempt has already been counted once by the
retried counter. The clean and poisoned counters count rereads as before, and
no counter is added.

The log is written at the reread's merge as before. LOG_STATUS has bit 30
set for a reread and holds the merge's class in bits 29:28, so a class 3
sector is logged with bit 30 set and class 1. For example, a reread of slot
5 with one data bit of word 0 corrected and severity 0 logs LOG_STATUS =
``0xD0010005`` and leaves as class 3. The register map and the ID register
(``0x7A5E0110``) do not change, so software cannot tell from the ID whether
class 3 can occur.

Reset
=====

``d3_reread`` is cleared by the core reset, as before. The macros are not
reset. Every slot's word, flag included, is written by the slot's merge
before the slot can be read, so a flag left from an earlier allocation of the
slot or from before a reset never reaches the pins. A reset of the register
domain alone does not touch the lanes.

Implementation
==============

The RTL change is made as a patch to a copy of the frozen RTL, and the frozen
RTL stays as it is.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - module
     - change
   * - ``tansy_lane``
     - connects ``d3_reread`` to the buffer's new input ``write_reread``, and
       widens the two row buses to 263 bits
   * - ``tansy_completion_buffer``
     - writes ``write_reread`` into bit 262, and passes bits 262:0 of each row
       to the retire side
   * - ``tansy_retire``
     - turns class 1 into class 3 in each row's word when bit 262 is set,
       by adding bit 262 AND bit 260 into class bit 1

No register is added, removed or renamed. Per lane, the macro pins
``wdata_in[6]`` and ``rdata_out[6]`` of ``completion_buffer.bank[0].col[4]``
and ``bank[1].col[4]`` come into use. ``wdata_in[6]`` was tied low before.

The new gate lies on the R5 to R6 path of the class bits, from column 4's
read data to the row select. That path has about 600 ps for the row select
and the wire north (see *tansy-ecc specification*, section Clocking and
timing budget), and column 4 sits under the class pins.

Verification
============

The testbench, the reference model and the design list of the change order
are patched copies as well. The testbench expects class 3 for every reread
that is corrected, in every run, and is otherwise the frozen design's
testbench. The change order's configuration runs a new test,
``+test=reread``, in place of ``+test=errors +seed=4``, because a bench has
twelve runs at most. ``+test=reread`` covers these cases on both
lanes.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - case
     - expected
   * - first attempt uncorrectable or severity 3, reread clean with severity
       0, 1 or 2
     - class 0 for severity 0, class 3 for 1 and 2
   * - reread with a data bit or a check bit corrected, severity 0 to 2
     - class 3, poison ``0000``, corrected data
   * - reread with a word uncorrectable and severity 0 to 2, or with
       severity 3
     - class 2 with its mask
   * - a first attempt corrected at once behind each of these
     - class 1
   * - reread of slot s with one data bit of word 0 corrected
     - LOG_STATUS = ``0xD00100ss``, where ``ss`` is the slot
   * - retry cancelled from the address history, in LOAD, at its request
       load, in SENT and after the accept, with a reread that would be
       corrected
     - class 2, ``1111``, the first attempt's data, reread dropped
   * - write in the cycle in which a corrected reread is on the south pins
     - the reread wins, class 3
   * - retry table full, so that further first attempts overflow
     - class 2 for the overflows, class 0 or 3 for the rereads
   * - failing first attempts only, most rereads corrected, with
       ``outN_ready`` low 2 cycles in 4 on lane 0 and 5 in 7 on lane 1, then
       at random
     - payload unchanged until the handshake and nothing lost. The run
       fails unless class 3 is held on the pins in at least 100 cycles and
       taken right behind a stall at least 50 times.
   * - counters and log after each group
     - class 3 counted as corrected, log as above

The project's own checks run on the change order too. The four-state reset
run uses the patched RTL, the scan shift runs through the eight chains of the
ECO netlist, and the targets script reads the ECO database.

The reference model keeps the flag with its buffer word and forms class 3 at
retire in the same way. Its checks add the reread classes, a cancelled retry
and an overflow beside a corrected reread. The Murphi models leave out
corrected sectors and are unchanged.

Second change order: first-error log
====================================

The second change order makes each lane's log keep the first error instead
of the last one, and lets software re-arm it without clearing the counters.
It comes after the first change order and is made on that change order's
routed database as a metal-only ECO, by rewiring spare cells, under the
sign-off configuration ``tansy_ecc_metal_eco``. Its sources are the first
change order's patched copies with ``eco/metal/*.patch`` applied on top
(``make metal-source``). Everything that the first change order states holds
at this level too, class 3 included, except the statements listed under
Statements replaced.

Log events
----------

A log event is, as before, a merge that is corrected, poisoned or sent to
retry. Clean merges, strays and dropped rereads are never log events. While
LOG_STATUS bit 31 is 0, every log event writes LOG_STATUS and LOG_SYNDROME
exactly as in the frozen design. Once bit 31 is set the log is held, and only
one kind of event may still replace it: a first attempt of class 2 (sent to
retry, or poisoned by an overflow) over a logged class 1, so that an
uncorrectable read is never hidden behind a corrected one. Every first
attempt that finds the log held sets LOG_STATUS bit 24, overrun, whether it
replaces the log or not. A reread that finds the log held changes neither the
log nor bit 24, because its own first attempt was already a log event. A
reread that finds bit 31 at 0, after a re-arm or a CLEAR, writes the log as
before.

.. list-table::
   :header-rows: 1
   :widths: 10 16 34 16 24

   * - bit 31
     - logged class
     - event
     - log
     - bit 24
   * - 0
     -
     - any log event
     - written
     - unchanged (0)
   * - 1
     - 1
     - first attempt, class 1
     - kept
     - set
   * - 1
     - 1
     - first attempt, class 2
     - written
     - set
   * - 1
     - 2
     - first attempt, class 1 or 2
     - kept
     - set
   * - 1
     - 1 or 2
     - reread, any class
     - kept
     - unchanged

The other LOG_STATUS fields are as in *tansy-ecc interface*, section Lane
registers, and describe the logged merge. Bit 25 still reads 0.

As an example, take an empty log. The first attempt of slot 1 with word 0
uncorrectable and severity 0 is sent to retry and logs LOG_STATUS =
``0xA0100001``. Its reread comes back corrected and leaves the north pins as
class 3, but the log still reads ``0xA0100001``, with bit 30 and bit 24
clear. A corrected first attempt of slot 2 after that leaves the log alone
and sets bit 24, so LOG_STATUS reads ``0xA1100001``. Had slot 2's first
attempt come before slot 1's, the log would have held slot 2 with class 1,
slot 1's first attempt would have replaced it, and the log would read
``0xA1100001`` all the same.

Re-arming the log
-----------------

A write of any value to a lane's LOG_STATUS (``0x120`` for lane 0, ``0x220``
for lane 1) clears that lane's LOG_STATUS, LOG_SYNDROME and bit 24, and leaves
its counters alone. It goes through the crossing like a CLEAR and is
acknowledged at the same edge as any other core write. Its pulse lies in one
core cycle between E0 and the acknowledge, and it wins over a log event in
that cycle in the same way as CLEAR. The event is dropped and every later one
is logged. CLEAR and the core reset clear bit 24 with the rest of the log.
Writes to the other lane registers are still ignored.

Software reads LOG_STATUS and LOG_SYNDROME and then writes LOG_STATUS to take
the next first error. Note that a log event between the read and the write is
lost with the log, as it would be with a CLEAR.

ID register
-----------

The version byte of the ID register goes from ``0x01`` to ``0x02``, so ID
reads ``0x7A5E0210`` at ``RETRY_DEPTH`` = 16. Software takes version
``0x02`` to mean a first-error log with bit 24 and the re-arm. Because this
level is built on the first change order, version ``0x02`` also means that
class 3 can occur. Nothing else changes at the pins or in the register map.

Statements replaced
-------------------

At this level this section replaces the following statements.

* *tansy-ecc interface*, section Register map: the ID row (``0x7A5E0110``,
  ``{16'h7A5E, 8'h01, RETRY_DEPTH[7:0]}``), and "writes to read-only
  registers are ignored", which no longer holds for LOG_STATUS.
* Its section Registers: "writes to the read-only lane registers included,
  which the core side ignores" and "A CLEAR acts in the core domain between
  E0 and the acknowledge", which now hold for a LOG_STATUS write as well.
* Its section Lane registers: register 8 holding the "last merge that was not
  class 0", "The log is written at every merge that is corrected, poisoned or
  sent to retry, and it reads 0 after reset and CLEAR", and the LOG_STATUS
  row "25:24, 0".
* Its section CLEAR against a counter increment, which now covers a
  LOG_STATUS write against a log event too.
* *tansy-ecc specification*, opening paragraph: "reads per-lane counters and
  a last-error log".
* Its section Retry table depth: "At depth 16 the ID register reads
  ``0x7A5E0110``".
* Its section Register port and crossing, step 3: "any CLEAR is issued as a
  one-cycle pulse", to which the LOG_STATUS write's pulse is added.
* Its section Test and clock gating: "Every register group with a load
  enable sits behind ``tansy_clock_gate``". The overrun flag is a plain flop
  (see Implementation).
* Section Counters and log of the first change order above: "The log is
  written at the reread's merge as before", its example ``0xD0010005``, which
  now holds only when the log was re-armed or cleared between the first
  attempt and the reread, and "The register map and the ID register
  (``0x7A5E0110``) do not change".

Implementation
--------------

The logic is local to each lane's counters and to the bridge's write decode,
and it reuses the existing log write enable, the logged class bits, bit 31,
the reread flag, the CLEAR pulse and the bridge's write strobe. No pipeline
stage is added.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - module
     - change
   * - ``tansy_csr``
     - ID version byte ``0x02``
   * - ``tansy_csr_bridge``
     - new output ``lane_write``, the served write strobe
       (``capture``, ``request_synced``, ``command_write``) ANDed with each
       lane's address select
   * - ``tansy_ecc``, ``tansy_lane``
     - carry ``lane_write`` to each lane's counters as ``register_write``
   * - ``tansy_lane_counters``
     - ``log_rearm`` from ``register_write`` and the read decode of index 8,
       the log gate's enable ``log_take | clear | log_rearm`` in place of
       ``log_write | clear``, the re-arm in the log's reset term, the overrun
       flag, and bit 24 of the LOG_STATUS read

Per lane this is about a dozen gates and one flop. The overrun flag sits on
the ungated ``clk_core`` with its load enable in its D logic, not behind
``tansy_clock_gate``, so that it maps onto a spare scan flop with a plain D.
It is cleared by the core reset, CLEAR and the re-arm, and set by a log event
that is a first attempt while bit 31 is set. Bit 24 of the log register is
still written as 0, and the read mux takes the overrun flag in its place.

The level's sign-off configuration keeps the first change order's outline,
pins, ports, cells and their places (``base_layers``) and clock tree, and
holds every wire and via from V5 up. Its goal allows no standard cell to be
added, removed, moved or resized.

Spare cells taken
-----------------

The new logic is mapped by hand onto named spare cells of the change order's
final database, in the mapping table ``eco/metal/spares.tsv`` (one row a pin:
the pin, the net it goes on, and the RTL signal that the net carries). The
ECO stage applies it by rewiring alone. Each lane takes one group near its log
for the log enable and the overrun register, and a second for two more
gates. The register port's bridge decodes the LOG_STATUS writes with two
groups beside it, and a group beside the address decoders makes a local
``read_index == 8`` decode, because every existing copy of that signal has
wiring on M6, which the change must leave alone. Two groups by the read mux
add bit 24, and one group by the register port's read data moves the ID bit.
The overrun flops drive the read mux through their group's BUFx4, since the
flop's own QN left 360 ps of slew on the 80 um to the mux.

.. include:: change_order_spares.rst

Verification
------------

The testbench, the reference model and the design list are patched copies of
the first change order's. The bench checks every log read against a model of
the table above. Its run ``+test=first_error`` takes the place of
``+test=snoop +seed=3``, because a bench has twelve runs at most, and covers
these cases on both lanes.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - case
     - expected
   * - corrected first attempts into an empty log
     - the first logged, bit 24 set by the second
   * - a retried slot whose reread is clean, corrected or poisoned, into an
       empty log and into logs holding class 1 and class 2
     - the first attempt logged or kept by the table, the reread changes
       nothing
   * - the same rereads after a re-arm between first attempt and reread
     - nothing for a clean reread, ``0xD00100ss`` and ``0xE04000ss``
       otherwise
   * - a corrected or poisoned reread that finds a corrected first attempt
       of another slot in the log, after a re-arm while it waited
     - the log kept, bit 24 clear
   * - an overflow over a logged class 1, with the retry table full
     - the overflow logged with bit 24
   * - a core reset with the log held and bit 24 set, then slots 1 and 2
       of the example
     - 0 after the reset, then ``0xA0100001`` and ``0xA1100001``
   * - writes to lane registers 0, 7, 9, 10, 12, 24, 40 and 63 (the
       neighbours of index 8 in each address bit), to the other lane's
       LOG_STATUS and a CLEAR of the other lane
     - the log unchanged
   * - a LOG_STATUS write and a CLEAR each landing inside a run of
       corrected first attempts that merge in every cycle
     - the event in the pulse's cycle dropped and the next one logged. For
       the CLEAR the corrected counter agrees with the same cut
   * - LOG_STATUS writes under mixed traffic
     - the log of one cut in the write's window, and exact counters
   * - ID
     - ``0x7A5E0210``

Every run ends with the count of log events that met each row of the table,
and ``+test=first_error`` fails if a row was not met on either lane. The
change order's typed check of a corrected reread (``+test=reread``) now
expects its first attempt's log (``0xAC0000ss`` for severity 3), and then
``0xD00100ss`` for a reread into a re-armed log. The typed syndromes of
``+test=errors`` are read from a re-armed log, and the write to lane 1's
LOG_STATUS in ``+test=registers`` re-arms it. That run also reads ID,
SCRATCH and STATUS with each higher address bit set, which must read 0.

The reference model keeps the first error in the same way, and its checks
add the example values, class 2 and an overflow over a logged class 1, and a
reread into a re-armed log. The four-state reset check (``make
check-metal-reset``) reads ID version ``0x02`` and both LOG_STATUS registers
after reset.
