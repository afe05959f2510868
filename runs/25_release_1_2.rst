============================================
25: two clean builds of 47f9370, release 1.2
============================================

Runs 25a and 25b are ``make signoff NUM_CORES=8`` in two fresh clones of
commit ``47f9370`` with empty build folders, side by side. Each builds the
three levels from RTL to GDS in order: the frozen design with its spare
cells, change order 1 as an ECO on its final database, and change order 2
as a metal-only ECO on change order 1's final database. Each then runs our
own checks and the ``signoff`` command on every level. 25a ran with
``SIGNOFF_FLAGS=--record``. ``signoff run --release`` then ran on every
level in each clone, 25b's against 25a's record. The commit holds the files
of run 24b (``8d56116``) and later records and documents only.

The locked folder was not beside the clones when the builds started, so
the first level's sign-off in both builds reads the lock check as not
applicable. It was put beside them before the change orders' sign-off, and
the lock check passed on both change order levels and in every
``--release`` run.

.. list-table::
   :header-rows: 1

   * - run
     - ``tansy_ecc``
     - ``tansy_ecc_eco``
     - ``tansy_ecc_metal_eco``
     - own checks
   * - 25a
     - ``SIGNOFF PASS tansy_ecc: 27 passed`` (record written; lock not
       applicable)
     - ``SIGNOFF PASS tansy_ecc_eco: 29 passed`` (record written)
     - ``SIGNOFF PASS tansy_ecc_metal_eco: 29 passed`` (record written)
     - reset, scan shift, targets and spares passed on all three levels;
       metal compare and metal XOR passed
   * - 25b
     - ``SIGNOFF PASS tansy_ecc: 28 passed`` (record checked against the
       committed record; lock not applicable)
     - ``SIGNOFF PASS tansy_ecc_eco: 30 passed`` (the same)
     - ``SIGNOFF PASS tansy_ecc_metal_eco: 30 passed`` (the same)
     - the same as 25a
   * - 25a, ``--release``
     - ``SIGNOFF PASS tansy_ecc: 29 passed``
     - ``SIGNOFF PASS tansy_ecc_eco: 30 passed``
     - ``SIGNOFF PASS tansy_ecc_metal_eco: 30 passed``
     -
   * - 25b, ``--release`` with 25a's record
     - ``SIGNOFF PASS tansy_ecc: 29 passed``
     - ``SIGNOFF PASS tansy_ecc_eco: 30 passed``
     - ``SIGNOFF PASS tansy_ecc_metal_eco: 30 passed``
     -

Each build took about 1 h 58 min (7,051 s and 6,996 s), beside each other.
The ``--release`` runs took ``-j 4`` each. The first try of 25a's
metal-only level ran beside three others and was stopped by the machine's
out-of-memory killer after its ``grid`` check, with no verdict; it was run
again with two others beside it and passed, and the table shows that run.
The first sign-off of 25b checked the first two levels against release
1.1.1's record rows and the metal-only level against run 24b's, which were
the rows in the commit.

``make views-tansy_ecc_metal_eco NUM_CORES=8`` in 25b's clone then built
the metal-only level's hand-off views (GDS, netlist, LEF, SPEF and Liberty
for SS, TT and FF, one corner to a session, and SDC for both modes), and
their Liberty check passed::

    west   clk_core clk-to-out    704.4    498.2    382.6
    north  clk_core clk-to-out    581.2    419.7    329.4
    east   clk_csr  clk-to-out    349.3    247.7    190.1
    PASS: SS, TT and FF models read, with setup, hold and clock-to-output arcs at every port group

Stage by stage
==============

.. include:: 25_stage_table.rst

The table is written by ``flow/scripts/stage_table.py`` from the two
clones; its hashes are of each stage's database with the clone's path
replaced by a fixed name.

As in runs 20 and 23, the route and closure databases differ in their
bytes between the builds, while every report figure agrees and the final
DEF of each level is equal. The final DEF and SPEF of all three levels
were equal between 25a, 25b and run 24b (apart from their date lines), and
so were the GDS files once their date fields were set aside. Both builds
needed two detailed-route tries at the closure stage (DRT-1231 on one pin
in the first).

The metal-only stage ran its hand mapping table (``eco/metal/spares.tsv``)
on both clean builds without a stop: every pin and net that the table names
exists in the clean builds' change order database, no spare that it takes
was in use, and no touched net had wiring from V5 up. Its reports equal run
24b's:

