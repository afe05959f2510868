======================================================================
12: make signoff from clean checkouts, two closure faults, release 1.0
======================================================================

Each run here is ``make signoff NUM_CORES=8`` in a fresh clone with an empty
build folder, the locked folder beside it. Both levels are built (frozen
design first, then the change order's ECO), our own checks run on both, and
the ``signoff`` command judges both. Run 12a found a fault in the closure
stage, a test on its routed database found a second one, run 12b took both
fixes through sign-off, and run 12c is the release run.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - outcome
   * - 12a
     - ``fc96c53``
     - stopped in the closure stage: 461 router markers
   * - 12a test
     - ``14ee9f5`` on 12a's routed database (closure stage only)
     - routed clean, hold -32.2 ps at FF in the flow's extraction
   * - 12b
     - ``14ee9f5`` to the route stage, ``88e3bbd`` from the closure stage
     - ``SIGNOFF PASS`` on both levels
   * - 12c
     - ``88e3bbd``
     - ``SIGNOFF PASS`` on both levels, and with ``--release``

12a: the closure stage's router stuck at 461 markers
=====================================================

Synthesis to routing ran as in run 10 (route stage 2,579 s, 0 markers). In
the closure stage the first detailed route stopped with DRT-1231 on two scan
inputs whose access points the new hold buffers had covered, the second, in
the same session after their nets' wires were destroyed, stopped with
DRT-1231 on a third, and the third try ended with markers all over the die:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 1845.     (iteration 0)
   [INFO DRT-0199]   Number of violations = 538.      (iteration 1)
   [INFO DRT-0199]   Number of violations = 467.      (iteration 3)
   [INFO DRT-0199]   Number of violations = 461.      (iterations 4 to 63, 0 s each)
   Error: closure.tcl, 299 detailed route left 461 markers

   273 Short, 128 Lef58EolKeepOut, 22 Metal Spacing, 18 Lef58SpacingEndOfLine,
   11 Recheck, 6 Lef58CutSpacingTable, 3 Cut Short

Run 10 had needed one retry, whose iteration 1 left 114 violations. Here
iteration 1 of the second try left 465, and from the fourth iteration of the
third the router took no work at all. Each try had started in the same session
from what the stopped one left. Commit ``14ee9f5`` runs each try in a session
of its own (``flow/scripts/closure_route.tcl``), every one from the same
globally routed database that the closure stage writes, with the wires of
the nets of all pins named by earlier DRT-1231 stops destroyed. A try that
ends with markers, or a third DRT-1231 stop, is followed by one try that
routes every signal net again from its guides.

12a test: hold repair blind to the macros' read clocks
=======================================================

The closure stage of ``14ee9f5`` on 12a's routed database (6 threads, 2,927
s): two tries stopped with DRT-1231 (2 pins, then 1), and the third routed with
0 markers. Iteration 1 now left 69 and 72 violations, against 465 in one
session. But the stage's own extraction then read hold at FF at -32.2 ps:

.. code-block:: text

   Startpoint: lane0.slot_table.head[1]$_SDFF_PP0_
   Endpoint: lane0.completion_buffer.bank[1].col[0].macro.macro
     ...
      3.8    9.9   28.9   85.1 ^ lane0.completion_buffer.bank[1].read_gate.icg/GCLK (ICGx4_ASAP7_75t_L)
      6.9    6.6   14.1   99.2 ^ row_clock_211911/Y (BUFx16f_ASAP7_75t_L)
    142.4   54.3   20.5  119.7 ^ clock_split_111918/Y (BUFx8_ASAP7_75t_L)
           417.0  184.4  304.1 ^ lane0.completion_buffer.bank[1].col[0].macro.macro/rclk (fakeregfile_128x64)
                         -32.2   slack (VIOLATED)

The rule for long clock nets (a BUFx8 amid register clock pins over 70 ps at
SS, made for the ``taken`` gate that placement moves west) also took the five
read clock pins of each register-file row, behind the row clock buffer. The
BUFx8 drove them on a new net, which has no parasitics until it is routed, so
hold repair (``EST-0027``, wire load models) saw those clocks about 184 ps
early and stopped at +7.1 ps. Run 10 had the same four splits, with 300 ps of
slew at FF on those pins; its worst hold path at sign-off was this kind,
at +3.0 ps. Commit ``88e3bbd`` leaves the macros' clock pins out of the rule,
so the row clock buffers drive them on their routed nets, whose parasitics
repair reads. A second test of the stage on this database was stopped to free
the cores for run 12c; it is not part of this record.

