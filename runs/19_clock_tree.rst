=============================================
19: the clock network built in the tree stage
=============================================

Each try is the tree stage alone on the placed database of main (48,710
cells, 6,928.3 um2, the same figures as runs 17 and 18), at 4 threads, with
``clock_report.tcl``, ``hold_classes.tcl`` and ``macro_clock_pins.tcl`` on the
result. Figures are estimated from placement (clock wires as M5). None of the
tries was routed; the routed builds of the last one are runs 20a and 20b.
Every try has the two-pass hold repair of run 18 (try h3 there).

The out*_ready column is the worst setup slack at SS from ``out0_ready`` or
``out1_ready``, read with ``report_checks`` on the try's database and the
constraints read again, so that the port budget counts from the register
that the constraints choose there. They were read before the parasitics
were estimated, as in the flow's own stages, and so chose that register by
arrivals without wires; run 20 found this order 19 ps kinder to these paths
than sign-off.

Tries
=====

.. list-table::
   :header-rows: 1

   * - try
     - change
     - hold buffers
     - setup, SS (ps)
     - spread SS / FF (ps)
     - port registers off the mean, SS (ps)
     - macro pins against plan, worst SS / FF (ps)
     - out*_ready (ps)
   * - t1
     - row gate as ICGx2 driving a BUFx16f beside its five register files;
       each branch (row gate or address macro) on the register tree through
       a BUFx4 of its own beside the tap's driver; lead planned 55 ps at SS
       and 33 ps at FF
     - 1,479
     - +3.3
     - 94.4 / 61.0
     - 36.1
     - -25.0 / -21.7
     - +29.4
   * - t2
     - t1, and the six gates that out*_ready enables (the retire stage's skid
       and output gates, 270 registers each) cloned ahead of the tree builder,
       one clone per at most 34 registers
     - 1,727
     - +1.6
     - 68.2 / 44.4
     - 34.2
     - not read
     - -0.4
   * - t3
     - t2, and a BUFx4 at each register-file clock pin in place of the row's
       BUFx16f
     - 1,645
     - +2.2
     - 68.1 / 44.1
     - 34.5
     - -18.6 / +22.8
     - not read
   * - t4
     - t3 without the clones; instead, after the tree builder, each leaf
       buffer under the six gates becomes a copy of its gate and a BUFx4 takes
       the gate's place; lead planned 55 / 45 ps
     - 1,801
     - +6.1
     - 94.4 / 61.4
     - 36.0
     - -19.9 / +10.0
     - -5.9
   * - t5
     - t3 without the clones; each of the six gates becomes an ICGx4 driving
       a BUFx8 per cluster of at most 34 of its registers, and is hung on the
       register tree like the macros' branches, with its registers at the
       clock mean; the branches are tuned again after the port registers'
       buffers and the long-net splits
     - 1,583
     - +5.8
     - 60.3 / 45.4
     - 27.7
     - +55.7 / not read
     - not read
   * - t6
     - t5, the port's own net taken out of the taps, and the targets taken
       again once the six gates' registers have their clock
     - 1,585
     - +3.4
     - 61.7 / 46.4
     - 29.0
     - +16.3 / -15.4
     - +18.6
   * - t7
     - t6, lead planned 58 / 45 ps, and 3 ps per 100 um of tap wire added to
       the tap's cost
     - 1,583
     - +6.0
     - 62.5 / 45.7
     - 28.1
     - +27.0 / +18.2
     - not read
   * - t11
     - t7, and the tree legalized right after the tree builder
     - 1,732
     - +5.7
     - 61.3 / 46.0
     - 28.3
     - -14.9 / -12.6
     - +35.8

Tries t8 to t10 were t7 with printouts of the branches after each step of
the stage (below). Hold at FF after repair was +5.1 to +6.0 ps in t1 to t7
and +14.6 ps in t11; setup before repair was -77.7 ps in t1 and t5 to t7,
-147.3 ps in t2 and -74.9 ps in t11.

Hold buffers by class in t11: port registers 1,143, scan inputs 112, across
two gated branches 477, into macro pins 0 (1,732). Try h3 of run 18 had
885, 94, 507 and 207 (1,693).

What the tries showed
=====================

- **Row drivers.** One BUFx16f per row puts about 50 um of wire with all
  five 25 fF pins behind one driver: in t1 the far columns came up to 30 ps
  after the near ones at SS (lane 0, row 0, read: column 0 at 346.6 ps,
  column 2 at 316.9 ps). A BUFx4 at each pin, all five fed from the gate,
  brought the pins of a row within about 2 ps of each other (t3).
- **Taps.** With a tap buffer, a branch no longer loads a leaf net of the
  registers (the cause of run 18's h2 spread). The port's own net is no
  tap: a buffer there sits behind the port's driving cell at the die edge,
  and in t5 three read branches were measured there with a delay that no
  other tap could match, and stayed there 31 to 56 ps off plan.
- **Plan at FF.** The branches' leads at FF came out at 0.7 to 0.8 of their
  SS leads (t3, t6), against the 0.6 that the 55 / 33 plan assumed; the
  plan is now 58 ps at SS and 45 ps at FF.
- **Legalization.** In t7 the stage's own measure put every branch within
  11 ps of plan, but the database it wrote was up to 27 ps off. Printouts
  after each step (t10) showed the final legalization moving the tree's
  buffers: the registers behind lane 0's ``d3`` gate went from 366.0 to
  383.6 ps at SS there, with the register-file pins unmoved. The tree is
  now legalized right after the tree builder (t11), and the stage reports
  each branch both as tuned and as the stage ends.
- **Port-enabled gates.** Release 1.0's worst setup paths ran from
  ``out*_ready`` into these six gates, whose clock came about 150 ps before
  the register mean. Cloning the gates (t2) or moving them to the leaves
  (t4) gave the clones a later clock but put the enable on 8 or 9 gates
  across the lane, and the port paths lost 30 to 35 ps against t1. As one
  gate driving its own clusters and hung at the clock mean (t5 onwards), the
  gate's clock moved little (247.1 ps at SS in t6 and 248.4 ps in t11,
  against 242.7 ps in t1), since its 270 registers spread across the lane.
  What the branch gave is balance: the gated registers sit at the mean, the
  spread at the clk_core registers fell from 94.4 to 61.3 ps at SS, and the
  port budget, counted from a register near the mean, starts 382.2 ps in
  t11 against 403.5 ps in t1. The ``out*_ready`` paths then have +35.8 ps
  in t11 and are no longer the stage's worst; those are
  ``lane0.slot_table.ready_flag`` (+5.7 ps) and the address store's entry
  gates (+11.0 ps).

Not done
========

- The gates' clock pin itself is not later; a gate's enable path from the
  port is still about 155 ps of logic and wire after the port budget.
- Hold buffers at the tree stage went up from 1,583 (t7) to 1,732 (t11)
  with the early legalization, in the class across two gated branches.
