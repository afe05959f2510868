==================================================
26: the block's grid ends at M7, release 1.3
==================================================

The statement of work gives the block the layers up to M7 and leaves M8
and M9 to the chip grid. Release 1.2 put 2 um straps of both supplies on M8
and M9 at a 6 um pitch over the whole outline, with M8 turned north to
south, so a chip grid that runs M8 east to west had to stop at every
instance. That grid came from run 07, where the block was fed only at the
ends of its M9 straps on the north and south edges, and most of the drop
lay along M9 on its way to mid-die.

We took the M8 and M9 straps and the V7 and V8 arrays out of
``flow/scripts/pdn.tcl`` and made the M7 straps, 0.288 um wide with one
strap of each supply every 6.0 um, the block's supply pins. Everything from
M1 to M7 is as in release 1.2. The chip's east-west M8 straps now land on
the M7 pins wherever they cross them, so the block is fed over its whole
area rather than from two edges. ``flow/scripts/power_sources.py`` puts a
feed point at each crossing of an M7 strap with a chip M8 strap of its net,
taking one strap of each supply every 10.8 um (two M6 pitches), which the
integration notes now ask of the chip. Current then runs at most 5.4 um
along M7 before it turns down into M6.

The 3% limit now covers the block and the chip grid together. The block
takes 2% of it, which a goal on ``ir_drop_pct`` holds in each level's
sign-off configuration, and the chip grid gets 1% (*tansy-ecc
specification*, section Power grid).

Checks before the build
=======================

``flow/check_floorplan.tcl``, which CI runs on the placed database, now
also fails on any supply wire, via or pin above M7. On release 1.2's placed
database (a worktree of ``47f9370``, ``make place NUM_CORES=4`` and the new
check) it fails::

    FAIL supply wires, vias and pins up to M7: above M7: VDD M9 76, VDD M8 76, VSS M9 76, VSS M8 76, VSS pin M9 38, VDD pin M9 38
    12 passed, 1 failed

On the new grid it passes with 13 checks. The placement of the new grid
is that of release 1.2: a hash of every instance's name, master, place and
orientation is the same in both placed databases.

Before the build we compared the two grids on that placement with
``analyze_power_grid``: the platform's resistances per unit length taken at
minimum width as sheet resistances, the platform's via resistances, each
register file at 4.9 mW and each address macro at 4.0 mW (run 07's gated
figures) and 18 mW of standard cells spread by area. That estimate reads
far above the sign-off tool's (33.5 mV median drop on VDD for release 1.2's
grid, which signs off at 1.43% worst), so only its comparison was used.
Every percentile of the drop fell with the chip's M8 at 10.8 um (median
20.4 mV, 99th percentile 138.9 mV, against 33.5 and 157.3 mV), and at
21.6 um it was no better than release 1.2's grid (35.5 and 152.6 mV), so
the feed points take the 10.8 um pitch. The script was a study and is not
committed.

Clean builds
============

Runs 26a and 26b are ``make signoff NUM_CORES=8`` in two fresh clones of
``b0520ab`` with empty build folders, side by side, 26a with
``SIGNOFF_FLAGS=--record``. Each built the three levels from RTL to GDS:
the frozen design, change order 1 as an ECO on its final database, and
change order 2 as a metal-only ECO on change order 1's final database. Each
then ran our own checks and the ``signoff`` command on every level.
``signoff run --release`` then ran on every level in each clone, 26b's
against 26a's record. Release 1.3 is commit ``0f2fe4a``, which adds this
record, 26a's ``runs/signoff.csv`` and the documents to ``b0520ab``.

.. list-table::
   :header-rows: 1

   * - run
     - ``tansy_ecc``
     - ``tansy_ecc_eco``
     - ``tansy_ecc_metal_eco``
     - own checks
   * - 26a
     - ``SIGNOFF PASS tansy_ecc: 28 passed`` (record written)
     - ``SIGNOFF PASS tansy_ecc_eco: 29 passed`` (record written)
     - ``SIGNOFF PASS tansy_ecc_metal_eco: 29 passed`` (record written)
     - reset, scan shift, targets and spares passed on all three levels;
       metal compare and metal XOR passed
   * - 26b
     - ``SIGNOFF PASS tansy_ecc: 29 passed`` (against release 1.2's
       record in the commit)
     - ``SIGNOFF PASS tansy_ecc_eco: 30 passed`` (the same)
     - ``SIGNOFF PASS tansy_ecc_metal_eco: 30 passed`` (the same)
     - the same as 26a
   * - 26a, ``--release``
     - ``SIGNOFF PASS tansy_ecc: 29 passed``
     - ``SIGNOFF PASS tansy_ecc_eco: 30 passed``
     - ``SIGNOFF PASS tansy_ecc_metal_eco: 30 passed``
     -
   * - 26b, ``--release`` with 26a's record
     - ``SIGNOFF PASS tansy_ecc: 29 passed``
     - ``SIGNOFF PASS tansy_ecc_eco: 30 passed``
     - ``SIGNOFF PASS tansy_ecc_metal_eco: 30 passed``
     -

