=======================================================================
24: spare cells in the frozen design, and change order 2 in metal alone
=======================================================================

Release 1.2 puts spare cells into the frozen design's base and makes the
first-error log (change order 2) as a metal-only ECO on change order 1's
final database. Run 24 is the first build with spares, in main's build
folder, and run 24b restarts it from run 24's tree-stage database in a
worktree with the route stage's setup target raised. Both ran with
``NUM_CORES=8``.

24: spare groups
================

The placement stage puts the groups in between global and detailed
placement (``flow/scripts/spares.tcl``, plan in the specification, section
Spare cells). The first tries taught three things, each seen in the spare
check of the placed database (``tests/spares.sh``):

- Groups one row tall did not fit the 3.9 um row segments in the channels
  between the macros, and the grid did not converge. Groups are laid out in
  four rows of at most 2.0 um.
- A west pin 6 um from lane 0's address macro halo had no legal place within
  15 um while the pin band was planned 4 um wide, and the port buffers
  placed later at the pins were 16.4 um from any group. The pins now count
  as cells in the cover step, and the band is planned at 3.5 um against the
  check's 2 um.
- Detailed placement pushed 18 spare cells up to 1.2 um into the south pin
  band. Planning the band 1.5 um wider cured it, and spares are ``FIRM``
  from then on.

The placement stage's report (``4_place_spares.txt``) and the check:

::

    spare groups: 78 (52 on the 21.0 um grid, 26 added for cover), 2 with a clk_csr flop
    spare cells: 1248, 133.1 um2 (16 a group, in 4 rows of at most 2.0 um)
    furthest logic cell or pin from a group: 13.97 um (planned within 14.0 um, for a reach of 15.0 um)

    PASS spare_area_pct 1.96 (1.0 to 2.0 of 6805.4 um2 of standard cells)
    PASS spare_reach_um 14.25 (<= 15.0 from every logic cell, worst place3000)
    PASS spares_misplaced 0 (none in the keep-out, a 2.0 um macro halo or the 2.0 um pin band)
    PASS spare_flops_stray 0 (every spare flop on a chain and on an ungated trunk; 76 on clk_core, 2 on clk_csr)

``tests/spares.sh --self-test`` damages a copy of the placed database (six
groups removed, a cell missing, an input off its tie, a gate without
``dont_touch``, a taken gate, a cell on a halo, a flop off its chain) and
sees each of the seven checks fail.

24: closure, and the setup it lost
==================================

The first closure stage ended at -85.2 ps at SS with 13 slew violations.
Its setup repair had cloned a BUFx24 with 67 loads twice, and the clones'
input net, routed again with every other cell locked, came out at 337 ps of
slew. Commit ``1963305`` repairs setup in the closure stage without gate
cloning. The closure stage then ended at +0.3 ps, and change order 1 at
-7.7 ps, which stopped its stage.

The worst path was the one that bound release 1.1.1, lane 0's skid count
into the slot table's ready flag, now 58 ps longer in its data: the spares
moved the placement, and repair at placement built another buffer tree for
the 65-load select net. The route stage had repaired it to +21.0 ps at
global route, and extraction read -0.7 ps.

24b: route stage repair 15 ps above its margin
==============================================

Commit ``4105267`` lets the route stage's setup repair aim at the margin
plus 15 ps, with hold repair still guarding the margin of 20 ps.

.. list-table::
   :header-rows: 1

   * - stage, setup WNS at SS / hold WNS at FF
     - 24
     - 24b
   * - tree stage
     - +7.4 / +13.9 ps, 1,592 hold buffers
     - (same database)
   * - route, after global route
     - -33.2 ps
     - -33.2 ps
   * - route, after repair (global-route parasitics)
     - +21.0 / +10.0 ps
     - +33.4 / +10.0 ps
   * - closure, extracted, before / after repair
     - -0.7 / +0.3 ps
     - +19.3 / +34.3 ps
   * - final, cells and area
     - 46,954, 7,530.8 um2
     - 46,972, 7,532.9 um2
   * - change order 1, final
     - -7.7 ps (stage stopped)
     - +33.1 / +7.0 ps, 70 cells changed (0.15%)

24b: sign-off of the frozen design
==================================

``signoff run signoff/tansy_ecc.toml`` in the worktree:

