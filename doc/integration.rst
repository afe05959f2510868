=============================
tansy-ecc integration notes
=============================

One ``tansy_ecc`` serves one 64-bit HBM3E channel, and the GPU has 128 of
them. It sits between the channel's PHY read FIFOs (south), the L2 crossbar
(north), the channel's scheduler (west) and the register network and scan
(east). These notes give what the neighbours must do for the block to work.
The pin behaviour itself is in *tansy-ecc interface*.

Scheduler rules
===============

The block's ordering of writes against retries rests on two rules.

#. The scheduler issues no write to an address between issuing a first read
   of that address and that read's sector reaching the south pins. From that
   cycle on, the block checks every write itself. A write in the same cycle as
   the read's allocation handshake counts as issued before the read, so the
   read must return the written data.
#. ``rst_core_n`` is asserted only together with the reset of this channel's
   scheduler and PHY read FIFOs, so that no sector or reread issued before a
   core reset arrives after it.

Rereads need no rule of the first kind. A write issued while a reread is on
its way cancels the retry, and the slot leaves poisoned. The scheduler must
answer every accepted retry request with exactly one sector on the same lane
carrying its slot, as the interface requires, and that sector must not reach
the south pins before the cycle in which the request is accepted.

The core reset also ends every read that the L2 crossbar has outstanding on
this channel, because the sectors of those reads are lost. With the core
reset, the L2 crossbar must drop or error all its outstanding reads of this
channel, and it must do so before the scheduler allocates again. Otherwise a
later sector could be taken as the answer to an old read. The scheduler and
the PHY read FIFOs reset together with the core, and the block's
``schedN_alloc_ready`` stays low until the core is out of reset.

Write-path encoder
==================

The write path that stores the check bits in the HBM3E must use exactly the
matrix in *tansy-ecc specification*, section SEC-DED code, with check bit j of
word w in ``check[8w+j]``. Any other odd-weight-column code would turn good
data into corrected or uncorrectable sectors. The known vectors in that section
can be used to check the encoder.

Clocks and resets
=================

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - pin
     - provide
     - notes
   * - ``clk_core``
     - 1.0625 GHz (941 ps) in ``func``, 100 MHz in ``shift``
     - every lane port is synchronous to it, so the scheduler, the PHY read
       FIFOs and the L2 port must be too
   * - ``clk_csr``
     - 250 MHz (4 ns) in ``func``, 100 MHz in ``shift``
     - asynchronous to ``clk_core``
   * - ``rst_core_n``
     - active low, asynchronous
     - also resets the scheduler and PHY read FIFOs of this channel
   * - ``rst_csr_n``
     - active low, asynchronous
     - the register network's reset
   * - ``test_mode``
     - 0 in ``func``, 1 in ``shift``
     - static
   * - ``scan_en``
     - 0 in ``func``, 1 while shifting
     -

Each clock must run while its reset is asserted, because every flop except the
reset synchronizers resets synchronously. ``clk_core`` must also keep running
for at least five edges after ``rst_core_n`` rises. The core then leaves reset
before the register port's own view of the core reset does, and a register
access made meanwhile can't be left waiting until the next core reset.
``rst_csr_n`` may be asserted alone at any time.

Pin order
=========

South and north edges are listed west to east, and west and east edges south
to north, each bus with its lowest bit first. No pins lie along the keep-out,
which takes the first 46.4 um (W/5 of the 232.20 um die) of the south edge
from the west corner and of the west edge from the south corner.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - edge
     - order
   * - south
     - For lane 0: ``in0_data`` bits 0 to 63 and ``in0_check`` bits 0 to 7
       under column 0, then words 1, 2 and 3 the same way under columns 1 to
       3, then ``in0_valid``, ``in0_severity`` and ``in0_slot`` under column
       4. Then ``clk_core`` and ``rst_core_n`` at the centre, then lane 1 in
       the same order.
   * - north
     - For lane 0: ``out0_data`` bits 0 to 255, 64 over each of columns 0 to
       3, then ``out0_valid``, ``out0_ready``, ``out0_poison``, ``out0_class``
       and ``out0_slot`` over column 4. Then lane 1 in the same order.
   * - west
     - Lower half: ``sched0_alloc_valid``, ``sched0_alloc_addr``,
       ``sched0_alloc_ready``, ``sched0_alloc_slot``, ``sched0_write_valid``,
       ``sched0_write_addr``, ``sched0_retry_valid``, ``sched0_retry_addr``,
       ``sched0_retry_slot``, ``sched0_retry_ready``. Upper half:
       ``sched1_`` in the same order.
   * - east
     - ``csr_req``, ``csr_write``, ``csr_addr``, ``csr_wdata``, ``csr_ack``,
       ``csr_rdata``, ``clk_csr``, ``rst_csr_n``, ``scan_en``, ``test_mode``,
       ``scan_in``, ``scan_out``

Within each stretch the pins are evenly spaced. The exact positions follow
from the synthesized outline and are in the block's LEF.

I/O budgets
===========

Input delays are the latest arrival after the clock edge, and output delays
the time required before the next edge. Both count from the mean clock arrival
at the block's registers. Minimum delays are zero.

.. list-table::
   :header-rows: 1
   :widths: 14 10 12 16 16 32

   * - ports
     - mode
     - clock
     - input delay
     - output delay
     - drive and load
   * - ``in*``
     - ``func``
     - ``clk_core``
     - 425 ps
     -
     - ``BUFx2_ASAP7_75t_R``, 4 fF
   * - ``sched*``
     - ``func``
     - ``clk_core``
     - 375 ps
     - 425 ps
     - ``BUFx2_ASAP7_75t_R``, 4 fF
   * - ``out*``
     - ``func``
     - ``clk_core``
     - 515 ps
     - 515 ps
     - ``BUFx2_ASAP7_75t_R``, 4 fF
   * - ``csr*``
     - ``func``
     - ``clk_csr``
     - 2 ns
     - 2 ns
     - ``BUFx2_ASAP7_75t_R``, 4 fF
   * - ``scan*``
     - ``shift``
     - both, 100 MHz
     - 4 ns
     - 4 ns
     - ``BUFx2_ASAP7_75t_R``, 4 fF
   * - ``clk*``, ``rst*``
     - both
     -
     -
     -
     - ``BUFx2_ASAP7_75t_R``

The reset pins are asynchronous and are not timed against a clock edge.

Scan
====

The block has eight scan chains, ``scan_in[i]`` to ``scan_out[i]``, balanced
to within 5% of each other in length. The chain lengths are in the runs
record. To shift, hold ``test_mode`` and ``scan_en`` high and run both clock
pins at 100 MHz. ``test_mode`` routes the raw reset pins around their
synchronizers, so the resets are controlled straight from the pins, and
``scan_en`` opens every clock gate. The chains cross from ``clk_csr`` to
``clk_core`` flops through lockup latches, so both clocks may be driven from
one tester clock.

Power and keep-out
==================

Signals use M1 to M7. The chip grid runs on M8 and M9 across the block and
feeds it where each M9 strap crosses the block's north and south edges. The
block is built to a static IR drop limit of 3% per rail on its own. The chip
grid's drop adds to it, so the chip's budget for this block must leave room
for both.

The southwest keep-out, a W/5 square (46.4 um on a side), holds
the channel's process and thermal monitor. It is free of cells and of routing
on M1 to M7.
