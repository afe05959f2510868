=============================
tansy-ecc integration notes
=============================

One ``tansy_ecc`` serves one 64-bit HBM3E channel, and the GPU has 128 of
them. It sits between the channel's PHY read FIFOs (south), the L2 crossbar
(north), the channel's scheduler (west) and the register network and scan
(east). The neighbours and the chip must follow the rules below for the block
to work. The pin behaviour itself is in *tansy-ecc interface*.

Scheduler rules
===============

The block's ordering of writes against retries rests on two rules.

#. The scheduler issues no write to an address between issuing a first read
   of that address and that read's sector reaching the south pins. From that
   cycle on, the block checks every write itself. A write in the same cycle as
   the read's allocation handshake counts as issued before the read, so the
   read must return the written data, unless the read's sector is on the
   south pins in that same cycle. Then the write counts as issued after it.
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
later sector could be taken as the answer to an old read.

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
     - active low, asserted asynchronously
     - also resets the scheduler and PHY read FIFOs of this channel
   * - ``rst_csr_n``
     - active low, asserted asynchronously
     - the register network's reset
   * - ``test_mode``
     - 0 in ``func``, 1 in ``shift``
     - static
   * - ``scan_en``
     - 0 in ``func``, 1 while shifting
     -

Each reset pin has its own synchronizer. The internal reset asserts after
the second clock edge that follows the pin falling and releases after the
fourth edge that follows the pin rising (the fifth if the rise lands close to
an edge). Every flop except the synchronizers resets synchronously, so each
clock must run while its reset pin is low. ``clk_core`` must also keep running
for at least five edges after ``rst_core_n`` rises. The core then leaves reset
before the register port's own view of the core reset does, and a register
access made meanwhile can't be left waiting until the next core reset. That
view clears asynchronously, so a short ``rst_core_n`` pulse is not missed on
the slower ``clk_csr``.

While a domain's internal reset is high, its ports accept no transfer.
``schedN_alloc_ready``, ``schedN_retry_valid``, ``outN_valid``, ``csr_ack``
and ``csr_rdata`` are low in every such cycle, the first one included, and
``inN_valid``, ``schedN_write_valid``, ``schedN_retry_ready`` and
``outN_ready`` are ignored. ``rst_csr_n`` may be asserted alone at any time,
and the lanes keep running through it. With ``test_mode`` high each reset
pin bypasses its synchronizer, so the tester controls the resets directly.

Pin order
=========

South and north edges are listed west to east, and west and east edges south
to north, each bus with its lowest bit first. No pins lie along the keep-out,
which takes the first 46.44 um (W/5 of the 232.20 um die) of the south edge
from the west corner and of the west edge from the south corner. South and
north pins are on M5, west and east pins on M4.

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

Within each stretch the pins are evenly spaced. The exact positions are in
the block's LEF (see Hand-off views).

I/O budgets
===========

Input delays are the latest arrival after the clock edge, and output delays
the time required before the next edge. Both count from the mean clock arrival
at the block's registers (see Clock latency). Minimum delays are zero. The
``shift`` mode keeps the functional budgets of the ``func`` rows.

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
     - ``clk_core``, 100 MHz
     - 4 ns
     - 4 ns
     - ``BUFx2_ASAP7_75t_R``, 4 fF
   * - ``clk*``, ``rst*``, ``test_mode``
     - both
     -
     -
     -
     - ``BUFx2_ASAP7_75t_R``

The reset pins are asynchronous and are not timed against a clock edge. In
``func`` each is bounded to one period of the clock it resets (941 ps for
``rst_core_n``, 4 ns for ``rst_csr_n``), and in ``shift`` to one shift period.
Outside ``shift`` the scan ports are bounded to 941 ps as well.

Clock latency
=============

The port budgets count from the mean arrival of each clock at the block's
registers, so the chip must take the block's insertion delay into account when
it balances its clock tree. The table gives the released build's figures
in the ``func`` mode (run 26a, the frozen design's final database, with
extracted parasitics), and both change orders keep its clock tree. Sign-off's
port check reads the same mean and the same furthest register at every
corner. The times count from the clock edge at the input of the
``BUFx2_ASAP7_75t_R`` that the constraints put on each clock pin, so they
include that driver. Port registers are those that a functional port reaches
through logic, or that reach one.

.. list-table::
   :header-rows: 1
   :widths: 16 12 20 26 26

   * - clock
     - corner
     - mean (ps)
     - port registers (ps)
     - furthest from the mean
   * - ``clk_core``
     - SS
     - 377.3
     - 353.7 to 393.1
     - 23.6 ps (2.5% of the period)
   * - ``clk_core``
     - FF
     - 217.3
     - 202.3 to 228.9
     - 15.0 ps (1.6%)
   * - ``clk_csr``
     - SS
     - 189.4
     - 179.4 to 193.6
     - 10.0 ps (0.3%)
   * - ``clk_csr``
     - FF
     - 108.2
     - 102.8 to 111.2
     - 5.4 ps (0.1%)

The Liberty models include the block's clock tree in their arcs, counted
from the block's clock pin, so a chip timed with propagated clocks needs no
latency setting of its own for the block.