::

    cells added 0, removed 0, moved 0, resized 0
    spare cells taken: 44
    pins rewired outside the spares: 11
    nets touched (old wiring removed, to be routed on M1 to M5): 85
    metal compare: PASS
    metal xor: PASS

    cells added 0, removed 0, moved 0, resized 0 against the change order's final database
    spare cells in use: 44
    setup WNS 21.5 ps, TNS 0.0 ps (SS, func, extracted)
    hold WNS 7.0 ps at FF, 26.4 ps at SS

Sign-off figures
================

From 25a's sign-off reports. They equal run 24b's, whose record has the
per-level detail and the comparison with release 1.1.1; the clock study,
power by group and the layout picture of run 24b stand for this release,
since the databases are the same.

.. list-table::
   :header-rows: 1

   * - figure
     - ``tansy_ecc``
     - ``tansy_ecc_eco``
     - ``tansy_ecc_metal_eco``
   * - setup, func, SS / TT / FF
     - +34.3 / +137.7 / +191.9 ps
     - +33.1 / +140.2 / +191.9 ps
     - +21.5 / +137.7 / +191.9 ps
   * - hold, func, SS / TT / FF
     - +25.5 / +15.2 / +7.0 ps
     - +25.7 / +16.7 / +7.0 ps
     - +26.5 / +15.2 / +7.0 ps
   * - setup, shift, SS
     - +4.762 ns
     - +4.762 ns
     - +4.762 ns
   * - worst setup path at SS
     - ``lane0.retire.output_valid`` to ``lane0.slot_table.ready_flag``
     - ``lane0.retire.skid_count[1]`` to ``lane0.slot_table.ready_flag``
     - ``csr_bridge.command_address[5]`` to ``lane1.counters.log_gate.icg``
   * - port registers from the clock mean, SS (at most 47.05 ps)
     - 23.6 ps
     - 23.7 ps
     - 23.7 ps
   * - clock pin slew at TT (at most 60 ps)
     - 48.2 ps, ``spare_005_flop/CLK``
     - 48.2 ps
     - 48.5 ps
   * - IR drop, VDD / VSS
     - 1.43 / 1.43%
     - 1.43 / 1.43%
     - 1.43 / 1.43%
   * - power on the sustained workload
     - 124.1 mW
     - 124.1 mW
     - 123.9 mW
   * - cells synthesized, standard-cell area
     - 40,063, 7,532.9 um2
     - 39,688, 7,535.8 um2
     - 39,761 (for equivalence), 7,535.8 um2
   * - change
     -
     - 70 cells (52 added, 18 removed), 0.15%
     - 0 added, removed, moved or resized; 44 spares taken, 11 pins
       rewired, 85 nets rerouted on M2 to M5
   * - ``frozen``, ``equiv``, ``goals``
     -
     - 8 of 8, 6 of 6, 4 of 4
     - 16 of 16, 6 of 6, 4 of 4

25c: the routed correlation taken again, as a study
===================================================

Not part of the release. In a worktree of ``47f9370`` that took 25a's
placement database, ``flow/scripts/clock_correlation.tcl`` measured the
correlation again on 25a's final database and SPEF, and the flow was run
from the tree stage (``make final NUM_CORES=8``).

- The tree stage hung five of the sixteen macro branches on other taps
  than in 25a, all five onto taps that 25a had not measured (planned with
  the median guess). Lane 1's bank 1 write branch moved to a tap 146 um
  away and was planned 29 ps off its lead already at the tree stage.
- Setup after the route stage's repair: +35.4 ps (25a +33.4). The closure
  stage then stopped on its own check at -2.2 ps of setup at SS (12 cells
  changed), so no final database was made.
- Macro clock pins on the closure stage's stopped database and its
  extracted SPEF (``flow/scripts/macro_clock_pins.tcl``): 13 of 42 pins
  more than 15 ps from their planned lead at SS, worst -31.4 ps (lane 1
  bank 1 column 0 write), and 3 at FF, worst -18.4 ps, against 15 and 3
  (worst -38.0 and -25.6 ps) in the release. The same fifteen pins stay
  furthest off, each 4 to 10 ps nearer.

As in run 22d, a correlation measured on one build moves the taps that
the tree stage picks in the next, and the pins whose branches move land on
unmeasured taps. The correlation is not landed: it would change the base
for a few picoseconds and stopped the closure stage. Taps that route as
estimated (a fixed layer or a non-default rule on the tap nets), or a tree
stage that keeps each branch's tap once measured, are the untried next
steps.
