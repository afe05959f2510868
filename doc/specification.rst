=========================
tansy-ecc specification
=========================

tansy-ecc is the SEC-DED read return path of one HBM3E channel. It takes the
channel's two pseudo-channel lanes from the PHY read FIFOs on the south edge,
one 32-byte sector per lane per cycle, and checks and corrects each sector with
four (72,64) decoders. The sector then waits in a 256-slot completion buffer
and leaves on the north edge to the L2 crossbar in the order in which the
scheduler allocated its slot. A sector that cannot be corrected is read once
more through the scheduler on the west edge, unless a write to its address gets
there first, in which case it leaves poisoned. A register port on the east
edge, on its own clock, reads per-lane counters and a last-error log.

The block is one flat level in ASAP7 with 22 SRAM macros, timed at 1.0625 GHz
(941 ps) at SS, 0.63 V, 100 C, with hold also checked at FF. The two lanes are
the same RTL (``tansy_lane``), but lane 0 sits beside the monitor keep-out and
lane 1 does not, so a lane hardened on its own would not serve both places.

Each lane takes a sector in every cycle and never stalls its input. With
``outN_ready`` held high, both lanes together deliver 2 sectors per cycle, which
is 2 x 32 B x 1.0625 GHz = 68 GB/s for the channel.

Names
=====

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - item
     - name and value
   * - top module, sign-off configuration
     - ``tansy_ecc`` (the change order is ``tansy_ecc_eco``)
   * - core clock
     - ``clk_core``, 1.0625 GHz, 941 ps in the SDC
   * - register clock
     - ``clk_csr``, 250 MHz (4 ns), asynchronous to ``clk_core``
   * - resets
     - ``rst_core_n`` and ``rst_csr_n``, active low, asserted asynchronously
   * - modes
     - ``func``, and ``shift`` (both clocks at 100 MHz, ``scan_en`` = 1,
       ``test_mode`` = 1)
   * - retry table depth
     - parameter ``RETRY_DEPTH`` = 16, set after the first synthesis (see
       Retry table depth). The testbench never overrides it.

Ports
=====

Every signal, with its direction, width, clock and budget, is listed in
*tansy-ecc interface*, section Ports. The groups lie on the edges that their
data flow needs.

.. list-table::
   :header-rows: 1
   :widths: 12 18 50 20

   * - edge
     - group
     - contents
     - pins
   * - south
     - ``in0_``, ``in1_``
     - ingress lanes, valid only
     - 2 x 299
   * - south, centre
     -
     - ``clk_core``, ``rst_core_n``
     - 2
   * - north
     - ``out0_``, ``out1_``
     - retire output, valid and ready
     - 2 x 272
   * - west
     - ``sched0_``, ``sched1_``
     - allocate, write snoop, retry request
     - 2 x 123
   * - east
     - ``csr_``
     - register port
     - 79
   * - east
     -
     - ``clk_csr``, ``rst_csr_n``, ``scan_en``, ``test_mode``,
       ``scan_in[7:0]``, ``scan_out[7:0]``
     - 20

The block has 1,489 pins in all. Scan ports are present in the RTL with
``scan_out`` tied low, and the chains are stitched after placement.

Clocks and resets
=================

``clk_core`` clocks both lanes and the core side of the register crossing.
``clk_csr`` clocks the register port. The two are asynchronous, and only the
register crossing joins them.

Every flop has a synchronous reset or none, because no ASAP7 scan flop has an
asynchronous one. The exception is ``tansy_reset_sync``, which has two flops
with asynchronous clear followed by two plain flops on the same clock. Its
output is ``reset = test_mode ? !reset_n : !fourth_stage``. The internal reset
is therefore synchronous at both edges. It asserts after the second edge
that follows the pin falling and releases after the fourth edge that follows
the pin rising, or the fifth if the rise lands close to an edge. Every
synchronous reset and every clock gate's reset term takes this output.

A second output, ``reset_next = test_mode ? !reset_n : !third_stage``, is the
same signal one edge earlier. The core instance passes it to both lanes, and
the flops that drive ``schedN_alloc_ready``, ``schedN_retry_valid`` and
``outN_valid`` are cleared from it. The register instance passes it to the
register port, which clears ``csr_ack`` and ``csr_rdata`` from it. These pins
therefore come straight from flops with no reset gate after them, and they
are low in every cycle in which their domain's internal reset is high, the
first one included. In ``test_mode`` both outputs follow the pin, so the
valids fall one edge after it.

The flops behind ``schedN_alloc_ready``, ``schedN_retry_valid``,
``outN_valid`` and ``csr_ack`` are plain flops on the ungated clock. Behind a
clock gate that only the internal reset opens they would get no edge while
``reset_next`` alone is high, and the pin would still offer a transfer in the
first reset cycle. ``csr_rdata`` is behind a gate whose reset term takes
``reset_next`` as well.

There are three instances:

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - instance
     - clock
     - pin
     - drives
   * - core reset
     - ``clk_core``
     - ``rst_core_n``
     - both lanes, the core side of the crossing
   * - register reset
     - ``clk_csr``
     - ``rst_csr_n``
     - the register port
   * - register port's view of the core reset
     - ``clk_csr``
     - ``rst_core_n``
     - the register port's core-access control

The third instance clears asynchronously so that no pulse of ``rst_core_n`` is
missed on the slower clock.

No port accepts a transfer while the logic behind it is in reset. A reset of
one domain alone does the following.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - reset
     - core domain
     - register port
   * - ``rst_core_n`` alone
     - Pipeline valids, slot table (every slot FREE, head and tail at slot 0),
       retry entries, retry output register, address write queue, output
       register and skid entries, counters and logs all return to their reset
       state. The lanes ignore ``inN_valid`` and ``schedN_write_valid``,
       and hold ``schedN_alloc_ready``, ``schedN_retry_valid`` and
       ``outN_valid`` low in every cycle of the internal reset.
       Every sector and reread in flight is lost, which the integration rule
       on resets makes safe.
     - Keeps running. ID, SCRATCH and STATUS answer as usual. Core registers
       read 0 and CLEAR is dropped until the port has seen the core out of
       reset with the crossing's answer low, and STATUS bit 0 reads 0 over
       that time.
   * - ``rst_csr_n`` alone
     - Keeps running. Lanes, counters and logs are not disturbed.
     - SCRATCH returns to 0. ``csr_ack`` and ``csr_rdata`` are 0 from the
       first reset cycle on, and any access in progress is abandoned. Core
       accesses resume once the port sees the crossing's answer low.

The macros and the crossing's holding register are not reset. Every macro
word is written before it is read, and the holding register is loaded before
it is taken.

Lane pipeline
=============

One lane is shown. The other is identical. The PHY launches a sector onto the
south pins at edge 0, and each stage registers its result at the edge given.

