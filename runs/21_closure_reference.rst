===============================================================
21: the closure stage reads its constraints with the parasitics
===============================================================

Run 20 found the closure stage reading the ``out*_ready`` paths 19 ps
kinder than sign-off, because it read the constraints before the extracted
parasitics and so counted the port budgets from another register near the
clock mean. The closure stage now reads the constraints again once the
extracted parasitics are in.

This run is the changed closure stage alone, at 8 threads, on run 20a's
routed database, then the final stage and ``signoff run --only slack`` on
its result in 20b's clone. Nothing else of the sign-off was run, and the
change order was not built on it.

.. list-table::
   :header-rows: 1

   * - figure
     - 20a (release 1.1)
     - run 21
   * - closure stage, setup WNS at SS before repair
     - +30.6 ps
     - +11.6 ps
   * - closure stage, setup WNS at SS after repair
     - +30.6 ps
     - +22.2 ps
   * - closure stage, hold WNS at FF after repair
     - +7.4 ps
     - +8.3 ps
   * - cells changed or added by the closure stage (hold buffers)
     - 17 (12)
     - 8 (1)
   * - sign-off setup, func, SS
     - +11.6 ps
     - +24.4 ps
   * - sign-off hold, func, worst corner
     - +8.3 ps
     - +8.3 ps

With the right reference, the closure stage's setup repair found the two
skid-gate paths of lane 0 below its 20 ps margin and fixed them with two
threshold-voltage swaps:

.. code-block:: text

   [INFO RSZ-0094] Found 2 endpoints with setup violations.
        0* | ... |   11.647 | ... | lane0.retire.skid_gate_0.icg/ENA
     final | ... |   22.226 | ... | lane1.taken_gate.icg/ENA
   [INFO RSZ-0051] Resized 2 instances: 0 up, 0 up match, 0 down, 2 VT

Sign-off's worst setup paths at SS are then ``sched1_alloc_valid`` into
``lane1.taken_gate.icg`` (+24.4 ps) and ``out1_ready`` into lane 1's skid
gates (+29.5 ps). The closure stage's report showed 0 router markers and the
clock network's 1,783 cells unchanged.

Not done: the route and tree stages read their constraints the same way
before their parasitics and were not changed, and no clean build of the
change has been made, so it is not released.
