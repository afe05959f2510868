=======================================
03: first route, and what it showed
=======================================

This run took the RTL as it stood while the write-queue change of
``ea1be15`` was being written (the exact source was not recorded, and its
9,142 flops equal the frozen RTL's) through scan stitching, the clock tree, routing and GDS in a
build folder of its own (8 threads), then ran the sign-off command's layout
and timing groups on it.

Scan stitching gave eight chains of 1,142 flops each. Chain 0 starts with the
86 clk_csr flops and crosses to clk_core through one lockup latch. Every chain
length is even, so no chain inverts.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS at SS (ps)
     - hold WNS at FF (ps)
     - notes
   * - placement, chains stitched
     - +60.3
     - not run
     - 307 s
   * - clock tree, before repair
     - -97.9
     - -56.3
     - clock-gate enables after the tree's insertion delay
   * - clock tree, after repair
     - +4.6
     - +8.0
     - 10,225 hold buffers (+5.4% area)
   * - global route, after repair
     - +0.3
     - +7.3
     - no overflow, M3 the busiest layer at 42.6%
   * - detailed route, extracted
     - +17.5
     - +5.9
     - 0 DRC markers, 1,603 s

The clock tree came to 1,184 buffers, with a clk_core insertion delay of 362 ps
(62 ps spread) and the port registers within 31 ps of the mean at SS, against
the specification's 47 ps. The sign-off run passed placement, macros,
structure, crossings, electrical, parasitics, corners, clocks, constrained,
exceptions and slack in both modes at every corner, once a hold exception on
the register-port crossing was added for shift mode. It failed two items:

.. code-block:: text

   grid     connected/VSS fail 205 pins and shapes are cut off:
            PHY_EDGE_ROW_164_1_Left_1272/VSS, hold9225/VSS, FILLER_164_7/VSS, ...
   routing  shorts fail 44 shorts: VDD to the obstruction of
            lane0.address_store.sram.macro on M2 at 14.625 48.870 um, ...

Both had one cause. Taps were inserted in the placement stage, and that is
where the rows were cut around the macros. The power grid had been built one
stage earlier on the uncut rows, so its M2 followpin rails ran under all 22
macros (5,602 rail pieces over a macro), and a row fragment between the
keep-out and lane 0's address macro kept cells whose VSS rail had no via next
to the keep-out's obstruction. The fix moves the taps and the row cutting into
the floorplan stage, before the grid, and cuts rows within the 2 um macro
halo of the keep-out as well. The rebuilt grid has no rail over a macro.

Two weaknesses were left for later. About 4,800 of the hold buffers drive SI
pins directly, because the chains are ordered by location only and hop
between clock-gate branches of different latency. The macros' clock pins hang
from the nearest register leaf, so they are clocked between 128 ps early and
38 ps late against the flops. Timing is met with both.
