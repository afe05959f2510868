=====================================================
09: west input registers at their pins, and closure
=====================================================

Both lanes take their scheduler inputs on the west edge, lane 0 in the
lower half above the keep-out and lane 1 in the upper half. Lane 1's logic
sits east of the centre line, and in run 04 the placer kept the input
registers of its allocation and write addresses (``lane1.taken_address`` and
``lane1.retry_table.snoop_address``) beside that logic, 120 to 140 um from
their pins. Each of those nets ran from a port buffer across lane 0 straight
into a D pin. Sign-off found its only two timing misses there: a slew of
0.329 ns at ``lane1.taken_address[10]`` and -2.3 ps of hold at FF on
``sched1_alloc_addr[24]``.

This run built ``492aa33`` (the RTL with the row clock gates, and the clock
tree and grid stages of run 04) to GDS in ``build/flow-place`` with 4
threads, with the placement, routing and closure changes below.

Placement
=========

After global placement, every register or clock gate that a west input
reaches through buffers alone is moved to the row of its pin, 1 um inside
the core edge, and legalized with the rest. The cells are found by tracing
each port's net, so the rule covers both lanes and any later bus on that
edge. It moved 136 cells, at most 140 um each. The long wire now starts at
a register and has a whole cycle, and the slew at the moved registers' D
pins was at most 14.8 ps after placement. Other port groups keep what the placer gives them: the south
inputs and north outputs already have their registers at the pins, the
north ``out*_ready`` inputs reach clock gates through logic rather than a
register, and the register port on the east edge runs at 4 ns.

``repair_design`` now splits wires longer than 90 um. With repeaters L
apart, a buffered wire's delay per length is least at L = sqrt(2 t / (r c)),
and BUFx4 (t of about 22 ps at SS) on the platform's signal wire (32 ohm/um,
0.17 fF/um) gives 90 um. The tool's own figure of 151 um would have left
the west nets whole.

Routing and closure
===================

The route stage repairs setup at global route to +20 ps rather than +5, and
its hold repair may not take that margin back. The change order will add
logic to the retire side, whose ``out*_ready`` paths into the retire clock
gates are the worst in this run as in run 04.

A new closure stage (``flow/scripts/closure.tcl``) runs between route and
final on the routed database:

.. code-block:: text

   extraction in its own session, cut resistances set as sign-off sets them
   read_spef -corner slow / -corner fast
   global_route -start_incremental
   repair_design -slew_margin 5 -cap_margin 5
   repair_timing -hold -hold_margin 7 -setup_margin 20   (scan_en free)
   repair_timing -setup -setup_margin 20 -repair_tns 100 (below +20 ps only)
   detailed_placement of changed cells, one site of padding, the rest LOCKED
   odb::dbWire_destroy on every net whose pins changed or moved
   global_route -end_incremental, repair_antennas
   detailed_route, again after DRT-1231 with the blocked pins' nets rerouted

The hold margin comes from run 04's final database. Read with sign-off's
own parasitics, every register-to-register hold path matched sign-off's
figure within 1 ps, and every port path read 6.5 ps better than sign-off,
because sign-off counts the port budgets from another register near the mean
clock arrival (its reference pin arrives 6.5 ps earlier at FF). A margin of
7 ps covers that gap. A trial on run 04's routed database, stopped ahead of
the router, repaired 3 hold endpoints with 3 buffers, 9 nets within 5% of
the slew limit (the 0.329 ns one among them) with 9 buffers, and took setup from +7.7 to +22.4 ps (estimated) with 11
resized cells and one buffer. When nothing misses its margin, the stage
writes the database unchanged and routes nothing.

Results
=======

The closure stage found 28 pins over the slew limit by up to 12 ps, on 6
nets, and 7 hold endpoints under 7 ps. It added 11 buffers for the first
and 7 hold buffers for the second, moved them by at most 12 um, rerouted 31
nets and left 0 markers without DRT-1231. The stage took 1,778 s, 1,441 s
of it in detailed route. Run again on its own output, it found nothing
under its margins, changed no cell and routed nothing (204 s).

.. list-table::
   :header-rows: 1

   * - figure
     - run 04
     - run 09
   * - setup WNS at SS, global route, before repair
     - -33.8 ps
     - -7.0 ps
   * - setup WNS at SS, global route, after repair
     - -12.9 ps
     - +12.6 ps
   * - hold WNS at FF, global route, after repair
     - +4.3 ps
     - +5.2 ps
   * - west inputs at global route: hold at FF, setup at SS
     - not measured
     - +18.6 ps, +31.1 ps
   * - overflow at global route
     - 0
     - 0
   * - setup WNS at SS, flow extraction
     - +7.7 ps
     - +20.9 ps
   * - hold WNS at FF, flow extraction
     - +4.2 ps
     - +7.0 ps
   * - setup WNS at SS, sign-off
     - +7.7 ps
     - +17.4 ps
   * - hold WNS at FF, sign-off
     - -2.3 ps
     - +7.0 ps
   * - worst slew, sign-off
     - 0.329 ns at ``lane1.taken_address[10]/D``
     - 0.311 ns at ``lane1.taken_gate.icg/SE`` (FF)
   * - cells, fill, taps and macros aside
     - 54,420
     - 54,636
   * - hold buffers in the final netlist
     - 10,562
     - 10,545
   * - DRC markers (router's checker)
     - 0
     - 0

Sign-off's timing check (``--only timing``) passed every slack and slew
item, and failed the four rows of ``signoff/pending`` that name the old hold
and slew misses, because nothing fails under them any more. Its worst setup
path is ``out1_ready`` into ``lane1.retire.output_gate`` at +17.4 ps, 3.5 ps
below the flow's figure for the same reason as the hold gap: the port
budget counts from a different register. Six of the eight worst setup paths
run from an ``out*_ready`` input into a retire clock gate, which sits above
its own branch of the tree and was clocked about 200 ps before the
registers' mean in run 04. The register-to-register paths have +29.1 ps.
The change order adds its logic to exactly those retire paths, so they need
more margin from the clock tree or their logic placed by the pins.

The check also failed three clock items on one south input register,
``lane1.i1_valid``. Its clock arrives 51.0 ps before the mean at SS (at
most 47.05 ps for a port register), and its clock pin sees 60.2 ps of slew
at TT (at most 60). The flow's clock report put the earliest port register
42.5 ps before the mean after the clock tree stage and 51.0 ps once
extracted, so the miss is there before the closure stage.

Placement alone read +8.5 ps at SS with ideal clocks (a lane 0 retire to
slot table path), and the clock tree stage ended at -14.6 ps on the port to
clock gate paths, which the route stage's repair took to +12.6 ps.

The route stage took 4,806 s with 4 threads, 3,600 s of it in detailed
route.

Not run: the other sign-off checks on this layout (function, lvs, drc, ir,
power), and a placement without the moved registers on the current RTL, so
the gain at placement is not separated from the RTL's own change. The
stage's second router pass after DRT-1231 was not needed here, so it has not
run on a real failure.
