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

Sign-off
========

The whole sign-off command ran on this GDS in both modes at SS, TT and FF
(``build/signoff/tansy_ecc``, 10 threads, about 13 minutes). It passed 24
checks, among them gatesim (24 runs on both netlists), equiv and rtl, lvs,
drc, routing, grid, crossings, clocks, power and goals (68 GB/s, latency 7).
It failed these items, which now stand in ``signoff/pending``:

.. code-block:: text

   electrical  slew/func/SS: 1 pins over; worst lane1.taken_address[10]$_DFF_P_/D 0.3292 ns (at most 0.32)
   slack       hold/func/FF: -0.002327 ns (at least 0), sched1_alloc_addr[24] to lane1.taken_address[24]$_DFF_P_/D
   ir          drop/VDD: 15.085 % (at most 3), 95 mV at lane0.completion_buffer.bank[1].col[2].macro.macro (77.27, 75.024)
   ir          drop/VSS: 15.28 % (at most 3), 96.3 mV at lane1.completion_buffer.bank[1].col[1].macro.macro (169.175, 74.64)
   record      runs/signoff.csv has no row for tansy_ecc

The slew and hold items come from one place. Lane 1's allocation pins sit on
the west edge above the keep-out while its allocation register is in the east
half, so those nets cross lane 0, and the route stage's repair left one of
them 9 ps over the slew limit and another 2 ps short of hold at FF. Both are
small enough for a scripted closure stage on the routed database.

The IR drop is the real miss. The figures, read from the tool's voltage map:

- The drop starts at the feed points. Cells right beside an M9 source sit 30
  mV low, which is the resistance of the via stack from M9 down to the M1
  rails (V1 to V3 at 17.2 ohm a cut, and few cuts on the 0.12 um M5 straps).
- Along the straps it grows to 95 mV at mid-height, where the buffer macros
  are. Each 1.6 um M9 strap carries about 27 mA over 55 um.
- 165 of the 184 mW are the macros. The tool takes each register file's
  Liberty power (5.85 mW, from the platform's placeholder view) and adds the
  specification's 2 mW on top, where the specification takes 2 mW as the
  macro's whole power. The standard cells draw 19 mW.

Scaling the drop with the current, a macro at 2 mW would still leave about
5%, an estimate that no run has checked. The next grid needs wider M8 and
M9 straps, wider M5 and M6 straps with more cuts down to the rails, and
straps over the macros' supply pins at a finer pitch.

Not run here: the change order, which has no configuration yet.
