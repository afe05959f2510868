========================================================
16: where the hold buffers come from, first tree attempts
========================================================

This run measures the clock network of run 14a's final database (commit
``4aeb5fc``, the release 1.0.1 flow less the tree stage's two later buffer
rules), and then release 1.0.1's (run 17a), with the scripts of ``make
clock-study`` and ``make clock-power``, and tries the first changes to the
tree stage. It
changes no released file. Tree-stage figures are estimated from placement;
final figures use the extracted parasitics of the final database.

Hold buffers by the path they serve
===================================

``flow/scripts/hold_classes.tcl`` gives each hold buffer the class of the
worst hold path through it at FF. Skew is the capture clock minus the launch
clock; a port's side counts at the reference register of its delays.

.. list-table::
   :header-rows: 1

   * - class
     - run 10, final
     - run 14a, final
     - release 1.0.1, final (run 17a)
     - tree stage, try p1 below
     - median skew, 14a final (ps)
     - median hold slack, 14a final (ps)
   * - port registers
     - 3,590
     - 3,087
     - 3,202
     - 3,188
     - -2.4
     - 26.7
   * - scan inputs
     - 158
     - 149
     - 146
     - 146
     - +0.1
     - 27.7
   * - across two gated branches
     - 580
     - 709
     - 751
     - 674
     - +10.2
     - 24.3
   * - into macro pins
     - 1,130
     - 1,096
     - 913
     - 243
     - -81.5
     - 95.1
   * - under one gate, out of macro pins, other
     - 0
     - 0
     - 0
     - 0
     -
     -
   * - total
     - 5,458
     - 5,041
     - 5,012
     - 4,251
     -
     -

The tree stage's buffers are counted with placement parasitics, the finals'
with extracted ones. Run 14a's final netlist holds 5,041 hold buffers; its tree stage
inserted 4,158 and its closure stage 809. Release 1.0.1 (run 17a) holds
5,012, and its register files' clock pins lead their registers by up to
155.2 ps more than the planned 35 ps at SS and 76.5 ps more at FF
(``lane0.completion_buffer.bank[1].col[3]``, ``wclk``).

Two thirds serve port registers, at a median skew near zero. The south
inputs take 2,425 of them, about 4.7 buffers a bit. The hold check of an
input counts from the reference register at the clock mean, with 5% early
derate on its clock and 5% late on the capture clock (about 23 ps over
230 ps at FF), 8 ps of uncertainty and the 15 ps margin of the tree stage's
repair, against about 12 ps of input buffer and wire. In the tree stage the
I1 registers of lane 0 sat 29 ps after the mean at FF, behind their gate and
three buffer levels (``lane0.i1_data[100]``: 247.2 ps against 218.5 ps at
the reference). The buffers into macro pins grew from 243 at the tree stage to
1,096 in the final netlist: the route stage's hold repair ran while the row
gates still drove their macros unbuffered, with 420 ps of slew, and so
clocked them late; after the closure stage's row clock
buffers their paths keep 95 ps of slack in run 14a. There the register
files' clock pins lead their registers by up to 145.3 ps more than the
planned 35 ps at SS, and 73.3 ps more at FF
(``lane0.completion_buffer.bank[1].col[3]``, ``wclk``).

Tree-stage attempts
===================

Each attempt is the tree stage alone on 14a's placed database. The tree
stage gives the same database at 4 and 8 threads (run 14's builds against
try b0).

.. list-table::
   :header-rows: 1

   * - try
     - change
     - hold buffers
     - spread SS / FF (ps)
     - port registers off the mean, SS
     - setup, SS
   * - b0
     - release 1.0.1 less the early-port BUFx4 (commit ``4aeb5fc``)
     - 4,158
     - 101.3 / 66.2
     - 48.2
     - +3.1
   * - a1
     - the row gate drives a BUFx16f beside its pins, placed and balanced in
       the tree stage
     - 5,404
     - 111.5 / 73.6
     - 46.7
     - +7.1
   * - a2
     - a1, and the gates of input registers hung 20 ps ahead of the mean
     - 5,133
     - 111.4 / 67.5
     - 56.2
     - -0.1
   * - p1
     - b0 and the early-port BUFx4 (release 1.0.1)
     - 4,251
     - 101.3 / 66.2
     - 37.4
     - -8.2
   * - c2
     - p1 with sink clusters of 30 within 60 um (was 20 within 40)
     - 4,421
     - 102.5 / 68.7
     - 39.7
     - +2.4
   * - c3
     - p1 with ``-balance_levels``
     - 4,251
     - 101.3 / 66.2
     - 37.4
     - -8.2
   * - s1
     - p1 and the long clock nets split in the tree stage (candidate
       ``f1c5bbc``)
     - 4,242
     - 97.6 / 65.7
     - 37.4
     - -8.2
   * - a4
     - s1 and a1's row buffers, lead 35 ps at SS
     - 5,477
     - 107.8 / 73.0
     - 41.3
     - -8.2
   * - a3
     - a4 with a lead of 55 ps at SS
     - 4,610
     - 97.7 / 68.6
     - 54.8
     - +1.9

