=====================================================
18: hold cells and row clock buffers at the tree stage
=====================================================

Each try is the tree stage alone on the placed database of the release 1.0.1
flow (48,710 cells, 6,928.3 um2, the same figures as run 17), at 4 threads,
with ``hold_classes.tcl`` and ``clock_report.tcl`` on the result. Figures are
estimated from placement. None of the tries was routed.

Cause
=====

The resizer fixes every hold miss with one buffer, the one with the most
delay per area at the fast corner among the cells it may use. The platform
bars the fractional drives (``*xp*``), which takes the kit's hold cells
with them, so every hold buffer of release 1.0.1 is a ``BUFx2_ASAP7_75t_R``.
From the Liberty tables at the smallest load, a BUFx2 gives about 13 ps at
FF for 0.073 um2, and ``HB4xp67_ASAP7_75t_R`` about 34 ps for 0.102 um2
(67 ps at SS against 24 ps). A port register needs about 38 ps of added
delay at FF (run 16), which is five BUFx2 or two HB4.

Tries
=====

.. list-table::
   :header-rows: 1

   * - try
     - change
     - hold buffers
     - setup, SS (ps)
     - hold, FF (ps)
     - spread SS / FF (ps)
     - port registers off the mean, SS
     - standard-cell area (um2)
   * - s1
     - release 1.0.1's tree stage
     - 4,242 (BUFx2)
     - -8.2
     - +5.7
     - 97.6 / 65.7
     - 37.4
     - 7,549.8
   * - h1
     - s1, hold cells freed for the hold repair
     - 1,695 (HB4)
     - -10.7
     - +5.7
     - 97.6 / 65.7
     - 37.4
     - 7,413.5
   * - h3
     - s1, hold repair in two passes: hold cells where setup keeps 20 ps over
       the cell's delay, then BUFx2
     - 1,693 (HB4)
     - +2.2
     - +5.7
     - 97.6 / 65.7
     - 37.4
     - 7,413.3
   * - h2
     - h1, and each row gate (now ICGx2) drives a BUFx16f beside its five
       register files, with taps chosen for a lead of 55 ps at SS and 33 ps
       at FF
     - 1,936 (HB4)
     - -0.7
     - +5.7
     - 103.7 / 73.6
     - 58.6
     - 7,439.5

The standard-cell area counts every placed cell but the macros, taps
included, so it reads above the 7,612 um2 of sign-off's figure for run 17.

By class, hold buffers (endpoints):

.. list-table::
   :header-rows: 1

   * - class
     - s1
     - h1
     - h3
     - h2
   * - port registers
     - 3,189 (786)
     - 885 (786)
     - 885 (786)
     - 1,199 (797)
   * - scan inputs
     - 145 (123)
     - 94 (94)
     - 94 (94)
     - 96 (96)
   * - across two gated branches
     - 665 (443)
     - 509 (452)
     - 507 (450)
     - 543 (482)
   * - into macro pins
     - 243 (200)
     - 207 (201)
     - 207 (201)
     - 98 (98)
   * - total
     - 4,242
     - 1,695
     - 1,693
     - 1,936

In h1 a setup path of lane 0 (``d3_severity[1]`` to
``address_store.entry[0].waiting``) took three HB4 at 102 to 113 ps each at
SS and ended at -10.7 ps. The two passes of h3 keep the hold cells off such
paths, and the second pass then needed no BUFx2. Try h3 is now the tree
stage's hold repair (``flow/scripts/hold_repair.tcl``).

Try h2 puts the row clock buffers into the tree stage, as release 1.1 needs.
Its leads, SS and FF, ran from 26.3 to 67.2 ps and from 11.0 to 45.0 ps
against the planned 55 and 33, so three of the ten branches are more than
15 ps off at one corner. The branches hang on leaf nets of the register
tree, and their load moved port registers to 58.6 ps from the mean at SS,
over the 47.05 ps (5% of the period) that the port budgets allow.

Not done
========

The route and closure stages still repair hold with BUFx2, the closure
stage still adds the row clock buffers, and no try was routed. Next: a
buffer at each branch's tap so that its load stays off the leaf nets, the
same two passes at the route and closure stages and in the change order, then
a routed build.
