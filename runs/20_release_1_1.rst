============================================
20: two clean builds of 6668997, release 1.1
============================================

Runs 20a and 20b are ``make signoff NUM_CORES=8`` in two fresh clones of
commit ``6668997`` with empty build folders, side by side, the locked folder
beside each. 20a ran with ``SIGNOFF_FLAGS=--record``; ``signoff run
--release`` then ran on both levels in each clone, 20b's against 20a's
record.

.. list-table::
   :header-rows: 1

   * - run
     - ``tansy_ecc``
     - ``tansy_ecc_eco``
     - own checks
   * - 20a
     - ``SIGNOFF PASS tansy_ecc: 27 passed`` (record written)
     - ``SIGNOFF PASS tansy_ecc_eco: 28 passed``
     - reset, scan shift and targets passed on both levels
   * - 20b
     - ``SIGNOFF FAIL``, ``record`` only, against release 1.0.1's record:
       cell area 7,411.8 um2 against 7,612.4 (within 152) and wire length
       406,484 um against 425,685 (within 8,510); with 20a's record
       ``SIGNOFF PASS tansy_ecc: 28 passed``
     - ``SIGNOFF FAIL``, ``record`` only, against release 1.0.1's record;
       with 20a's record ``SIGNOFF PASS tansy_ecc_eco: 29 passed``
     - reset, scan shift and targets passed on both levels
   * - 20a, ``--release``
     - ``SIGNOFF PASS tansy_ecc: 28 passed``
     - ``SIGNOFF PASS tansy_ecc_eco: 29 passed``
     -
   * - 20b, ``--release`` with 20a's record
     - ``SIGNOFF PASS tansy_ecc: 28 passed``
     - ``SIGNOFF PASS tansy_ecc_eco: 29 passed``
     -

Stage by stage
==============

.. include:: 20_stage_table.rst

The route and closure databases differ in their bytes between the builds,
but a listing of every instance with its master, place and orientation and
every net with its pins was equal at the route, closure and final stages,
and so were the final DEF and SPEF of both levels apart from their dates.
The tree databases differ only in the clone's path kept in synthesis's
source attributes.

Figures against release 1.0.1
=============================

Sign-off figures of the frozen design (the change order's in brackets where
they differ), run 17a for release 1.0.1.

.. list-table::
   :header-rows: 1

   * - figure
     - 17a (release 1.0.1)
     - 20a (release 1.1)
   * - setup, func, SS / TT / FF (ps)
     - +23.5 / +124.6 / +175.2
     - +11.6 / +117.3 / +177.9 (+11.5 / +117.4 / +177.8)
   * - hold, func, SS / TT / FF (ps)
     - +24.4 / +13.6 / +6.2
     - +32.3 / +20.1 / +8.3 (+32.0 / +20.1 / +8.3)
   * - setup, shift, SS (ns)
     - +4.834
     - +4.761
   * - clock spread at the clk_core registers, SS
     - not recorded (release 1.0, run 12c: 90.9 ps)
     - 83.2 ps (84.0 ps)
   * - port registers off the mean, SS (limit 47.05 ps)
     - 28.1
     - 33.0 (33.0)
   * - clock pin slew at TT (limit 60 ps)
     - 45.5
     - 58.1, at ``lane0.retire.skid_1[40]``
   * - hold buffers in the final netlist
     - 5,012
     - 1,801 (1,801)
   * - placed cells, cell area
     - 49,137, 7,612.4 um2
     - 45,867, 7,411.8 um2 (45,901, 7,414.8 um2)
   * - power, IR drop VDD
     - 125.0 mW, 1.51%
     - 123.8 mW, 1.45% (123.8 mW, 1.46%)
   * - ECO change
     - 52 added, 18 removed, 0 moved (70)
     - 52 added, 18 removed, 0 moved (70)

The worst setup paths at SS run from ``out0_ready`` into
``lane0.retire.skid_gate_0.icg`` (+11.6 ps) and ``skid_gate_1`` (+14.1 ps),
then ``sched1_alloc_valid`` into ``lane1.taken_gate.icg`` (+22.2 ps). In the
first, the port budget counts from ``lane0.retry_table.history_address_1[8]``
at 409.3 ps (the reference register near the mean, with the 5% late
derate), the enable arrives 154 ps after the port, and the gate's clock pin
is at 230.8 ps, about 150 ps before the register mean. The flow's own
closure stage read +30.6 ps on the same path, and so left it alone. It
counts the port budget from ``lane0.retry_table.entry[10].slot[0]`` at
390.2 ps: the stage reads the constraints before the extracted parasitics,
and the constraints choose the register at the clock mean by the arrivals
they see when they are read. On 20a's final database and SPEF, the path
reads +30.6 ps with the constraints read before the SPEF, and sign-off's
+11.6 ps (reference at 409.2 ps) with the SPEF read first, so the 19 ps gap
comes from the choice of the reference register.
The worst hold path at FF is +8.3 ps.