Scan
====

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 64

   * - port
     - dir
     - width
     - use
   * - ``scan_in``
     - in
     - 8
     - bit i starts chain i
   * - ``scan_out``
     - out
     - 8
     - bit i ends chain i
   * - ``scan_en``
     - in
     - 1
     - high while shifting, opens every clock gate
   * - ``test_mode``
     - in
     - 1
     - high for the whole test, routes the reset pins around their
       synchronizers

To shift, hold ``test_mode`` and ``scan_en`` high and run both clock pins at
100 MHz in phase. Chain 0 starts with the ``clk_csr`` flops and crosses to
the ``clk_core`` flops through a lockup latch (``scan_lockup_0``), so both
clocks may be driven from one tester clock.

In run 26a, the released build, the eight chains hold 9,214 scan flops,
spare flops included, 1,151 to 1,152 in each chain (chain 0 has 88
``clk_csr`` flops, then the lockup latch, then 1,064 ``clk_core`` flops).
The chains are stitched again after the clock tree, so their order
follows the clock leaves, not the placement alone, and the chain list of a
build is in its ``reports/scan_chains.tsv``. A bit shifted through any chain arrives at ``scan_out`` uninverted.
The reset synchronizers' asynchronous stages are not scanned.

Power and keep-out
==================

Signals and the block's own grid use M1 to M7, and nothing of the block lies
on M8 or M9, so the chip runs its grid there in the kit's directions. The
block's ``VDD`` and ``VSS`` pins are its M7 straps, 0.288 um wide and running
north to south, with ``VSS`` centred at x = 3.16 + 6k um and ``VDD`` at
x = 6.16 + 6k um (k = 0 to 37). They run from y = 2.15 to 113.95 um, except
the 8 ``VSS`` and 7 ``VDD`` straps over the keep-out, which start at
y = 46.51 um.

The chip's M8 straps must cross the block east to west with one strap of
each supply at least every 10.8 um, and land with vias on every M7 strap of
their net that they cross. The block's IR drop is analysed with ideal
sources at the crossings of M8 straps at y = 2.7 + 10.8k um (``VDD``) and
y = 8.1 + 10.8k um (``VSS``), 383 feed points on ``VDD`` and 348 on ``VSS``.
The chip grid's own drop from its bumps to the M7 pins must stay within 1%
of 0.63 V (6.3 mV) on each rail, its part of the 3% limit that *tansy-ecc
specification*, section Power grid, shares out. The block's own static drop
in run 26a is 0.83% on ``VDD`` and 0.80% on ``VSS`` (5.21 mV and 5.04 mV)
at 124.0 mW on the testbench's sustained workload. The macros' power rests
on a placeholder Liberty view with 2 mW and 1 mW added to each macro, so
these figures are estimates.

The southwest keep-out, a W/5 square (46.44 um on a side), holds the
channel's process and thermal monitor. It is free of cells and of routing on
M1 to M7, and the LEF leaves it out of the obstructions on those layers. The
block's outline still covers it, so the chip places the monitor as an
allowed overlap with the block.

Hand-off views
==============

``make views`` builds the views of the frozen design into
``build/views/tansy_ecc/``, and those of the change order into
``build/views/tansy_ecc_eco/`` once the change order's stage is part of the
build. Each folder holds the files below, where LEVEL is the folder's name,
and the cell is ``tansy_ecc`` in both.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - file
     - contents
   * - ``LEVEL.gds``
     - the GDS of the database, as the flow streamed it
   * - ``LEVEL.lef``
     - abstract with every signal pin, the M7 straps as supply pins, and
       M1 to M7 obstructed except for the keep-out, the supply pins and a
       clearance of one track pitch around each signal pin
   * - ``LEVEL_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - timing models in ``func`` mode
   * - ``LEVEL.v``
     - the final netlist
   * - ``LEVEL_SS.spef``, ``_TT.spef``, ``_FF.spef``
     - parasitics of each corner
   * - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - the constraints of each mode as the timer reads them

Each timing model is made in an OpenROAD session of its own, with that
corner's libraries and SPEF only. With several corners loaded, every model
would get the slow corner's clock-to-output and hide hold misses at the chip.
The models are made from the ``func`` constraints without
``set_driving_cell``, because the model tool adds the clock port's driving
cell to every arc (about 25 ps on ASAP7), and the chip times its own drivers.
ASAP7 has one set of extraction rules, so the three SPEF files hold the same
parasitics. The macros have a typical view only, which every corner takes with
the 10% macro derate of the constraints, so the models' macro paths are
estimates.

The written SDC files give times in ps and loads in fF, the units of the
ASAP7 libraries, and each port budget against a reference register pin, as
the block's timing counts them. They are for timing the block on its own, and
chip-level budgets must be taken from the table under I/O budgets.

The build also checks that each Liberty file reads in OpenSTA, that every
port group has setup and hold arcs (inputs) or clock-to-output arcs (outputs)
from its clock, and that every clock-to-output at FF is shorter than at SS.
The results are in ``logs/liberty_check.txt``, and ``make views-selftest``
shows that the check fails on a slow model given as the fast one.
