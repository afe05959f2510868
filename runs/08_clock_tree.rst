==========================================================
08: clock tree with gated macro rows, chains by clock leaf
==========================================================

This run builds the RTL with the gated completion-buffer rows (``492aa33``)
through the clock tree stage in ``build/flow-clock`` (``make cts``, 4
threads), with a new clock tree stage and a second scan stitching after the
tree. It was not routed, so every figure below is estimated from placement.

Cause
=====

Run 04 added 10,467 hold buffers at the clock tree stage, and its final
netlist holds 10,562, of which 6,521 sit on the scan inputs (SI) of the
chains. The chains were stitched by location at placement, before the tree
existed, so two neighbours on a chain were usually clocked from different
leaf buffers. A QN to SI hop has no logic in it, and hold repair runs with
``scan_en`` free, so every hop whose capturing leaf came later than the
launching one needed hold buffers at FF.

The macro clock pins were hung from the nearest register leaf, which clocked
them 128 ps early to 38 ps late against the flops. Since then each
completion-buffer row has its own write and read clock gate, so the macros no
longer sit on the root net and that method no longer applies.

Clock tree
==========

.. list-table::
   :header-rows: 1

   * - item
     - setting
   * - wire estimate
     - M5 (19 ohm/um) for clock nets, the platform's values for signals
   * - tree
     - ``clock_tree_synthesis`` on ``clk_core`` and ``clk_csr``, root
       BUFx24, BUFx4, BUFx8 and BUFx12 (LVT), sink clusters of 20 flops within
       40 um, ``-apply_ndr none``
   * - clock gates
     - left where placement put them. The tree builder hangs the 188 gates
       of ``clk_core`` on a level of their own and balances their subtrees
       against the free flops with delay buffers
   * - row gates
     - taken off the tree before it is built, moved into the channel beside
       the middle clock pin of their five macros, upsized to ICGx4, and
       hung from the register tree at the depth that clocks the macros a set
       lead ahead of their registers
   * - address macros
     - the same, with a BUFx8 beside the pin instead of a gate
   * - ``clk_csr``
     - built by the same command from its own port. Its 91 registers sit by
       the east pins behind three gates, and it takes 2 delay buffers

The registers that talk to a macro are found from its pins. A write clock
follows the registers that drive the write pins (the M4 side), a read clock
follows the registers that take the read data (the R6 side), and an address
macro follows both. The macro pins are set 35 ps at SS ahead of the mean of
those registers, so that the macros' 50 ps input hold is met by the
registers' clock-to-output and not by hold buffers, and so that the read data
leaves earlier for R6. For every row the stage tries each net of the
register tree above the gates, picks the one whose arrival plus the measured
delay of the branch comes nearest the target, and keeps the better of two
passes.

Scan chains by leaf
===================

The placement stage still stitches the chains by location, so that the
placed database can be checked with its chains. The clock tree stage then
frees every SI pin and stitches again. The flops of each clock domain are
ordered by clock branch (one gate, or the free registers of the clock), the
branches and their leaves in bands across the block, and the flops of one
leaf in bands of 3 um. The sequence is cut into eight chains of equal length,
with the ``clk_csr`` flops and the lockup latch at the head of chain 0 and no
synchronizer stage at a chain's end. Placement's buffers on the old links are
removed through the resizer. The chain file now comes from the clock tree
stage and describes the final stitching.

Results
=======

.. list-table::
   :header-rows: 1

   * - figure
     - run 04
     - run 08
   * - hold buffers after the tree's repair
     - 10,467
     - 4,448
   * - of them on scan inputs
     - 6,521 in the final netlist
     - 155
   * - chain links whose two flops share a leaf
     - not counted
     - 8,287 of 9,127
   * - scan wire between neighbours (Manhattan)
     - not counted
     - 38.4 mm, against 13.4 mm when stitched by location
   * - clock buffers
     - 1,179
     - 1,169
   * - setup WNS at SS after repair
     - +2.9 ps
     - -4.1 ps (TNS -4.1 ps)
   * - hold WNS at FF after repair
     - +7.3 ps
     - +5.2 ps

The clock figures after the stage's repair and detailed placement, from the
clock report:

.. code-block:: text

   clock     corner   regs    mean     min     max  spread  ports     min     max     off  of period
   clk_core  slow   9052   395.7   348.1   439.1    90.9   1492   348.1   421.2    47.5   5.1%
   clk_core  fast   9052   232.2   199.7   261.2    61.5   1492   204.2   249.9    28.0   3.0%
   clk_csr   slow     91   210.4   202.8   214.1    11.3     79   202.8   214.1     7.6   0.2%
   clk_csr   fast     91   116.9   113.0   119.4     6.4     79   113.0   119.4     3.9   0.1%

Run 04's estimate at the same stage was 383.0 ps at SS with a port offset of
47.3 ps (5.0%). The macro clock nets against the registers that talk to their
macros, in ps (negative is ahead):

.. list-table::
   :header-rows: 1

   * - macro clock
     - lane 0, SS
     - lane 0, FF
     - lane 1, SS
     - lane 1, FF
   * - row 0 write
     - -51.2
     - -46.2
     - -37.9
     - -41.8
   * - row 1 write
     - -58.1
     - -53.5
     - -34.0
     - -38.0
   * - row 0 read
     - -35.4
     - -40.7
     - -48.2
     - -48.8
   * - row 1 read
     - -41.9
     - -47.5
     - -37.2
     - -38.1
   * - address macro
     - -25.7
     - -0.9
     - -67.5
     - -41.7

The scan shift simulation (``tests/scan_shift.sh``) flushed its patterns
through all eight chains of this netlist and found each 1,142 flops long,
none inverted, as the chain file lists.

Commands
========

.. code-block:: text

   make cts FLOW_BUILD=build/flow-clock NUM_CORES=4
   tests/scan_shift.sh NETLIST build/flow-clock/reports/scan_chains.tsv

The netlist for the shift simulation was written from ``5_cts.odb`` with
``write_verilog``. The stage took 266 s, 73 s of it in choosing the macro
branches, which runs the parasitic estimate four times.

Open points
===========

The insertion delay was not lowered. The mean at SS is 13 ps above run 04's
estimate at the same stage, and the port registers are 47.5 ps from the mean,
just over 5% of the period. The delay buffers that balance the gate level
against the free flops, and the ICGx1 gates, are the first places to look.

The macro branches land 34 to 68 ps ahead of their registers at SS where 35
ps was set. The tree nets near the right arrival are often far from the row
(up to 196 um), and the hold repair and legalization after the choice move
the arrivals again. In a trial on an earlier placement, the rest of the hold
buffers outside the chains were mostly on flop D pins (about 1,000 strings
of buffers) and behind the input port buffers (about 800), which is the port
hold that the specification expects.

Setup at SS ended 4.1 ps short after the stage's repair, where run 04 had
2.9 ps to spare.