.. list-table::
   :header-rows: 1
   :widths: 8 8 84

   * - stage
     - edge
     - work
   * - I1
     - 1
     - input register at the south pins
   * - D2
     - 2
     - four 8-bit syndromes, slot state and retry entries looked up by slot,
       duplicate check
   * - D3
     - 3
     - syndrome decode, bit flip, word status (clean, corrected,
       uncorrectable). A first attempt that will need a retry starts its
       address read here, and the address macro samples it at edge 4.
   * - M4
     - 4
     - sector merge with severity and slot state, completion buffer write,
       slot state update, retry entry allocation, last-error log write
   * - R5
     - 5
     - head slot read, sampled by the buffer macros one edge after the slot's
       own write at edge 4. The read is issued from the head flags registered
       at edge 4. The slot becomes FREE and the head moves on.
   * - R6
     - 6
     - row select into the output register at the north pins

The L2 captures the sector from the north pins at edge 7. A clean or corrected
sector that is its lane's oldest therefore takes 7 cycles from the launch edge
at the south pins to the edge of the north handshake, against the limit of 8.
The testbench figure ``latency_cycles`` counts the same way. One cycle is
spare. Any stage added must be shown in this table, and it can't be taken
lightly, because the L2's return timing sets the latency.

The write snoop has its own two stages on the west side. A write is
registered at the west pins (W1) and compared with the retry entries in the
next cycle (W2), which is the one-cycle hazard check of the targets. An
allocate handshake is also registered at the west pins, in the allocation
register, and is applied to the slot table and the address queue one edge
later (see Slots and the completion buffer).

Retire side
-----------

The retire side reads the head slot when it is DONE or cancelled, and frees
it. A read is committed at R5, two edges before the output register can take
its word, so the output register has two skid entries behind it. A read is
issued only when the output register, the skid entries and the read in flight
leave a place free. Reads then run at full rate while ``outN_ready`` is high
and stop without loss when it falls, and ``outN_ready`` never reaches the
macro read path.

Whether the head can retire, and whether it retires with poison-all, is
worked out a cycle ahead for the slot that will be the head after the next
edge, and registered in two flags at that edge. A merge of that slot at the
same edge is forwarded into the flags, so a merged head is still read at R5
and keeps the latency of 7 cycles. The forwarded merge sets the ready flag
only when it leaves the slot DONE, and it never sets the poison flag. A merge
into RETRY clears the ready flag, so the head waits for its reread, and a
reread that fails again leaves with its own mask. A cancel at the same edge
is not forwarded, so a cancelled head is read one cycle later than a merged
one. The read decision is the flag and the place count, both taken from
flops, which keeps the head lookup off the macros' read enables. The poison
flag travels with the read, because the slot is already FREE at R6.

SEC-DED code
============

Each 8-byte word is protected by an odd-weight-column (72,64) SEC-DED code in
the manner of Hsiao, as cited in "Exploring Error Correction Circuits on RISC-V
based Systems for Space Applications", section II.A. The matrix is fixed here
and the write-path encoder outside the block must use exactly the same one.

The check matrix H has rows r = 0 to 7 and 72 columns. A column is an 8-bit
value whose bit r is the entry in row r. The columns are assigned as follows:

* Check bit j has column ``1 << j``.
* Data bits 0 to 55 take the 56 weight-3 values in increasing numeric order.
* Data bit 56+i (i = 0 to 7) takes the 8-bit complement of
  ``(1 << i) | (1 << ((i+1) % 8)) | (1 << ((i+3) % 8))``, a weight-5 value.

Every row then holds exactly 26 data bits and its check bit. Word ``w`` of a
sector is ``data[64w+63:64w]`` with ``check[8w+7:8w]``, and bit j of that check
byte is check bit j.

.. list-table:: Columns of H in hex (bit = row label + column offset)
   :header-rows: 1
   :stub-columns: 1

   * - bits
     - +0
     - +1
     - +2
     - +3
     - +4
     - +5
     - +6
     - +7
   * - data 0
     - 07
     - 0B
     - 0D
     - 0E
     - 13
     - 15
     - 16
     - 19
   * - data 8
     - 1A
     - 1C
     - 23
     - 25
     - 26
     - 29
     - 2A
     - 2C
   * - data 16
     - 31
     - 32
     - 34
     - 38
     - 43
     - 45
     - 46
     - 49
   * - data 24
     - 4A
     - 4C
     - 51
     - 52
     - 54
     - 58
     - 61
     - 62
   * - data 32
     - 64
     - 68
     - 70
     - 83
     - 85
     - 86
     - 89
     - 8A
   * - data 40
     - 8C
     - 91
     - 92
     - 94
     - 98
     - A1
     - A2
     - A4
   * - data 48
     - A8
     - B0
     - C1
     - C2
     - C4
     - C8
     - D0
     - E0
   * - data 56
     - F4
     - E9
     - D3
     - A7
     - 4F
     - 9E
     - 3D
     - 7A
   * - check 0
     - 01
     - 02
     - 04
     - 08
     - 10
     - 20
     - 40
     - 80

For example, data bit 27 has column 52, so it enters check bits 1, 4 and 6,
and check bit 5 has column 20.

The encoder sets check bit j to the XOR of the data bits whose column has
bit j set. The syndrome is the encoder's result on the received data XOR the
received check byte. The decoder reads it as follows:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - syndrome
     - result
   * - 0
     - clean
   * - equal to the column of data bit k
     - data bit k is flipped, corrected
   * - weight 1
     - a check bit was wrong, data unchanged, corrected
   * - any other non-zero value
     - uncorrectable, data passed through unchanged

Any other non-zero value means an even weight or an odd weight that matches no
column. Every single-bit error is corrected and every double-bit error is
uncorrectable. A triple-bit error can alias a column and be miscorrected, as
with any SEC-DED code.

These words were encoded with the table and can serve as known vectors:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - data (hex)
     - check (hex)
   * - ``0000000000000000``
     - ``00``
   * - ``0000000000000001``
     - ``07``
   * - ``8000000000000000``
     - ``7A``
   * - ``FFFFFFFFFFFFFFFF``
     - ``00``
   * - ``0123456789ABCDEF``
     - ``A9``
   * - ``DEADBEEFCAFEF00D``
     - ``41``

A sector with words 0 to 3 of ``0123456789ABCDEF``, ``DEADBEEFCAFEF00D``, 0 and
``FFFFFFFFFFFFFFFF`` has ``check[31:0]`` = ``000041A9``. Flipping data bit 0
of any word gives syndrome ``07``, and flipping data bits 0 and 1 together
gives ``0C``, which is uncorrectable.

Status merge
============

At M4 the four word results and the on-die severity decide the sector. The
severity is the HBM3E on-die ECC report (0 no error, 1 single-bit corrected,
2 multi-bit corrected, 3 uncorrectable).