By class:

.. list-table::
   :header-rows: 1

   * - class
     - b0
     - a1
     - a2
     - a4
     - a3
   * - port registers
     - 3,087
     - 3,517
     - 2,938
     - 3,576
     - 3,552
   * - across two gated branches
     - 632
     - 906
     - 1,260
     - 935
     - 689
   * - into macro pins
     - 293
     - 824
     - 770
     - 809
     - 225
   * - scan inputs
     - 146
     - 157
     - 159
     - 157
     - 144

Try a1 is what release 1.1 needs, since no clock cell may be added after the
tree stage. It hung the row gates on taps 60 to 130 ps deeper in the
register tree, which the tree builder had balanced without them, and the
spread rose by 10 ps. The
branches meet their 35 ps lead at SS, but the lead is chosen at SS only, and
at FF the register files' pins sat closer to their registers than in b0, so
the hold buffers into macro pins rose from 293 to 824. Try a2 took 580
buffers off the port registers, and put 350 more between the I1 registers
and the D2 registers that they feed, so early input registers move the
hold buffers one stage on. It also put port registers of small gated branches up to
56 ps ahead of the mean. Try c3 gave the same database as p1; the option changes
nothing in this tree. Tries a4 and a3 repeat a1 on the candidate's tree: a
lead of 55 ps at SS brought the buffers into macro pins back to 225 and the
spread to 97.7 ps, but it moved the register mean, and the port registers
ended 54.8 ps off it, over the limit. The port registers' buffers move by
about 500 between tries (3,087 to 3,576) with where the tree puts them
against the reference register, which no try has controlled yet.

Next
====

- Choose each macro branch's tap against its lead at SS and at FF together,
  with the lead near 55 ps at SS (try a3), and hold the port registers to
  the mean as the tree stage now does for early ones, on the late side too.
- Cut the insertion delay (412 ps at SS, 240 at FF), since the derates'
  pessimism on every port path grows with it, and take the tree builder's
  latency balancing (46 delay buffers, BUFx24) out of the path where the
  gated branches allow.
- Leave more of the hold repair to the route stage, whose parasitics are
  closer to the routed ones: run 10's port paths ended with 31.8 ps of median
  slack against a 7 ps closure margin.
- Judge each at the tree stage, then route the best of them.

Power by group
==============

From run 14a's sign-off power table (the sustained workload, TT), by
``flow/scripts/power_groups.py``. The table holds the macros' Liberty power
only; sign-off adds the specification's 2 mW for each register file and
1 mW for each address macro (42 mW), which gives its 125.0 mW.

.. list-table::
   :header-rows: 1

   * - group
     - cells
     - total (mW)
     - share of the table
   * - clock network (tree, gates, row and split buffers)
     - 1,810
     - 4.51
     - 5.4%
   * - registers (their clock pins' internal power included)
     - 9,143
     - 6.47
     - 7.8%
   * - combinational
     - 38,192
     - 7.99
     - 9.6%
   * - macros, Liberty
     - 22
     - 64.05
     - 77.2%
   * - total of the table
     -
     - 83.02
     -

.. image:: 16_clock_tree.png
   :width: 90%

The picture is run 14a's final database: macro outlines, the keep-out, the
tree's buffers and gates, and a line from each clock driver to each of its
sinks; the row gates' nets are red.

Not done
========

No attempt here was routed, and release 1.1 is not built. Release 1.0.1's
power table (run 17a) gives the same groups within 0.02 mW: clock network
4.52, registers 6.47, combinational 7.98, macros 64.05 mW.