Clock network
=============

From ``make clock-study`` and ``make clock-power`` on 20a's final database
with its extracted parasitics. The tree stage's figures are its own report
(placement estimate).

Clock report at the registers (ps):

.. list-table::
   :header-rows: 1

   * - clk_core
     - mean SS / FF
     - spread SS / FF
     - port registers off the mean SS / FF
   * - release 1.0 final (run 12c)
     - 395.7 / 232.2
     - 90.9 / 61.5
     - 47.5 / 28.0 (flow's report; sign-off 44.1 at SS)
   * - 20a, tree stage
     - 381.7 / 220.0
     - 61.3 / 46.0
     - 28.3 / 23.6
   * - 20a, final
     - 380.4 / 219.5
     - 83.2 / 60.2
     - 33.0 / 28.1

Hold buffers by the path they serve:

.. list-table::
   :header-rows: 1

   * - class
     - release 1.0.1 final (run 17a)
     - 20a, tree stage
     - 20a, final
   * - port registers
     - 3,202
     - 1,143
     - 1,208
   * - scan inputs
     - 146
     - 112
     - 116
   * - across two gated branches
     - 751
     - 477
     - 477
   * - into macro pins
     - 913
     - 0
     - 0
   * - under one gate, out of macro pins, other
     - 0
     - 0
     - 0
   * - total
     - 5,012
     - 1,732
     - 1,801

All 1,801 are HB4xp67 (run 18's first pass); the route stage added 57 and
the closure stage 12.

Macro clock pins against their registers (lead = the registers' mean minus
the pin; planned 58 ps at SS and 45 ps at FF):

.. list-table::
   :header-rows: 1

   * - 20a
     - worst against plan, SS
     - worst against plan, FF
   * - tree stage (placement estimate)
     - -14.9 ps, ``lane1.completion_buffer.bank[1].col[0]`` ``wclk``
     - -12.6 ps, ``lane1.completion_buffer.bank[0].col[1]`` ``rclk``
   * - final (extracted)
     - +31.7 ps, ``lane0.completion_buffer.bank[1].col[4]`` ``wclk``
     - -21.2 ps, ``lane1.completion_buffer.bank[1].col[1]`` ``rclk``

At sign-off, 29 of the 42 pins are more than 15 ps from plan at SS, and
11 at FF. Both row branches of lane 0's bank 1 came 20 to 32 ps early: they
hang on taps 109 um away, across the register files, and the routed wire
came out faster than the M5 estimate (read pins at 294.2 to 294.9 ps against
319.7 to 321.1 ps at the tree stage). The read clocks' registers (the skid
and output registers) came 8 to 16 ps earlier after routing, and the read
pins of lane 0's bank 0 about 13 ps later (column 0 ``rclk``: pin 342.7 ps
against 329.0, registers 373.1 ps against 382.2). Release 1.0.1's pins were up to 155 ps early.

Power by group on the sustained workload (TT), from the same script as run
16 on each release's own sign-off power table; sign-off adds 42 mW for the
macros' specified power to both:

.. list-table::
   :header-rows: 1

   * - group
     - release 1.0.1 (run 17a)
     - release 1.1 (run 20a)
   * - clock network
     - 4.52 mW
     - 4.36 mW
   * - registers
     - 6.47 mW
     - 6.46 mW
   * - combinational
     - 7.98 mW
     - 6.94 mW
   * - macros (Liberty)
     - 64.05 mW
     - 64.05 mW
   * - sign-off total
     - 125.0 mW
     - 123.8 mW

.. image:: 20_clock_tree.png
   :width: 100%

The clock tree of 20a's final database: clock nets as flight lines (grey on
the tree, blue behind gates, red into macro pins), buffers in black, gates
in green, the branches' tap, pin and cluster buffers in magenta, splits and
port-register buffers in orange, over the macros and the keep-out.

.. image:: 20_layout.png
   :width: 100%

The placement picture of the same database (``make picture``).

After the builds
================

Try t12, the tree stage alone at 4 threads on main's placement: the skid
gates' registers planned 20 ps after the clock mean (12 ps at FF), to clock
the gates later. The skid gates' required time moved 33 ps later at SS, but
the register near the mean from which the port budget counts moved from
382.2 to 400.3 ps, and the ``out*_ready`` paths read +34.2 ps against
t11's +35.8 ps (spread 70.2 ps at SS). It was not routed and is not in the
flow.