.. list-table::
   :header-rows: 1
   :widths: 16 44 24 16

   * - attempt
     - any word uncorrectable, or severity 3
     - else any word corrected, or severity 1 or 2
     - else
   * - first
     - If a retry entry is free, the slot goes to RETRY, an entry is
       allocated and class 2 with its mask is written. Otherwise the slot is
       DONE with class 2 and its mask (overflow).
     - DONE, class 1
     - DONE, class 0
   * - reread
     - DONE, class 2 with its mask
     - DONE, class 1
     - DONE, class 0

The poison mask holds the uncorrectable words. When the severity is 3 and no
word is uncorrectable, all four words are marked. A class 1 sector has poison
0. The buffer is written on every attempt that is not a stray, with the data
after correction and any uncorrectable word as received, so a sector that fails
again retires with only its bad words poisoned. A reread's merge frees its
retry entry.

The merge owns the buffer's write port. A later cancel never writes the
buffer. It only makes the slot DONE with poison-all, which the retire side
applies at R6 as poison ``1111`` and class 2. Whether a slot has been
cancelled can be deduced from the retry table, so the cancel need not write
the slot table either. A slot in RETRY whose entry is no longer in LOAD,
REQUEST, SENT or RETURNED reads as DONE with poison-all. That saves a slot
write port for up to ``RETRY_DEPTH`` cancels in one cycle.

Slots and the completion buffer
===============================

Each lane's buffer holds 256 slots in ten ``fakeregfile_128x64`` macros
(1R1W), five columns wide and two rows deep. Slot ``s`` lives in row ``s[7]``
at address ``s[6:0]`` in all five columns. Column ``c`` holds bits 64c to
64c+63 of the slot's 320-bit word.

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
     - class
   * - 319:262
     - spare, written as zero

Every slot has a state (FREE, WAIT, RETRY or DONE), and a cancelled slot is
read as DONE with poison-all. The allocate handshake on the west edge takes
the slot at the tail pointer, and the tail moves on at the handshake edge.
The slot and its address are held in the allocation register, and at the next
edge the slot is marked WAIT and the address enters the queue for the address
store. The D2 lookup compares the I1 slot with the allocation register, so a
sector that reaches I1 in the cycle after the handshake already sees its slot
as WAIT. From the west pins, ``schedN_alloc_valid`` then reaches only the
tail pointer, the ready flop and the allocation register.

``schedN_alloc_slot`` is the tail slot. ``schedN_alloc_ready`` is a plain flop
cleared from ``reset_next``. It allows an allocation only when the buffer is
not full, no retry entry holds the tail slot and the address queue has room.
Because allocation is in order, every slot outside the allocated run from
head to tail is FREE, so the full flag tells whether the tail slot is free.
The flop looks one slot ahead at each allocation, and a slot, entry or queue
place freed at an edge is seen one edge later. Slots retire in order from the
head pointer. A retirable head slot is read at R5 and becomes FREE at that
edge.

A sector in I1 is sorted by its slot in its I1 cycle, and the result is
registered at D2. The first rule that matches applies:

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - slot at I1
     - the sector is
   * - matches a SENT entry whose request has been accepted
     - a reread, and the entry becomes RETURNED at the end of the I1 cycle
   * - matches a CANCELLED entry whose request has been accepted
     - dropped, and the entry becomes FREE at the end of the I1 cycle
   * - WAIT, held by no retry entry, and not a duplicate
     - a first attempt
   * - anything else
     - a stray

A sector is a duplicate when its slot equals that of a sector in D2 or D3
that is a first attempt, a reread or dropped. Sectors dropped on a cancelled
entry count as older copies, because their entry is already FREE. Without
them, a repeated copy of a dropped reread could merge into the slot's next
allocation with the old address's data, which the pipeline model found (see
Protocol models). The check decides only between a first attempt and a stray.
While an older copy is in D2 or D3, no entry can hold its slot in SENT or
CANCELLED, so the reread and drop rules never meet a duplicate.

Anything else covers a slot that is FREE or DONE, a slot in RETRY whose entry
is in LOAD, REQUEST, SENT without acceptance or RETURNED, a CANCELLED entry
whose request has not been accepted, and a duplicate. A stray writes nothing,
changes no state and increments the stray counter.

The cancelled counter counts a cancel once, at the cancel itself. The reread
that is later dropped on the CANCELLED entry is counted nowhere, neither as
cancelled nor as a stray, and it is not logged.

A CANCELLED entry drops a sector only once its request has been accepted. A
sector with its slot that arrives while the request is still on the port is a
stray, and the entry keeps waiting for its reread. Under the scheduler's rules
such a sector can only be a stray, and freeing the entry then would let the
request leave for a slot that could be allocated again (design review case
R3).

The duplicate rule covers a second sector one or two cycles behind the first.
From three cycles behind, the first sector's M4 update is already seen in the
slot state. For one slot launched at edges L, L+1, L+2 and L+3, only the first
is merged, and the other three are strays. A dropped reread makes no M4
update, and its slot can be allocated again in the third cycle after its
launch, so a later copy can meet the new allocation (see *tansy-ecc
interface*, section Duplicate sector).

Retry table, address store and write snoop
==========================================

Each lane has ``RETRY_DEPTH`` entries. An entry holds a slot, its 34-bit
address and a state (FREE, LOAD, REQUEST, SENT, RETURNED or CANCELLED).

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - state
     - meaning and exit
   * - LOAD
     - Allocated at M4, lowest free index first. In this one cycle the
       address is at the address macro's output, or comes from the write
       queue if the slot's allocation write is still queued. It is compared
       with the W2 write and with the three W2 write addresses of the
       previous three cycles. The entry then goes to REQUEST with the address
       latched, or is freed if cancelled.
   * - REQUEST
     - Waits for the retry output register, which loads when it is empty or
       accepted in the same cycle. The lowest index wins. Loading the
       request moves the entry to SENT.
   * - SENT
     - The output register holds ``retry_valid``, address, slot and entry
       index, and ``retry_valid`` stays high until ``retry_ready``. Once the
       request is accepted, an I1 sector with the entry's slot is its reread
       and moves the entry to RETURNED.
   * - RETURNED
     - The reread is in the pipeline and the entry is out of the write
       compare. It is freed at the reread's M4 merge.
   * - CANCELLED
     - A write cancelled the entry after its request was loaded. The request
       stays on the port until accepted, and the entry then waits for its
       reread, which is dropped at I1 and frees it.

A slot is never allocated again while any entry holds it.

Retry table depth
-----------------

``RETRY_DEPTH`` was planned at 8, with 4 to 16 accepted, and was left to the
first synthesis. A lane holds full rate while no more retries are pending
than the table has entries, so a deeper table carries longer error bursts
without overflow. The first synthesis of the whole block gave 32,528 cells at
depth 8 and 39,393 at depth 16 (22 of them macros), both under the planned
48,000. We set 16, the deepest allowed and the nearer of the two to the
planned size, and the frozen RTL comes to 40,017 cells at that depth. The
runs record keeps both syntheses. At depth 16 the ID register reads
``0x7A5E0110``, and the address queue has 19 places (see Address store).

