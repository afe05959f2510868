======================================================
06: a closure stage on the routed database (failed)
======================================================

We tried to fix run 04's last two timing items (hold -2.3 ps at FF and one
slew of 0.329 ns, both on lane 1's allocation inputs) with a scripted stage on
a copy of run 04's routed database: extraction, ``repair_design`` with a 10%
margin, ``repair_timing -hold`` with a 15 ps margin at both corners,
``detailed_placement`` of the new cells only, then incremental global routing
with the touched nets' wires destroyed and ``detailed_route`` (8 threads).

The repair itself worked on the estimate. ``repair_design`` found 15 slew
violations and added 15 buffers, and the hold repair found 536 endpoints under
its margin and added 526 buffers, 1% of the cells. Estimated hold at FF went
from +4.2 to +15.0 ps with no slew violation left, and the new cells moved by
at most 11.2 um.

Routing them did not finish in three tries:

.. list-table::
   :header-rows: 1

   * - try
     - what changed
     - result
   * - 1
     - extraction in the same session as the repair
     - about 1.9 million violations in the router's first pass, then a crash,
       because extraction rewrites the routed wires
   * - 2
     - extraction in a session of its own
     - 336 violations at 50% of the first pass, then DRT-1231 on two pins
   * - 3
     - the nets of the new cells' neighbours rerouted too
     - the same two pins, 5,703 violations at 30%

The two pins without an access point are the SE pins of
``lane0.slot_table.group[8].slot[7].state[0]`` and
``lane1.slot_table.group[7].slot[1].state[0]``, two untouched flops that the
new hold buffers crowd. The 15 ps margin was chosen because sign-off read the
worst hold path 6.5 ps worse than the flow, and it is what brought in 526
buffers for a 2.3 ps miss. The stage stays out of the flow until it routes.
Next we will try a margin of 8 to 10 ps, placement padding on the new cells,
and repair only of the endpoints that sign-off reports.