12b: both fixes, both levels
============================

``make signoff NUM_CORES=8 SIGNOFF_FLAGS=--record`` in a clone at ``14ee9f5``.
Make was held after the route stage, the clone was moved to ``88e3bbd``
(which changes only ``flow/scripts/closure.tcl``), and make went on from the
closure stage. The route stage gave the same figures as run 10 (setup -55.7
ps at global route, +0.1 ps after repair, 0 markers).

.. list-table::
   :header-rows: 1

   * - stage
     - figure
     - time
   * - synthesis to tree
     - as run 10: 40,063 standard cells, 1,169 clock buffers, 4,448 hold
       buffers after the tree
     - 833 s
   * - route
     - setup -55.7 ps at global route, +0.1 ps after repair, 0 markers
     - 2,608 s
   * - closure
     - setup +12.5 ps at SS, hold +2.5 ps at FF (flow extraction); 913
       cells added (898 hold buffers), 1,826 nets rerouted, one try, 0
       markers; clock pins over 70 ps at SS 8, behind 2 buffers (29 and 6
       before the fix)
     - 1,031 s
   * - final, GDS
     - 49,569 cells, 7,645.7 um2
     - 160 s
   * - ECO
     - 10 changed endpoints, 50 cells added, 18 removed, 0 moved, 88 nets
       rerouted, 0 markers
     - 1,024 s

Both sign-offs passed: ``SIGNOFF PASS tansy_ecc: 28 passed`` and
``SIGNOFF PASS tansy_ecc_eco: 29 passed`` (``frozen`` 8 of 8 items, goal
``eco_cells_changed`` 68 at most 991), with ``lock`` passing and ``record``
writing the figures. Our own checks passed on both levels. The whole make took
2 h 8 min.

12c: the release run
====================

A fresh clone at ``88e3bbd`` with an empty build folder, the locked folder
beside it. ``make signoff NUM_CORES=8 SIGNOFF_FLAGS="--record --release"``
built both levels and passed our own checks in 1 h 20 min, but both sign-off
calls then stopped at once:

.. code-block:: text

   SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