The sign-off limit on cells is 80,000, twice the corrected plan of about
40,000. The statement of work's 48,000 cells was an estimate made before any
RTL existed. With ``RETRY_DEPTH`` at its top value the design is neither
padded nor cut to come nearer to it.

Address store
-------------

The slot's address is kept in the lane's ``fakeram7_256x34``, a single-port
macro. Reads for new entries have priority. Each allocation write (slot and
address) waits in a queue of ``RETRY_DEPTH`` + 3 places, 19 at depth 16, and
is written in a cycle with no read, and ``schedN_alloc_ready`` needs room in
that queue. The allocation register counts as a queue place for that check.
One edge after the handshake the write enters the queue, or goes straight to
the macro when nothing is queued and no read is due, so the macro is written
at the same edges as if the push had been made at the handshake.

A read of a slot whose write is still queued takes the address from the
queue. The allocation register itself need not be searched. The macro
samples the read of a slot three edges after its handshake at the earliest,
and the write leaves the register one edge after the handshake.

The queue grows only in a cycle with a read while the allocation register
holds a write, and it shrinks only in a cycle with neither a read nor a write
in the allocation register. Each retry costs the port one cycle. A reread that
frees an entry takes an ingress cycle in which no first attempt can start a
read, so it gives the port one cycle back. Reads in a row are therefore
bounded by the free entries, and after ``RETRY_DEPTH`` of them with an
allocation in every cycle the queue holds ``RETRY_DEPTH`` writes and the
allocation register one more. The ready flop can't see a read in the cycle of
a handshake or in the next one, so at each handshake it looks two places
ahead. It lowers ``schedN_alloc_ready`` for room only when the queue and the
allocation register held ``RETRY_DEPTH`` + 2 or more writes in the cycle
before the handshake, and ``RETRY_DEPTH`` + 3 places keep allocation at full
rate through such a burst.

A retry cancelled in LOAD, or in REQUEST before its request is loaded, is the
exception. It frees its entry at the next edge with no reread, so a stream of
such cancels (a write to the address of every failing first attempt soon
after its launch) can keep the port busy in every cycle. The queue then fills
and ``schedN_alloc_ready`` falls until the held writes drain. No write is
lost. Full allocation rate is therefore kept while no more than
``RETRY_DEPTH`` writes are held back in the queue, which retries that end in
a reread never exceed.

Write snoop
-----------

Every write is registered at the west pins (W1). In W2 its address is compared
with every entry in LOAD (against the macro output), REQUEST or SENT, and a
match cancels at the end of W2. One write can cancel several entries.

The three W2 addresses kept for LOAD close the gap before the entry exists.
With the sector launched at edge 0, the writes registered at edges 1, 2 and 3
are compared from the history, the write registered at edge 4 in the LOAD
cycle itself, and every later one in REQUEST or SENT. Every write issued from
the sector's launch onwards is therefore checked, and the scheduler's ordering
rule covers the time before.

The I1 slot is compared with the entries in the same cycle as W2. A SENT
entry that matches it becomes RETURNED and leaves the write compare in that
cycle, because a write seen from then on is ordered after the reread. No cancel
can then change the slot between D2 and M4.

A cancel marks the slot DONE with poison-all and counts one cancel. What
happens to the entry depends on whether its request has been loaded:

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - entry at the cancel
     - entry afterwards
   * - LOAD, or REQUEST not loaded into the retry output register
     - FREE at once, and no request is raised
   * - REQUEST loaded at the same edge as the cancel, or SENT
     - CANCELLED. The request stays on the port until accepted, and the
       reread is dropped.

The block relies on two rules from the scheduler, which are given in
*tansy-ecc integration notes*. These rules and the two Murphi models are the
block's ordering argument.

Register port and crossing
==========================

The register port runs on ``clk_csr`` with a four-phase request and
acknowledge. The register map and the access rules are in *tansy-ecc
interface*, section Registers. ID, SCRATCH, STATUS and unmapped addresses are
answered in the ``clk_csr`` domain. CLEAR and the lane registers live in the
core domain and are reached through a level handshake:

#. The port registers the access and raises a request level, which
   ``tansy_sync`` brings into ``clk_core``.
#. The core side (``tansy_csr_bridge``) serves it when it is armed, the
   request is high and its answer is low. It is armed once it has seen the
   synchronized request low after its own reset.
#. Serving loads a command register from the held access (address bits 11:2,
   the write flag and write data bits 1:0). At the next edge the selected
   lane register is captured into a holding register with no reset, any
   CLEAR is issued as a one-cycle pulse, and the answer level rises. The
   answer resets low and falls once the synchronized request falls.
#. The port takes the holding register once the synchronized answer is high,
   raises ``csr_ack`` and drops the request. It raises a new request only
   while the synchronized answer is low.

The port keeps its own view of the core reset, a ``tansy_reset_sync`` on
``clk_csr`` driven by ``rst_core_n``. While that view is asserted, and until the
port has seen it released with the answer low, core accesses are answered at
once with read data 0 and writes are dropped. An access waiting for its answer
is ended the same way. STATUS bit 0 shows whether core accesses go through.

``tansy_sync`` has no reset, and the bridge relies on that. When a short core
reset ends while the port still holds a request high, the synchronized
request stays high through the reset and after it, so ``armed`` stays low
and the stale request is never served. The port ends that access with 0 once
its view of the core reset asserts, and the bridge arms when it then sees the
request low. A synchronizer with a reset would read low after the core reset,
arm the bridge and let it serve the stale request.

Every crossing goes from flop to flop, and the lane read mux stays inside
``clk_core``. The held access and the holding register hold still for at least
two edges of the receiving clock before they are sampled. Each crossing path
is therefore bounded in the SDC by a maximum delay of one ``clk_core`` period
(941 ps) with clock latency ignored, and has no hold check.

Floorplan
=========

Outline
-------

The outline is twice as wide as tall, and it is sized for 52% starting
utilization of cells and macros over the core less the keep-out. The core
sits 2.16 um (eight rows) inside the die. With die height H, width 2H and a
keep-out of side 0.4H, the area is

  (2H - 4.32)(H - 4.32) - (0.4H - 2.16)\ :sup:`2` = (cells + macros) / 0.52