::

    SIGNOFF PASS tansy_ecc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - figure
     - 24b
     - release 1.1.1 (23a)
   * - setup, func, SS / TT / FF
     - +34.3 / +137.7 / +191.9 ps
     - +25.6 / +130.6 / +182.5 ps
   * - hold, func, SS / TT / FF
     - +25.5 / +15.2 / +7.0 ps
     - +31.1 / +19.2 / +8.7 ps
   * - setup, shift, SS
     - +4.762 ns
     - +4.761 ns
   * - port registers from the clock mean, SS
     - 23.6 ps
     - 29.0 ps
   * - clock spread at the clk_core registers, SS / FF
     - 68.9 / 43.1 ps
     - 82.2 / 59.8 ps
   * - hold buffers (ports, scan, across gates, into macros)
     - 1,605 (871, 115, 617, 2)
     - 1,762 (1,177, 115, 467, 3)
   * - macro clock pins over 15 ps from plan, SS / FF
     - 15 / 3 of 42 (worst -38.0 / -25.6 ps, lane 1 bank 1 col 0 wclk)
     - 7 / 3 of 42
   * - power
     - 124.1 mW
     - 123.8 mW
   * - standard-cell area, cells
     - 7,532.9 um2, 46,972
     - 7,406.9 um2, 45,820
   * - of which spares
     - 133.1 um2 (1.78% of 7,459.5 um2 counted by the spare check), 1,248 cells
     - none
   * - IR drop, VDD / VSS
     - 1.43 / 1.43%
     - 1.42 / 1.42%

The macro clock pins are further from their plan than in 1.1.1, because
the routed correlation that the tree stage plans with
(``flow/clock_correlation.tcl``) was measured on release 1.1's placement,
and the spares moved the registers and the taps.

Our own checks on the frozen design passed: the four-state reset run, the
shift of all eight chains (1,151 to 1,152 flops), the targets and the spare
check of the final database.

The spare check first failed on the final database with four spare flops
read as taken: their chain links have long-wire buffers from placement's
repair. The checks now follow a flop's QN through buffers to the next SI
(``311c69a``).

24b: sign-off of change order 1
===============================

Change order 1 rebuilt on the new base with its function unchanged:
52 cells added and 18 removed (70, 0.15%), setup +33.1 ps at SS and hold
+7.0 ps at FF in its own final report. Its first build wiped the spares'
``dont_touch``, because the stage cleared every flag that it had set for
its repair; it now restores only its own (``fc6b329``), and the spare check
of its database passes with every spare unused and in place.

::

    SIGNOFF PASS tansy_ecc_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Setup +33.1 / +140.2 / +191.9 ps at SS / TT / FF, hold +25.7 / +16.7 /
+7.0 ps, power 124.1 mW, 7,535.8 um2, ``eco_cells_changed`` = 70. Our own
checks passed (reset run, shift of the eight chains, targets, spares).

24b: change order 2 as a metal-only ECO
=======================================

``make metal-final`` on change order 1's final database. The mapping table
(``eco/metal/spares.tsv``, one row a pin) takes 44 spare cells in nine
groups and rewires 11 pins of existing cells:

::

    cells added 0, removed 0, moved 0, resized 0
    pins rewired outside the spares: 11
    nets touched (old wiring removed, to be routed on M1 to M5): 85

    touched nets 85, routed 85, unrouted 0, with wiring from V5 up 0
    held nets 47584 with 1073290 shapes (82396 patches)
    detailed route markers: 0
    antenna violations on 0 nets (check_antennas)
    runtime 226 s

    nets 47671, touched 85, rerouted 85, untouched equal 47586
    components 273333 equal 273333, specialnets equal, wiring elements on V5 or above 12043, block vias added 0
    metal compare: PASS

    metal xor: PASS   (differences on M1, V1, M2, V2, M3, V3, M4, V4 and M5 only)

The change needs new masks for M1 to M5 and V1 to V4, and none for the base
layers, V5 or above.

The table took five rounds, each judged on the stage's own reports or on sign-off:

