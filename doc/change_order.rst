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