and H is rounded to whole rows of 0.27 um. We solved this equation once, for
the frozen RTL, and the floorplan takes the result as fixed numbers
(``DIE_WIDTH`` and ``DIE_HEIGHT`` in the flow settings), so that a later
change to the netlist can't move the die. The plan started from an estimate of
about 48,000 cells. The figures below come from the synthesis of the frozen
RTL at ``RETRY_DEPTH`` = 16 (40,017 cells, 22 of them macros), and the runs
record keeps that run. The flow's floorplan report gives the same die.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - item
     - value
   * - standard cells, frozen RTL
     - 39,995 cells, 5,840.0 um\ :sup:`2` (0.146 um\ :sup:`2` a cell)
   * - ``fakeregfile_128x64``, 8.36 x 33.6 um
     - 20 x 280.9 = 5,618 um\ :sup:`2`
   * - ``fakeram7_256x34``, 8.93 x 42.0 um
     - 2 x 375.1 = 750 um\ :sup:`2`
   * - area needed at 52%
     - (5,840 + 6,368) / 0.52 = 23,477 um\ :sup:`2`
   * - die
     - H = 116.02, rounded to 430 rows, so 232.20 x 116.10 um
   * - keep-out
     - W/5 = 46.44 um square
   * - core less keep-out
     - 227.88 x 111.78 - 44.28\ :sup:`2` = 23,512 um\ :sup:`2`, 51.92%

The cells take 34% of the core area left for them (17,144 um\ :sup:`2`),
which leaves room for the wide XOR trees. At this synthesis 13.0% of the
cells are SLVT.

The keep-out is a W/5 square in the southwest corner, which holds the
channel's process and thermal monitor. It is blocked for placement and for
routing on M1 to M7, its rows are cut back to its east edge, and no pins are
placed along its sides.

Macros
------

Lane 0 takes the west half and lane 1 the east half. In each lane the ten
buffer macros form five columns of two (row 0 south, row 1 north) in a middle
band. Column ``c`` sits over the south pins of word ``c``, so the path from the
decoders to the macros runs straight north.

Lane 0 has 116.10 - 46.44 = 69.66 um between the keep-out and the centre
line. Five columns of 8.36 um, each with its own 8 um channel, would take
5 x 16.36 = 81.8 um, and 90.7 um with the address macro. Columns placed over
the keep-out would end 116.10 - 46.44 - 67.2 = 2.5 um from the north edge,
too little for the output registers and skid entries of 270 bits each. We
therefore mirror columns 0 and 1, and 2 and 3, in pairs (MY and R0) whose pins
face one 8 um channel between them. Column 4 stays R0 and has its own channel
to the west.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - part
     - size
   * - pair of columns with their channel
     - 8.36 + 8 + 8.36 = 24.72 um
   * - two pairs
     - 49.44 um
   * - channel and column 4
     - 16.36 um
   * - five columns, three channels
     - 65.8 um, 3.9 um under the 69.66 um
   * - two rows deep
     - 2 x 33.6 = 67.2 um

The channels hold pin access, write drivers and the read select. The columns
are centred in the space east of the keep-out. The stack of 67.2 um is centred
in the height, which leaves (116.10 - 67.2) / 2 = 24.45 um below for the
ingress registers and decoders (I1 to D3) and 24.45 um above for the retire
logic and the output registers (R5, R6).

Lane 0's ``fakeram7_256x34`` and its retry table sit above the keep-out by
the ``sched0_`` pins, one channel in from the west core edge. Lane 1's
``fakeram7_256x34`` sits one channel east of the centre line with its top
level with the top of row 1, and lane 1's columns are centred in the 97.0 um
between that macro's east side and the east core edge. The register port sits
in the space east of lane 1's columns, by its pins. If a smaller netlist makes
lane 0 too narrow, the script narrows the channels, and below 4 um it stops.

The macros are placed at these lower-left corners (um). Row 0 of the buffer
is at y = 24.480 and row 1 at y = 58.080 in both lanes.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - macro
     - lane 0
     - lane 1
     - orientation
   * - column 0
     - x = 48.370
     - x = 148.635
     - MY
   * - column 1
     - x = 64.730
     - x = 164.995
     - R0
   * - column 2
     - x = 73.090
     - x = 173.355
     - MY
   * - column 3
     - x = 89.450
     - x = 189.715
     - R0
   * - column 4
     - x = 105.810
     - x = 206.075
     - R0
   * - ``fakeram7_256x34``
     - (10.160, 48.624)
     - (124.100, 49.680)
     - R0

Pins
----

Pins on the south and north edges use M5 and those on the west and east edges
use M4, both at a 0.048 um pitch. Each word's pins (72 south, 64 north) are
spread over its column and half a channel on each side. Columns 1 and 2
touch, so the ranges of words 1 and 2 overlap by 8 um, and there the two
words' pins interleave on neighbouring tracks (0.048 um apart). Elsewhere a
word has at least 12.36 um, or 0.17 um (3.6 tracks) per pin. The remaining
lane pins lie over column 4. The overlap routes without violations in run
03, but it crowds M5 over the pair, and a later floorplan should give each
word only the half channel on its own pin side.

.. list-table::
   :header-rows: 1
   :widths: 12 40 12 36

   * - edge
     - groups
     - pins
     - spacing
   * - south
     - ``in0_`` under lane 0's columns, ``clk_core`` and ``rst_core_n`` at
       the centre, ``in1_`` under lane 1's columns
     - 600
     - 0.048 um where words 1 and 2 overlap, else 0.17 um
   * - north
     - ``out0_`` over lane 0's columns, ``out1_`` over lane 1's
     - 544
     - 0.048 um where words 1 and 2 overlap, else 0.19 um
   * - west
     - ``sched0_`` in the lower half above the keep-out, ``sched1_`` in the
       upper half
     - 246
     - 123 pins in 32.7 um, 0.27 um (5.5 tracks)
   * - east
     - ``csr_``, clock, reset and test pins
     - 99
     - 1.0 um

The order of bits along each edge is given in *tansy-ecc integration notes*.
Lane 1's west signals cross lane 0 on M6 and M7 over the macros. More than 500
bits converge on the north edge and the ingress pins are the densest, so the
first placement's congestion map must show both to be routable.

Power grid
----------

Signals and the block's own grid use M1 to M7. M8 and M9 belong to the chip
grid, which runs in the kit's directions (M8 east to west, M9 north to south)
and lands on the block's M7 straps from above. The grid is built as follows.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - layer
     - use
   * - M1, M2
     - rails along the cell rows, 0.018 um
   * - M5
     - straps of 0.12 um at 5.4 um pitch for each supply
   * - M6
     - straps of 0.288 um at 5.4 um pitch for each supply
   * - M7
     - north-south straps of 0.288 um, one ``VSS`` and one ``VDD`` strap in
       every 6.0 um, which are the block's supply pins
   * - macro grids
     - M5 straps at 2.16 um over each macro, joining its M4 supply pins to M6
   * - M8, M9
     - nothing of the block

