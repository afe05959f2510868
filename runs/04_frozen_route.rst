==========================================
04: the frozen RTL routed, and sign-off
==========================================

The frozen RTL (``ea1be15``) went through every stage in ``build/flow``
(``make gds``, 8 threads), with the taps and row cutting moved ahead of the
power grid after run `03_first_route <03_first_route.rst>`_. The whole sign-off command then
ran on the result in both modes (``make signoff`` without the rebuild, 10
threads).

Synthesis gave 39,995 cells and 9,142 flops, and the floorplan came to
232.20 x 116.10 um with a 46.44 um keep-out at 51.92% starting utilization.
The rebuilt grid has no followpin rail over a macro.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS at SS (ps)
     - hold WNS at FF (ps)
     - notes
   * - placement, chains stitched
     - +60.3
     - not run
     - 8 chains of 1,142 flops, 348 s
   * - clock tree, after repair
     - +2.9
     - +7.3
     - 1,179 clock buffers, 10,467 hold buffers, 263 s
   * - global route, after repair
     - -12.9
     - +4.3
     - no overflow, M3 the busiest layer at 43.5%
   * - detailed route, extracted
     - +7.7
     - +4.2
     - 0 DRC markers, 2,016 s for the stage

Global route cost 36 ps against the clock-tree estimate, and the repair at
global route left 13 ps, which detailed routing and extraction gave back.
The final database has 54,420 cells (fill, taps and macros aside) with
7,971 um2 of cell area.

The clock tree measured with extracted parasitics:

.. code-block:: text

   clock     corner   regs    mean     min     max  spread  ports     min     max     off  of period
   clk_core  slow   9052   359.3   318.5   390.4    71.9   1497   318.5   386.3    40.8   4.3%
   clk_core  fast   9052   210.3   182.9   229.3    46.5   1497   182.9   226.6    27.4   2.9%
   clk_csr   slow     91   188.8   178.3   194.7    16.4     79   178.9   192.3     9.9   0.2%

The scan shift simulation (``make check-scan``) flushed its patterns through
all eight chains of the final netlist and found each 1,142 flops long, none
inverted, as the chain file lists.

.. image:: 04_route.png
   :width: 100%