.. list-table::
   :header-rows: 1

   * - round
     - database
     - what the stage found
     - fix
   * - 1
     - run 24's change order
     - three taps (the shared ``read_index == 8`` decode, its copy by the
       read mux, lane 1's ``d3_valid``) have wiring on M6, and the edit
       stopped
     - taps on copies routed on M5 and below
   * - 2
     - run 24's change order
     - the re-arm path into lane 0's log gate at -81.4 ps: the decode's
       copy was a BUFx2 at x = 152 um with 11 loads (176 ps of slew), and
       the re-arm crossed 120 um to lane 0 before its AND
     - a local ``read_index == 8`` decode beside the bridge's address
       decoders, the re-arm ANDed into lane 0's clear at the bridge so that
       it rides the existing clear buffers, and CLEAR alone sent to
       ``clear_seen`` on a buffered net of its own; spare paths then +9.2 ps
   * - 3
     - run 24b's change order
     - ``spare_013_flop``'s chain link has wiring on M6 there
     - lane 1's overrun on ``spare_005_flop``
   * - 4
     - run 24b's change order
     - the level's worst path +8.4 ps: lane 1's class tap hung 34 um of
       wire on an OAI21x1 that also feeds lane 1's address store enables
     - that NAND2 in the group by the class decode; worst +21.5 ps
   * - 5
     - run 24b's change order
     - sign-off's ``frozen`` check read one cell added
       (``metal_cells_changed`` = 1, goal 0): ``spare_017_tie_high``, whose
       output had no net at the start, is written in the start's netlist
       with no connection at all, and counts as new once it drives a net
     - ID bit 8's constant one from ``spare_017_inv_0``, whose input is on
       the group's tie-low already

The final stage's reports, round 5:

::

    cells added 0, removed 0, moved 0, resized 0 against the change order's final database
    spare cells in use: 44
    setup WNS 21.5 ps, TNS 0.0 ps (SS, func, extracted)
    hold WNS 7.0 ps at FF, 26.4 ps at SS
    violations left: none

    worst setup through a spare (SS): +21.5 ps, csr_bridge.command_address[5] -> lane1.counters.log_gate.icg
    worst hold through a spare (FF):  +17.6 ps, lane0.counters.last_status[31] -> spare_011_flop

Round 4's report read "spare cells in use: 47", counting four free spare
flops whose chain links have buffers; commit ``88cb1ca`` fixed the count,
and round 5 reads 44, the table's gates and flops.

No spare buffer or hold cell was needed for slew, capacitance or hold
beyond the two BUFx4 that carry the overrun flops' QN to the read mux and
the one that carries lane 0's plain CLEAR west.

24b: sign-off of change order 2
===============================

``signoff run signoff/tansy_ecc_metal_eco.toml --record`` (the level had no
row in ``runs/signoff.csv`` yet, so its first run wrote one; release 1.2's
builds will record again):

::

    PASS  frozen       16 of 16 items passed
    PASS  equiv        6 of 6 items passed
    PASS  goals        4 of 4 items passed
    SIGNOFF PASS tansy_ecc_metal_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The ``frozen`` check holds the outline, pins, pin order, ports, base layers
(the same cells in the same places, fill included), the clock tree and
every layer from V5 up, and reads 0 cells added, removed, resized or moved
and 85 nets rerouted. ``equiv`` proves the hand-mapped netlist against the
resynthesized patched RTL. The patched bench passed on RTL and on the
netlist (``bench``, ``gatesim``), and the mutants of this level were caught
as in ``make metal-bench`` (one survivor, change order 1's
``lane1.retire.flight_poison`` in ``row0_class``, which the change order
document explains).

Setup +21.5 / +137.7 / +191.9 ps at SS / TT / FF, hold +26.5 / +15.2 /
+7.0 ps, power 123.9 mW. The worst setup path is the re-arm into lane 1's
log gate, 11.6 ps below change order 1's worst. Our own checks passed on
the level: the four-state reset run on its RTL (ID ``0x7A5E0210``), the
shift of the eight chains through its netlist, the targets, and the spare
check with the taken cells allowed.

Not run: release 1.2's two clean builds, their stage tables and
``--release`` on each level. Run 24b took the tree-stage database of run 24
from main's build folder rather than building from an empty one, and a
second build that misdirected its own checks into main's build folder
reran route and closure there; those results were discarded. Release 1.2's
two clean builds are run 25; their final databases equal run 24b's.