The chip's M8 straps are assumed to cross the block with one strap of each
supply every 10.8 um, two M6 pitches, and to land on every M7 strap of their
net that they cross. Each such crossing is a feed point of the IR analysis
(*tansy-ecc integration notes*, section Power and keep-out). Current then
runs at most 5.4 um along an M7 strap before it turns down into the M6
straps.

Cells and macros take their power from the workload's activity, and the
sign-off run adds 2 mW to each ``fakeregfile_128x64`` and 1 mW to each
``fakeram7_256x34`` on top of what the macro's own Liberty view draws, so
every macro counts at no less than the statement of work's figure. The
register file's view is a placeholder that draws 5.85 mW with both ports
clocked in every cycle, so the macro power, and the drop that follows from
it, are estimates. Gating each row's clocks (see Test and clock gating) leaves
each register file clocked in about half of the cycles at full rate.

The static IR limit of 3% of 0.63 V (18.9 mV) on each rail covers the block
and the chip grid together, since their drops add. The block's share is 2%
(12.6 mV) from the feed points to its cells and macros, and each level's
sign-off configuration holds the block to it. The block's drop measured
0.83% (5.21 mV, run 26a), and the rest of its share is margin for the
placeholder macro power. The remaining 1% (6.3 mV) is the chip grid's, from
its bumps to the block's M7 pins.

Clocking and timing budget
==========================

``clk_core`` enters at the centre of the south edge between the two lanes and
``clk_csr`` on the east edge. Both trees are built by clock tree synthesis.
The sign-off check counts port budgets from the mean clock arrival at the
registers, so the registers on each port path are kept within the
specification's skew limit of that mean (for ASAP7, 5% of the period or
30 ps).

Timing uses a 941 ps period, 28 ps setup and 8 ps hold uncertainty, and 5%
derate on cells and nets. The macros' Liberty is typical only, so they get
10%, and their figures are estimates. Minimum delays are zero at every port.
Ports are driven by ``BUFx2_ASAP7_75t_R`` and loaded with 4 fF.

.. list-table::
   :header-rows: 1
   :widths: 26 20 26 28

   * - path
     - budget
     - arithmetic
     - consequence
   * - south inputs to I1
     - arrive 425 ps after the edge
     - 941 - 425 - 28 = 488 ps
     - I1 flops sit at the south edge
   * - west inputs
     - arrive 375 ps after the edge
     - 941 - 375 - 28 = 538 ps
     - W1 and the allocation register sit by the west pins
   * - west outputs
     - due 425 ps before the edge
     - 941 - 425 - 28 = 488 ps
     - driven straight from flops, ``alloc_ready`` and ``retry_valid``
       included, so the reset net reaches only flop inputs
   * - north outputs
     - due 515 ps before the edge
     - 941 - 515 - 28 = 398 ps
     - output register sits at the north edge, and ``outN_valid`` is a
       plain flop like the west outputs
   * - ``outN_ready``
     - arrives 515 ps after the edge
     - 941 - 515 - 28 = 398 ps
     - reaches only the output register and skid enables
   * - R5 to R6
     - macro clock-to-output 218 ps, 240 ps with 10%
     - 941 - 240 - 28 = 673 ps, less setup, about 600 ps
     - row select and the wire north
   * - register port
     - 2 ns in and out of 4 ns
     - 4,000 - 2,000 - 28 = 1,972 ps
     - no pressure
   * - scan ports, ``shift``
     - 4 ns in and out of 10 ns
     - 10,000 - 4,000 - 28 = 5,972 ps
     - no pressure

With the late derate of 5% each budget holds about 5% less nominal delay, 465
ps for the south inputs. With zero minimum input delay, each path from an input
pin to its register must be longer than the clock's arrival there plus the
8 ps hold uncertainty and the flop's hold time, so hold is repaired at the port
registers. The reset pins are asynchronous inputs and are bounded like the
crossings.

SLVT cells stay at or under 35% of all cells.

Test and clock gating
=====================

Every register group with a load enable sits behind ``tansy_clock_gate``,
which wraps ``ICGx1_ASAP7_75t_L`` with ``ENA = enable | reset`` and
``SE = scan_en``. This covers pipeline stages on their valid, retry entries,
slot-table groups, counters, log, register port registers, output registers
and skid entries, 185 gates at the first synthesis. The reset term lets the
synchronous resets reach the gated flops, since no load enable is high during
reset.

In ``shift`` mode ``test_mode`` routes each raw reset pin around its
synchronizer, so that the resets are controllable, and ``scan_en`` opens every
clock gate. Flops are swapped to scan flops (``SDFHx*``) and stitched into
eight chains after placement, with lengths within 5% of each other. A lockup
latch sits where a chain passes from ``clk_csr`` flops to ``clk_core`` flops,
and no chain ends on a synchronizer's first stage. Of the 8,872 flops of the
first synthesis, the first placement swaps 8,866 to scan flops, about 1,108 a
chain. The six left out are the asynchronous stages of the three reset
synchronizers. The chain lengths are kept in the runs record.

The completion buffer's macros are gated too. Each row of each lane has its
own write clock gate, enabled by the M4 write to that row (``d3_valid`` and
``d3_slot[7]``), and its own read clock gate, enabled by the R5 read of that
row (the retire side's read and the head slot's bit 7). Each gate drives the
``wclk`` or ``rclk`` pins of the row's five macros. Because slots are
allocated in order, a full-rate stream writes one row and reads one row in
each cycle, so each register file is clocked in about half of the cycles.
The macros' ``wen_in`` and ``ren_in`` keep the same enables, and the gates
follow the same rules as the others (open in reset and in shift).

Spare cells
===========

From release 1.2 the base layers carry spare cells, so that a later change
can be made in metal alone. They are placed in groups after global placement
and before detailed placement, and each group contains the cells below. A
group's cells are named ``spare_NNN_CELL``, with the groups numbered from the
southwest corner row by row.

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - cell
     - master (RVT)
     - connections
   * - ``flop``
     - ``SDFHx1``
     - ``D`` tied low, ``SI`` and ``SE`` on a scan chain, ``CLK`` on the
       ungated trunk of its domain's clock
   * - ``inv_0``, ``inv_1``
     - ``INVx2``
     - inputs tied low
   * - ``nand2_0``, ``nand2_1``
     - ``NAND2x1``
     - inputs tied low
   * - ``nor2_0``, ``nor2_1``
     - ``NOR2x1``
     - inputs tied low
   * - ``and2``, ``or2``
     - ``AND2x2``, ``OR2x2``
     - inputs tied low
   * - ``aoi21``, ``oai21``, ``xor2``
     - ``AOI21x1``, ``OAI21x1``, ``XOR2x1``
     - inputs tied low
   * - ``buffer``, ``hold``
     - ``BUFx4``, ``HB4xp67``
     - inputs tied low, for drive and for hold repair
   * - ``tie_low``, ``tie_high``
     - ``TIELOx1``, ``TIEHIx1``
     - the group's own ties; the high one is free for a change that needs a one