The builds took 7,745 s and 7,699 s beside each other. The ``--release``
runs took ``-j 4`` each, three at a time. The lock check passed on every
level.

``make views`` in 26a's clone then built the hand-off views of all three
levels (875 s). Each LEF has the 38 M7 straps of each supply as its
``VDD`` and ``VSS`` pins and nothing on M8 or M9, and its M7 obstruction
leaves the straps and the keep-out open. The Liberty check passed on every
level; the metal-only level's reads::

    west   clk_core clk-to-out    704.6    498.4    382.8
    north  clk_core clk-to-out    581.1    419.6    329.4
    east   clk_csr  clk-to-out    348.3    247.0    189.5
    PASS: SS, TT and FF models read, with setup, hold and clock-to-output arcs at every port group

The metal-only stage ran its hand mapping table (``eco/metal/spares.tsv``)
on the new change order databases of both builds without a stop. Its
reports equal release 1.2's apart from the timing::

    cells added 0, removed 0, moved 0, resized 0
    spare cells taken: 44
    pins rewired outside the spares: 11
    nets touched (old wiring removed, to be routed on M1 to M5): 85
    components 273319 equal 273319, specialnets equal, wiring elements on V5 or above 12053, block vias added 0
    metal compare: PASS
    metal xor: PASS
    setup WNS 21.8 ps, TNS 0.0 ps (SS, func, extracted)

Stage by stage
==============

.. include:: 26_stage_table.rst

The table is written by ``flow/scripts/stage_table.py`` from the two
clones. As in runs 20, 23 and 25, the route and closure databases differ in
their bytes between the builds while every report figure agrees. The final
DEF, SPEF and GDS (date fields aside) of all three levels are equal in 26a
and 26b.

From the same placement as release 1.2, the tree stage gave the same
figures (+7.4 ps setup, 1,592 hold buffers) and the route stage the same
(+33.4 ps after repair, 0 markers). The closure stage started from +19.0
instead of +19.3 ps and ended at +38.1 instead of +34.3 ps with 21 hold
buffers instead of 14, so the final databases differ from release 1.2's by
seven cells.

Before and after
================

Release 1.2 is run 25a; release 1.3 is run 26a, the frozen design unless
a level is named. Sign-off figures.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 (25a)
     - release 1.3 (26a)
   * - block supply layers
     - M1 to M9
     - M1 to M7
   * - M8 and M9
     - 2.0 um straps of each supply at 6.0 um, north to south
     - nothing
   * - supply pins
     - M9 straps (38 of each supply), M8 added in the LEF
     - M7 straps (38 of each supply)
   * - IR feed points, VDD / VSS
     - 76 / 76, both ends of each M9 strap
     - 383 / 348, chip M8 crossings at 10.8 um
   * - IR drop, VDD / VSS
     - 1.43 / 1.43%
     - 0.83 / 0.80% (5.21 / 5.04 mV), against a block share of 2%
   * - worst drop at
     -
     - ``clkbuf_macro_2_4`` (103.5, 56.4) on VDD
   * - setup, func, SS / TT / FF
     - +34.3 / +137.7 / +191.9 ps
     - +38.1 / +137.9 / +192.0 ps
   * - hold, func, SS / TT / FF
     - +25.5 / +15.2 / +7.0 ps
     - +29.1 / +16.5 / +7.3 ps
   * - port registers from the clock mean, SS, worse of func and shift
     - 23.6 ps
     - 24.9 ps (shift), with func at 23.6 ps
   * - clock pin slew at TT
     - 48.2 ps
     - 48.1 ps
   * - power
     - 124.1 mW
     - 124.0 mW
   * - signal wire length
     - 410,771 um
     - 410,816 um (9,466 um on M7)
   * - placed cells, area
     - 46,972, 7,532.9 um2
     - 46,979, 7,533.6 um2
   * - hold buffers (ports, scan, across gates, into macros)
     - 1,605 (871, 115, 617, 2)
     - 1,612 (878, 115, 617, 2)
   * - macro clock pins over 15 ps from plan, SS / FF
     - 15 / 3 of 42 (worst -38.0 / -25.6 ps)
     - 15 / 4 of 42 (worst -38.5 / -26.0 ps, lane 1 bank 1 col 0 wclk)
   * - change order 1: setup at SS, cells changed
     - +33.1 ps, 70
     - +38.1 ps, 70 (52 added, 18 removed)
   * - change order 2: setup at SS, cells changed
     - +21.5 ps, 0
     - +21.8 ps, 0 (44 spares taken)

The worst drop sits at a clock buffer by the lane 0 register files, where
the macros draw most of the block's current. The hold buffer and macro pin
figures come from ``make clock-study`` in 26a's clone.

Not checked
===========

The chip grid's own drop from its bumps to the M7 pins is not analysed
here; the 1% for it is a budget. The analysis assumes the chip's M8 at
exactly the stated rows. A chip grid at another offset or a denser pitch
lands elsewhere on the same straps, and a sparser one is not covered. The
grid change had no review of its own beyond these checks.
