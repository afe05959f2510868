==============================================================
10: the integrated flow, its first sign-off, and the fixes
==============================================================

This run builds commit ``c14d408`` from an empty build folder in a copy of
the checkout, on 8 threads (the copy's picture script predates the lane
colours, which changes no database): the row clock gates, the fixed outline, the new
grid (run 07), the tree and re-stitched chains (run 08), the west input
registers and the closure stage (run 09). A first sign-off on the database of
an early closure stage found five faults, which the closure stage now fixes,
and the stage was run again before the sign-off recorded here.

Stages
======

.. list-table::
   :header-rows: 1

   * - stage
     - figure
     - time
   * - synthesis
     - 40,063 standard cells and 22 macros
     - 127 s
   * - placement
     - WNS -58.9 ps on two lane 0 retire-to-slot-table paths, 0 overflow,
       136 west input registers moved to their pins
     - 414 s
   * - clock tree
     - 1,169 clock buffers, setup -4.1 ps, hold +5.2 ps at FF after 4,448
       hold buffers (155 on scan inputs)
     - 252 s
   * - route
     - setup -55.7 ps at global route, +0.1 ps after repair, 0 overflow, 0
       router markers
     - 3,017 s
   * - closure
     - setup +15.6 ps at SS and hold +3.0 ps at FF (flow extraction), 0 electrical violations, 928 cells added (909 hold buffers), 1,852 nets rerouted, one DRT-1231 retry, 0 router markers
     - 1,636 s

The placement figure is two paths from ``lane0.retire.output_valid``, whose
weak scan flop drives a 65-load buffer tree into the head flags of the slot
table. The tree stage's repair takes them to -4.1 ps and the route stage's to
+0.1 ps, so we left them to repair.

First sign-off
==============

The first closure stage delayed the leaf nets of 65 port registers that sat
more than 30 ps ahead of the clk_core mean, repaired hold and slew, and
routed. Its sign-off (20 checks passed) failed these items:

.. code-block:: text

   FAIL  lvs      opens: clock_delay_net_511916 (clock_delay_511917/Y on M1 ... does not reach lane1.i1_valid/CLK)
   FAIL  electrical  slew/func/SS: 8 pins over; worst lane0.completion_buffer.bank[1].read_gate.icg/GCLK 0.4272 ns (at most 0.32)
                     capacitance/func/SS: 8 pins over; worst lane1.completion_buffer.bank[0].write_gate.icg/GCLK 134.7 fF (at most 92.16)
                     slew/func/FF: 16 pins over; worst place2308/A 0.3498 ns (at most 0.32)
   OPEN  slack    hold/func/FF: -0.002171 ns, lane0.retry_table.entry[15].address[2] to lane0.retry_table.request_address[2]
   FAIL  clocks   slew/func/TT: 68.628 ps (at most 60), lane1.taken_slot[1]/CLK; 8 of 9143 pins over

.. list-table::
   :header-rows: 1

   * - fault
     - cause
     - fix in the closure stage
   * - an open clock net
     - the delay buffers were inserted before ``global_route
       -start_incremental``, so one new net, whose two pins share a gcell,
       got no guide and no wire
     - incremental routing starts before any edit, and the delay buffers are
       gone (see below)
   * - hold -2.2 ps at FF
     - the delayed port registers' new clock nets had no parasitics during
       hold repair, and their routed wire made the capture clock later
     - no delay buffers. The port registers sit 43.8 ps ahead of the mean at
       most on the routed database (4.7% against 5%), which the tree gives
       unaided
   * - row clock nets at 0.43 ns and 135 fF
     - each row gate (ICGx4) drives the clock pins of five register files
       across about 30 um, and repair leaves clock nets alone (design review
       row G2)
     - a BUFx16f beside each gate drives the five pins
   * - data slews up to 0.35 ns
     - long routed wires, which ``repair_design`` does not see because it
       estimates only the nets it creates
     - a BUFx8 halfway between the driver and the loads that miss
   * - clock pin slew 68.6 ps at TT
     - the ``taken`` gate of lane 1 was moved to its west enable pin, and
       clocks the eight ``taken_slot`` flops from there
     - a BUFx8 amid the clock pins over 70 ps at SS