A group is 16 cells and 1.71 um\ :sup:`2`, laid out in four rows of at most
2.0 um, so that it fits the 3.9 um row segments in the channels between the
macros and the 6 um between lane 0's address macro and the west pins. Every cell but the flop is ``dont_touch`` from the start, and so is
the tie net. The flop is left free until the tree is built, because the tree
builder stops on a ``dont_touch`` sink, and is ``dont_touch`` from then on.

Grid
----

Every logic cell must have a group within 15 um. A square grid of pitch p
leaves no point more than p/sqrt(2) from a grid point, which gives 21.2 um,
and we take p = 21 um. Each grid point moves to the nearest place on a row
segment that holds the group, so that the group stays at least 2 um inside
the core edge and the pin rows with their port registers and port buffers
stay clear. The rows are already cut around
the macros' 2 um halos and back from the keep-out, so no group lands in
either. A grid point more than half a pitch from such a place (amid the
macros) is dropped. The register port's region, the box of the registers on
``clk_csr``, gets its own column of groups a pitch apart, whose flops are on
``clk_csr``. Finally, while any logic cell or pin is more than 14 um from every group, one
more group is placed at the legal place nearest the worst of them. The pins
count because the port buffers are placed later. The micron kept in hand, and
the 1.5 um kept on the pin band, cover the moves of detailed placement, after
which the spares are fixed in place (``FIRM``) for every later stage.

In run 24 (the first build of release 1.2) the placement stage gave the
figures below, which the spare check of the placed database (``make
check-placed``) reads back.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - item
     - run 24
   * - groups (grid, added for cover)
     - 78 (52, 26)
   * - groups with a ``clk_csr`` flop
     - 2
   * - spare cells and area
     - 1,248 cells, 133.1 um\ :sup:`2`
   * - share of the standard-cell area, at placement and final (run 24b)
     - 1.96% and 1.78%
   * - furthest logic cell from a group
     - 14.25 um

Finding spares
--------------

