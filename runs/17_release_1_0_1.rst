===================================================
17: two clean builds of f1c5bbc, release 1.0.1
===================================================

Runs 17a and 17b are ``make signoff NUM_CORES=8`` in two fresh clones of
commit ``f1c5bbc`` with empty build folders, side by side, the locked folder
beside each. 17a ran with ``SIGNOFF_FLAGS=--record``, and then ``signoff run
--release`` on both levels in the same clone.

.. list-table::
   :header-rows: 1

   * - run
     - ``tansy_ecc``
     - ``tansy_ecc_eco``
     - own checks
   * - 17a
     - ``SIGNOFF PASS tansy_ecc: 28 passed`` (record written)
     - ``SIGNOFF PASS tansy_ecc_eco: 29 passed``, frozen 8 of 8
     - reset, scan shift and targets passed on both levels
   * - 17b
     - ``SIGNOFF PASS tansy_ecc: 29 passed`` (against release 1.0's record)
     - ``SIGNOFF FAIL``, ``record`` only: ``eco_cells_changed`` 70 against
       release 1.0's 68; with 17a's record ``SIGNOFF PASS tansy_ecc_eco: 30 passed``
     - reset, scan shift and targets passed on both levels
   * - 17a, ``--release``
     - ``SIGNOFF PASS tansy_ecc: 29 passed``
     - ``SIGNOFF PASS tansy_ecc_eco: 30 passed``
     -
   * - 17b, ``--release`` with 17a's record
     - ``SIGNOFF PASS tansy_ecc: 29 passed``
     - ``SIGNOFF PASS tansy_ecc_eco: 30 passed``
     -

Stage by stage
==============

.. include:: 17_stage_table.rst

Every stage's database was equal in the two builds, the routed and closed
ones included. Run 13 found two outcomes of the route stage's incremental
global route on eight threads, and both builds fell the same way here, so
two equal builds show the flow's other stages repeat, not that the route
stage does.

What the tree stage did
=======================

.. code-block:: text

   port registers over 30.0 ps ahead of the mean at SS: 110, behind 12 BUFx4
   register clock pins over 70 ps at SS: 9, behind 2 BUFx8
   setup WNS -8.2 ps, TNS -18.1 ps (SS, func)
   hold WNS 5.7 ps at FF, 28.1 ps at SS (func), after 4242 hold buffers (147 of them on scan inputs)

The closure stage then found no clock pin over 70 ps at SS and split none.
Against runs 14 and 15:

.. list-table::
   :header-rows: 1

   * - figure (sign-off, frozen design)
     - 12c (release 1.0)
     - 14a
     - 17a
   * - setup, func, SS / TT / FF (ps)
     - +7.3 / +110.6 / +163.0
     - +20.4 / +124.2 / +176.3
     - +23.5 / +124.6 / +175.2
   * - hold, func, SS / TT / FF (ps)
     - +22.3 / +11.3 / +2.5
     - +22.6 / +16.5 / +7.3
     - +24.4 / +13.6 / +6.2
   * - port registers off the mean, SS (limit 47.05 ps)
     - 44.1
     - 47.97 (fail)
     - 28.1
   * - clock pin slew at TT (limit 60 ps)
     - 47.2
     - 46.8
     - 45.5
   * - hold buffers in the final netlist
     - 5,447
     - 5,041
     - 5,012
   * - placed cells, cell area
     - 49,569, 7,645.7 um2
     - 49,145, 7,612.4 um2
     - 49,137, 7,612.4 um2
   * - power, IR drop VDD / VSS
     - 125.2 mW, 1.53% / 1.38%
     - 125.0 mW, 1.53% / 1.38%
     - 125.0 mW, 1.51% / 1.39%

The change order
================

The ECO stage repaired its own nets as in run 14 and changed 70 cells (52
added, 18 removed, none moved, 0.14% of 49,137). Its final report:

.. code-block:: text

   electrical repair of the change order's nets: 88 nets estimated, 1 violations
     (slew on eco_1/Y: 374.53 against 320.00), 1 cells resized, 2 buffers added
   setup WNS 16.6 ps, TNS 0.0 ps (SS, func, extracted)
   hold WNS 6.2 ps at FF, 24.4 ps at SS
   violations left: none

17b ran against the record of release 1.0, in which the change order had
changed 68 cells, outside the record's 2%; its sign-off was run again with
17a's record in place, which is the record that landed.

Each ``make signoff`` took 1 h 45 min (6,304 and 6,277 s).
