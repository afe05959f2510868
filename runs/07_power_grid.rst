=====================================
07: a power grid for the 3% IR limit
=====================================

The grid now runs its top three layers north to south. M9 and M8 carry 2 um
straps at a 6 um pitch for each supply, one exactly over the other and joined
by vias along their whole length, and a 0.288 um M7 strap under each pair
takes the current down to the M6 straps. The M1 and M2 rails, the M5 and M6
straps and the macro grid are those of run 04. Fed only at both ends of every
M9 strap, the grid drops 1.62% on VDD and 1.76% on VSS in the tool's analysis
at the power of the gated design, against a limit of 3% (18.9 mV).

Power of the gated design
=========================

In the register file's Liberty view, 1.345 pJ is drawn on every edge of
``rclk`` and ``wclk``, and the other pins add a few microwatts. Clocked on both
ports every cycle at 0.941 ns, a register file draws 5.72 mW, or 5.85 mW with
leakage (run 04). We ran the sign-off workload on the placed netlist of the
gated RTL. Each row's write and read gates pass 48.6% (row 0) and 48.1%
(row 1) of the core clock's edges. The sign-off power check itself needs a
routed database, so the standard cells are taken at run 04's 18.9 mW.

.. list-table::
   :header-rows: 1

   * - item
     - run 04
     - run 07
   * - clock pins of one register file
     - 5.72 mW
     - 2.78 mW (row 0), 2.75 mW (row 1)
   * - one register file, leakage and the 2 mW of the limits included
     - 7.85 mW
     - 4.92 mW (row 0), 4.89 mW (row 1)
   * - one address store (ungated)
     - 4.00 mW
     - 4.00 mW
   * - all 22 macros
     - 165.1 mW
     - 106.0 mW
   * - block
     - 184.0 mW
     - 124.9 mW

Method
======

As in run 05, each grid was built on a copy of run 04's routed database in
place of its own grid, and ``analyze_power_grid`` solved both supplies with
the sign-off resistances and a strap-wide source at both ends of every M9
strap. The per-instance power was run 04's, with the register files at the
gated figures above. With run 04's grid and power this gives exactly run 04's
15.09% and 15.28%. Routability was judged by global routing one placed
database of the gated RTL under each grid, with the route stage's layer
adjustment of 0.25. DRC was judged by the platform's KLayout deck on the
supply wires and vias from M4 to M9 of the whole die.

What limits M8 and M9
=====================

The deck holds two M8 or two M9 shapes at least 1 um apart wherever their
facing edges are 1 um or longer (M8.S.8, M9.S.8), and two 0.48 um M9 straps
0.08 um apart also break M9.S.6. Run 05's narrow M9 straps (0.48 um at
1.12 um, its variants d4 and e1) are therefore not legal. The densest legal
strap pattern on either layer is 2 um straps 1 um apart, two thirds of the
layer, since the technology LEF caps M8 at 2 um and M9.W.5 states the same
for M9. Note that the deck as coded flags only M9 wider than 4 um; we keep to
the 2 um that the rule states.

With that pattern on M8 and M9 (variant g1 below), a nearly lossless M9 cut
the drop from 3.18% to 1.07% and nearly lossless vias only to 2.26% (at a
Liberty estimate of 126.8 mW). Most of the drop is therefore along M9, from
the feeds at the edges to mid-die. M9 can't be made wider or denser, so M8 is
turned to run under it. M8 carries no signals, and its east-west straps did
nothing for the north-south path.

Variants
========

Drops are at 124.9 mW. The M7 share is strap area over core area. The
resources and overflow are from global routing of the same placement, and
variant g1 leaves M5 to M7 as in the current grid.

.. list-table::
   :header-rows: 1

   * - variant
     - straps against run 04's grid
     - VDD drop
     - VSS drop
     - M7 share
     - M7 resources
     - overflow
   * - current
     - none
     - 10.09%
     - 10.11%
     - 8.9%
     - 408,834
     - 0
   * - g1
     - M8 and M9 2.0 um at 6.0 um, M8 east-west
     - 3.15%
     - 3.17%
     - 9.1%
     - as current
     - as current
   * - g2
     - g1, and M7 0.544 um at 5.4 um
     - 2.86%
     - 2.87%
     - 18.0%
     - 363,677
     - 0
   * - chosen
     - M8 and M9 2.0 um at 6.0 um north-south, M7 0.288 um under them
     - 1.62%
     - 1.76%
     - 8.9%
     - 409,143
     - 0

The M5, M6 and macro-grid changes of run 05 were not tried again, since they
take signal tracks. M7 at 0.544 um under each M9 strap instead of g2's
5.4 um pitch gave 2.92% at the estimate of 126.8 mW.

We chose the last row. It leaves 1.2 points of the limit for the chip grid's
own drop, takes no more of M5 to M7 than the current grid, and routes the same
(M5 to M7 usage 16.8%, 9.9% and 3.1% against 16.9%, 9.9% and 3.0%). The
sign-off ir check itself, run on run 04's routed database with this grid in
place of its own and with the new feed points, read 2.05% on VDD and 2.21% on
VSS at run 04's ungated 184 mW.

DRC
===

On the grid of the pdn stage, the deck finds only V4.M5.AUX.2, V5.M6.AUX.2
and V7.M8.AUX.2, which are among the rules that run 04's sign-off counted as
stock markers. The current grid gives the same three and V6.M7.AUX.2. The
V8 arrays between M8 and M9 now hold 1.34 million cuts and the V7 arrays 0.40
million, against 22,000 and 29,000, so the GDS and the deck's run take longer.

Flow
====

pdngen takes a strap's direction from its layer, so the pdn stage turns M8 to
vertical for pdngen and back afterwards. The stage took 64 to 95 s.
``check_power_grid`` passed on both supplies, every macro has its M4 vias, and
the stage wrote 152 feed points (76 for each supply). With the old feed points
still in the sign-off configuration the stage stopped, as it must.

The placement stage then ran on the new grid with 0 overflow. Its estimated
WNS was -58.9 ps, against +8.5 ps for the same scripts on the current grid.
Moving M7 by one track changed that to +13.3 ps on the new grid and to
+30.7 ps on the current one, so the figure is placement noise and not the
grid's doing.

Not run
=======

No database with this grid was routed in detail, so the sign-off drc and
routing checks have not seen it, nor has the router's checker seen the
north-south M8 straps. The power of the gated design on a routed database is
not measured, and the standard cells are run 04's.