A change finds its spares by query on the database it starts from.
``make spare-list SPARE_DB=... SPARE_NEAR="..."`` prints every group with
its place, the net on its flop's clock and its free cells, nearest first to
the named instances. A cell counts as free while its output drives nothing
(for the flop, nothing but the next flop's ``SI``). The change then names
the cells it takes in its own mapping table.

Spare flops are stitched into the chains like any other flop, so a flop
taken by a change stays scanned. Taking one is a matter of rewiring its
``D`` from the tie cell and its ``QN`` to the new loads. The flop has no
clock gate, so a register with a load enable must hold its value through its
``D`` logic.

Verification
============

The self-checking testbench is written from this specification and the
interface document. Its runs are ``+test=workload``, ``errors``, ``retry``,
``snoop``, ``backpressure``, ``reset_core``, ``reset_csr``, ``registers`` and
``strays``. The workload run holds ``outN_ready`` high with clean and corrected
traffic and prints ``FIGURE sectors_per_cycle`` (sectors leaving the north
pins of both lanes per core cycle, 2.0 at full rate) and ``FIGURE
latency_cycles`` (worst latency of a lane's oldest sector, counted as above).

A short four-state simulation checks that no control output is unknown after
reset, and a scan shift simulation runs through every chain.

Protocol models
---------------

The retry and write-ordering rules were model-checked in Murphi before the
retry RTL was written. ``make model`` runs both models with rumur (C compiled
with ``-O2 -mcx16``) and the reference model's own check. It runs outside CI
and takes under a minute. It fails when rumur or the compiler is missing, when
a model reports an error or leaves a cover unreached, and when a model runs
past five minutes.

.. list-table::
   :header-rows: 1
   :widths: 14 30 14 14 28

   * - model
     - what it holds
     - size
     - result
     - left out
   * - ``messages.m``
     - the scheduler, the PHY read path and one lane, one message at a time.
       A sector that the lane does not expect is an error.
     - 3 slots, 2 entries, 2 addresses
     - 147,366 states, 2 s
     - pipeline timing (LOAD is folded into REQUEST), corrected sectors,
       counters and log, north backpressure, strays and repeated sectors
   * - ``pipeline.m``
     - one lane cycle by cycle: I1, D2, D3, the M4 merge, slot states, retry
       entries, the retry output register, W1, W2 and the write history. The
       PHY may repeat the sector it launched one or two cycles earlier.
     - 2 slots, 2 entries, 2 addresses
     - 187,996 states, about 30 s
     - a third slot (so overflow is checked only in ``messages.m``), the
       address queue (read as if every write had landed, which the bypass
       gives), R5, R6 and the skid entries (a DONE head retires in the next
       cycle), counters and log, corrected sectors, a first sector in its
       allocation cycle

A pipeline run with three slots took 560 s without the liveness pass
(14.1 million states), past the five-minute limit, so the model was cut to two
slots. Corrected sectors take the same path as clean ones, and data is tracked
only as the allocation it belongs to and whether a write has overtaken it.

Both models check ownership (no slot is allocated while a read, an accepted
retry, a request on the port or a sector in the pipeline is outstanding for
it, and a slot has at most one entry), data (a clean sector carries its own
allocation's data, not data written after its first sector reached the south
pins), order (sectors retire in allocation order), unexpected events (a
genuine sector taken as a stray, a merge into a slot that is not in WAIT or
RETRY, a second accepted retry for a slot) and deadlock. The liveness
property is that from every reachable state the lane can drain, so that no
slot, entry or read is left outstanding. Covers make each design review case
a reachable situation, and a cover that is never reached fails the run.
Copies of the models with one of the fixes for design review cases R2, R3, R4
and R5, or the duplicate rule, taken out fail with the counterexamples listed
under Test plan, and the models as kept pass.

Writing the models settled these rules, which the RTL follows:

* The duplicate check compares the I1 slot with every sector in D2 or D3 that
  is not a stray, dropped sectors included (see Slots and the completion
  buffer). The pipeline model found that without the dropped sectors a
  repeated reread merges into the slot's next allocation. The models take the
  check before the other I1 rules. In the design as built the order makes no
  difference, and the RTL applies it to the first-attempt rule only.
* The scheduler's rule against writes between a read's issue and its sector
  reaching the south pins is needed for first reads only. A write while a
  reread is on its way is caught by the compare of SENT entries, and the
  slot leaves poisoned.
* A write on the west pins in the same cycle as the allocation of its address
  is ordered before that read, unless the read's first sector is on the south
  pins in that same cycle, which the models leave out. Then the write is
  ordered after the sector. A write in the cycle in which a sector is on the
  south pins is ordered after it, and a reread's data are those sampled at the
  south pins.
* An entry is in LOAD for exactly one cycle and in REQUEST for at least one.
  The retry output register loads when it is empty or is accepted in the same
  cycle, from the lowest-index entry in REQUEST, so for a first attempt
  launched at edge 0 ``retry_valid`` rises at edge 6 at the earliest.
* M4 takes the lowest entry that is FREE at the start of its cycle. An entry
  freed at an edge (a cancel in LOAD or REQUEST, a dropped reread or a reread
  merge) can be taken again from the next edge.
* An I1 match with an accepted SENT entry wins over a W2 cancel in the same
  cycle. An entry accepted and cancelled in the same cycle becomes CANCELLED
  and keeps its acceptance.
* The models free a CANCELLED entry on any I1 match. The RTL frees it only
  once its request has been accepted and treats an earlier sector as a stray.
  A correct scheduler sends no sector for the slot before the acceptance, so
  the two agree on every trace the models produce.
* The M4 merge acts on the kind decided at I1 and does not read the slot state
  again. The models assert that the slot is in WAIT for a first attempt and in
  RETRY for a reread at M4.
* A slot is FREE from its R5 read, so poison-all is carried with the read
  rather than looked up again at R6. The models do not hold R5 and R6.
* In a correct environment no genuine sector is ever a stray. Strays come
  only from PHY faults.

Test plan
---------

Each counterexample of the models is a directed testbench case. Cycles are
counted from the launch of the sector named at cycle 0, A is the slot's
address, and writes go to A.

.. list-table::
   :header-rows: 1
   :widths: 22 38 28 12

   * - counterexample
     - case
     - expected
     - run
   * - R2, slot retires twice
     - Slot 1's first attempt is uncorrectable and its request is accepted.
       The reread is launched in cycle 0, with a write in each of cycles -1
       to 4 in separate runs.
     - Write in cycle -1: the reread is dropped, slot 1 leaves with poison
       ``1111`` and class 2, cancelled 1, stray 0. Writes in cycles 0 to 4:
       slot 1 leaves once with the reread's data and class, no cancel.
     - ``snoop``
   * - R2, entry stuck
     - As above, with allocation running until the tail comes round to slot
       1.
     - ``schedN_alloc_ready`` rises again when the tail reaches slot 1, in
       every run.
     - ``snoop``
   * - R3, entry freed while its request is on the port
     - Slot 1's first attempt is uncorrectable, launched in cycle 0 with the
       retry output register empty, and a write in cycle 4 meets the entry at
       the edge its request is loaded.
     - ``schedN_retry_valid`` rises and stays high until accepted, and the
       reread is dropped. With the tail at slot 1, ``schedN_alloc_ready``
       stays low until the third edge after the reread's launch. Cancelled 1,
       stray 0.
     - ``snoop``
   * - R5, writes before the entry exists
     - Slot 1's first attempt is uncorrectable, launched in cycle 0, with a
       write in each of cycles 0 to 5 in separate runs.
     - Cycles 0 to 3: the LOAD entry is cancelled (from the write history,
       or against the address macro's output for cycle 3) and
       ``schedN_retry_valid`` never rises for it. Cycles 4 and 5: the request
       stays until accepted and the reread is dropped. Every run: slot 1
       leaves with ``1111``, class 2, retried 1, cancelled 1.
     - ``snoop``
   * - R4, stray rule first
     - Slot 1's entry is cancelled at its load edge, slot 1 retires, the
       request is accepted, and the reread arrives while slot 1 is FREE.
     - The reread is dropped and frees the entry, stray 0, cancelled 1, and
       allocation continues past slot 1.
     - ``snoop``
   * - accepted request not compared
     - Slot 1's request is accepted, a write is issued, and then the reread
       is launched.
     - The accepted request is cancelled, the reread is dropped, and slot 1
       leaves with ``1111``, class 2.
     - ``snoop``
   * - duplicate merged
     - Slot 0's first attempt is launched in cycle 0 and repeated in cycle 1,
       and in another run in cycle 2.
     - The copy is a stray (stray 1), and slot 0 leaves once.
     - ``strays``
   * - repeat of a dropped reread
     - Slot 1's entry is cancelled at its load edge, slot 1 retires, the
       request is accepted with the tail at slot 1, and the reread is
       launched in cycle 0 and dropped. The scheduler allocates slot 1 again
       as soon as ``schedN_alloc_ready`` allows, and the PHY repeats the
       reread in cycle 1, and in another run in cycle 2.
     - The copy is a stray (stray 1), and slot 1 leaves with its new read's
       data.
     - ``strays``

Both R2 counterexamples have the mechanism of design review case R2, where
the write comes in cycle 2 and the cancel would land at the reread's M4 edge.
That write is among the runs of the first row.

RTL freeze
==========

The RTL was frozen at commit ``ea1be15``, whose changes gave the address
write queue its ``RETRY_DEPTH`` + 3 places and hold ``csr_ack`` low in every
reset cycle. From then on the RTL changes only for a reason that a report, a
row of the design review or a failing test gives, and the change order is
applied as an ECO that leaves the frozen RTL as it is.

The frozen RTL also fixes the outline. Its synthesis gives 39,995 standard
cells of 5,840.0 um\ :sup:`2` and 22 macros of 6,368.0 um\ :sup:`2`, from
which we solved the outline equation (see Outline). The
core lies 2.16 um inside the die on every side, and the keep-out covers the
core's southwest corner.

.. list-table::
   :header-rows: 1
   :widths: 26 50 24

   * - item
     - computation
     - result (um\ :sup:`2`)
   * - die
     - 232.20 x 116.10 um (430 rows)
     - 26,958.4
   * - core
     - (232.20 - 4.32) x (116.10 - 4.32) = 227.88 x 111.78 um
     - 25,472.4
   * - keep-out in the core
     - (232.20 / 5 - 2.16)\ :sup:`2` = 44.28\ :sup:`2`
     - 1,960.7
   * - core less keep-out
     - 25,472.4 - 1,960.7
     - 23,511.7
   * - cells and macros
     - 5,840.0 + 6,368.0
     - 12,208.0
   * - starting utilization
     - 12,208.0 / 23,511.7
     - 51.92%

The height is rounded up from 116.02 um to whole rows, so the starting
utilization lands just under the 52% target. The floorplan report gives the
same 51.92%.

Changes after the freeze
------------------------

One change to the frozen RTL has been made, for reasons that the sign-off
reports of run 04 gave.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - change
     - reason
     - review and tests
   * - each completion-buffer row's write clock and read clock behind its
       own clock gate, eight gates in all (see Test and clock gating)
     - run 04 put 165 of 184 mW in the macros, whose clocks ran free, and
       read 15.1% static IR drop against 3%. The gates alone save about
       59 mW at the workload's 48.6% row duty, which leaves roughly 10%, so
       the power grid closes the rest
     - design review rows G1 onwards, the testbench, gate-level simulation,
       equivalence and the four-state reset check

The outline stays as frozen, and the change adds eight clock gates.