``make signoff NUM_CORES=8 SIGNOFF_FLAGS=--record`` in the same clone then
rebuilt nothing (every stage's stamp was unchanged), ran our own checks again
and both sign-offs, in 30 min. ``signoff run signoff/tansy_ecc.toml
--release -j 7`` and the same for ``tansy_ecc_eco`` followed, and ``make
views NUM_CORES=8`` built the hand-off views of both levels; the view check
passed on both (SS, TT and FF models read, with setup, hold and
clock-to-output arcs at every port group).

The build is the same as 12b's: the final DEF and netlist of both levels are
byte for byte the same, and the closure and ECO reports gave the same
figures. The route stage took 1,869 s here and 2,608 s in 12b, which shared
the cores with the closure test on 12a's database.

.. list-table::
   :header-rows: 1

   * - stage
     - time
   * - synthesis, floorplan, grid
     - 174 s
   * - placement
     - 380 s
   * - tree
     - 261 s
   * - route
     - 1,869 s
   * - closure (one try, 0 markers)
     - 812 s
   * - final, GDS
     - 143 s
   * - ECO (synthesis, cones, edits, route, final, GDS)
     - 1,024 s
   * - own checks, sign-off of both levels
     - 30 min

.. code-block:: text

   SIGNOFF PASS tansy_ecc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS tansy_ecc_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   signoff run signoff/tansy_ecc.toml --release:
   SIGNOFF PASS tansy_ecc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   signoff run signoff/tansy_ecc_eco.toml --release:
   SIGNOFF PASS tansy_ecc_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

With ``--release`` the ``record`` check compared the run's figures with the
ones just written (19 of 19 items for ``tansy_ecc``, 20 of 20 for ``tansy_ecc_eco``), and the drc check ran on
58 of the die's 288 windows, as on every run. ``runs/signoff.csv`` holds the
recorded figures.

Our own checks passed on both levels: the four-state reset run (the change
order's on the patched RTL), the scan shift through the eight chains of 1,142
flops (none inverted), and the targets script (starting utilization 51.96%,
aspect 2.0, keep-out 46.44 um, SLVT 8.03% and 8.07% of logic cells, 96.65% of
flops behind a clock gate, all 40 register-file clock pins behind their row
gate, chains within 0%).

.. list-table::
   :header-rows: 1

   * - figure
     - run 10 / 11
     - run 12c, frozen
     - run 12c, change order
   * - setup WNS func SS / TT / FF
     - +11.5 / +112.9 / +164.9 ps; +10.0 / +112.4 / +165.2 ps
     - +7.3 / +110.6 / +163.0 ps
     - +7.9 / +110.6 / +163.0 ps
   * - hold WNS func SS / TT / FF
     - +32.7 / +17.3 / +3.0 ps; +32.1 / +17.3 / +2.9 ps
     - +22.3 / +11.3 / +2.5 ps
     - +22.1 / +11.3 / +2.5 ps
   * - setup WNS shift SS / TT / FF
     - +4.836 / +4.876 / +4.898 ns
     - +4.837 / +4.877 / +4.899 ns
     - +4.837 / +4.877 / +4.899 ns
   * - hold WNS shift
     - as func
     - as func
     - as func
   * - static IR drop VDD / VSS
     - 1.48% / 1.40%
     - 1.53% / 1.38% (9.64 / 8.67 mV)
     - 1.53% / 1.38% (9.65 / 8.67 mV)
   * - power on the workload
     - 125.2 mW
     - 125.2 mW, 106.1 of it macros
     - 125.2 mW
   * - port registers from the clk_core mean, SS
     - 44.6 / 44.2 ps
     - 44.1 ps (limit 47.05)
     - 44.2 ps
   * - clock pin slew at TT
     - 44.2 ps
     - 47.2 ps (limit 60)
     - 47.2 ps
   * - hold buffers in the final netlist
     - 5,458
     - 5,447
     - 5,447
   * - placed cells, cell area
     - 49,584, 7,647 um2
     - 49,569, 7,646 um2
     - 49,601, 7,648 um2
   * - ECO cells added, removed, moved
     - 50, 18, 0
     - not applicable
     - 50, 18, 0 (68, 0.14% of 49,569; at most 991)
   * - router markers, DRC, LVS
     - 0, pass, pass
     - 0, pass, pass
     - 0, pass, pass

The ``[frozen]`` check compares with 12c's own frozen database: its except
list is the one the ECO stage wrote in this build, and its cell bound of 991
was typed from run 10's 49,584 cells, of which 2% is 991 for 49,569 too.

The worst setup path at SS is again an ``out1_ready`` port path into a retire
skid clock gate:

.. code-block:: text

   Startpoint: out1_ready (input port clocked by clk_core)
   Endpoint: lane1.retire.skid_gate_1.icg (rising clock gating-check end-point clocked by clk_core)
     0.5150    0.9315 v input external delay
     ...
                                        1.0815   data arrival time
                             -0.0492    1.0888   library setup time
                                        0.0073   slack (MET)

The worst hold path at FF is a scan shift path on lane 1's ``taken`` flops,
whose clock net has a split buffer:

.. code-block:: text

   Startpoint: lane1.taken_slot[5]$_DFF_P_
   Endpoint: lane1.taken_slot[4]$_DFF_P_ (SI)
     0.0389    0.2484 ^ clock_split_111921/Y (BUFx8_ASAP7_75t_L)
                                        0.2361   data arrival time
                              0.0049    0.2336   library hold time
                                        0.0025   slack (MET)

What stays open
===============

- Setup at SS is +7.3 ps, against +11.5 ps in run 10 and the +20 ps the
  route and closure stages aim for. The ``out*_ready`` paths count from a
  reference register near the mean clock arrival.
- The row clock buffers, added in the closure stage, make the register
  files' clocks arrive about 150 ps before the register mean at SS (for
  example ``lane0.completion_buffer.bank[0].col[0].macro.macro/wclk`` at 236.0
  ps against 385.8). The tree stage balanced the rows with each gate driving
  its five macros itself, at 0.43 ns of slew. Run 10's write clocks were the
  same; its read clocks sat about 56 ps early behind the split buffers.
  Timing is met, but the balance that the tree stage planned is lost; putting
  the row buffers into the tree stage would keep it.
- The port-register spread is 44.1 ps against 47.05 ps.
- Run 12b's make was held and moved to another commit before its closure
  stage. 12c, from one commit, gave the same final database.