The same sign-off read IR drop at 1.65% (10.4 mV) at 125 mW, so both IR rows
left the pending list, and DRC, power, gate-level simulation, equivalence and
mutants passed.

Sign-off
========

``signoff run signoff/tansy_ecc.toml -j 8 --record`` on the final database
gave ``SIGNOFF PASS tansy_ecc: 27 passed``. The checks ``lock`` and ``record``
had nothing to judge in the copy (no locked folder beside it, and the run
recorded its figures), and ``runs/signoff.csv`` holds them. Our own checks
passed on the same build: the four-state reset run, the scan shift through
all eight chains of 1,142 flops (none inverted), and the targets script
(starting utilization 51.96%, aspect 2.0, keep-out 46.44 um, SLVT 8.03% of
logic cells, 96.65% of flops behind a clock gate, all 40 register-file clock
pins behind their row gate, chains within 0%).

.. list-table::
   :header-rows: 1

   * - figure
     - run 04
     - run 10
   * - setup WNS func SS / TT / FF
     - +7.7 / +119.9 / +173.1 ps
     - +11.5 / +112.9 / +164.9 ps
   * - hold WNS func SS / TT / FF
     - +5.8 / +2.5 / -2.3 ps
     - +32.7 / +17.3 / +3.0 ps
   * - setup WNS shift SS / TT / FF
     - +4.880 / +4.908 / +4.925 ns
     - +4.836 / +4.876 / +4.898 ns
   * - hold WNS shift SS / TT / FF
     - as func
     - as func
   * - worst slew against 0.32 ns
     - 0.329 ns
     - met (0 pins over)
   * - static IR drop VDD / VSS
     - 15.1% / 15.3%
     - 1.48% / 1.40% (9.3 / 8.8 mV)
   * - power on the workload
     - 184.0 mW
     - 125.2 mW, 106.1 of it macros
   * - port registers from the clk_core mean, SS
     - 40.8 ps
     - 44.6 ps (limit 47.05)
   * - clock pin slew at TT
     - not recorded
     - 44.2 ps (limit 60)
   * - hold buffers in the final netlist
     - 10,562
     - 5,458
   * - placed cells, cell area
     - 54,420, 7,971 um2
     - 49,584, 7,647 um2
   * - router markers, DRC, LVS
     - 0, pass, pass
     - 0, pass, pass

The worst setup path at SS is a port path, as in run 09:

.. code-block:: text

   Startpoint: out1_ready (input port clocked by clk_core)
   Endpoint: lane1.retire.skid_gate_1.icg (rising clock gating-check end-point clocked by clk_core)
     0.5150    0.9312 v input external delay
     ...
                                        1.0789   data arrival time
                             -0.0491    1.0905   library setup time
                                        0.0115   slack (MET)

The worst hold path at FF is a register file's read address:

.. code-block:: text

   Startpoint: lane1.slot_table.head[1]$_SDFF_PP0_
   Endpoint: lane1.completion_buffer.bank[1].col[0].macro.macro
                                        0.3126   data arrival time
                              0.0500    0.3096   library hold time
                                        0.0030   slack (MET)

Setup at SS ended at +11.5 ps, short of the +20 ps the route stage aims for,
because the ``out*_ready`` paths count from a reference register near the
mean clock arrival. The change order's new gate sits on the R5 to R6 class
path, which has hundreds of picoseconds to spare, so the margin there is not
needed (run 11).

``make views-tansy_ecc`` then built the frozen design's views from this
database, and the view check passed (SS, TT and FF models read, with setup,
hold and clock-to-output arcs at every port group, and each corner's
clock-to-output in order). ``make model`` was not run here.

