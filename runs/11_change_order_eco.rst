==========================================
11: the change order as an ECO on run 10
==========================================

The change order (*tansy-ecc change order*) was applied by ``make
eco-final`` to run 10's signed-off database, on 8 threads, from a copy of that
database (``ECO_START``, ``ECO_START_SPEF`` and ``ECO_START_SYNTH`` pointed at
the copy) for the reason given under What went wrong.

The stage synthesized the patched RTL with the frozen settings, compared
22,590 endpoints of the two netlists (16,128 equal by structure, 6,452 proved
equal by Yosys) and found 10 changed: the four ``wdata_in[6]`` pins of column
4's register files and, in each lane, bit 261 of ``retire.output_word``,
``skid_0`` and ``skid_1``. No register was added.

.. list-table::
   :header-rows: 1

   * - figure
     - run 10
     - run 11
   * - setup WNS func SS / TT / FF
     - +11.5 / +112.9 / +164.9 ps
     - +10.0 / +112.4 / +165.2 ps
   * - hold WNS func SS / TT / FF
     - +32.7 / +17.3 / +3.0 ps
     - +32.1 / +17.3 / +2.9 ps
   * - static IR drop VDD / VSS
     - 1.48% / 1.40%
     - 1.48% / 1.40%
   * - power
     - 125.2 mW
     - 125.2 mW
   * - port registers from the clk_core mean, SS
     - 44.6 ps
     - 44.2 ps
   * - placed cells
     - 49,584
     - 49,616
   * - cells added, removed, moved
     - not applicable
     - 50, 18, 0 (0.14%, at most 2%)
   * - router markers, DRC, LVS
     - 0, pass, pass
     - 0, pass, pass

Sign-off
========

The ECO stage itself reported setup +14.9 ps at SS and hold +2.9 ps at FF
with extracted parasitics, 88 nets rerouted in 865 s, and 0 router markers
without a DRT-1231 retry. ``signoff run signoff/tansy_ecc_eco.toml -j 10
--record`` then gave ``SIGNOFF PASS tansy_ecc_eco: 28 passed``, with
``frozen`` passing 8 of 8 items against run 10's final database and the goal
``eco_cells_changed`` at 68 (at most 991). The patched bench passed its 12
runs, and coverage and mutants passed. Our own checks passed on the change
order: the four-state reset run on the patched RTL, the scan shift through the
eight chains of the ECO netlist, and the targets script on the ECO database.
``make views-tansy_ecc_eco`` then built the change order's views from the ECO
database, and the view check passed.

What went wrong
===============

A first ``make eco-final`` ran with ``NUM_CORES=4`` while the frozen build
had used 8. The thread count is one of the placement stage's settings, so
make placed the frozen design again and had started its clock tree before we
stopped it. The final database and the files signed off in run 10 were not
touched, but a placement redone at 8 threads then gave a clock-tree database
that was not byte for byte the earlier one, so the frozen chain could no
longer be trusted to stand still. We therefore ran the ECO from a copy of the
signed-off files. ``make signoff`` runs both levels with one thread count, so
it does not meet this, but a lone ``make eco-final`` must be given the frozen
build's ``NUM_CORES``. A first trial of the same stage on an earlier database
of run 10 (before the last closure fixes) took the same 50 added and 18
removed cells and routed with 0 markers.
