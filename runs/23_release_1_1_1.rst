==============================================
23: two clean builds of 50ecd89, release 1.1.1
==============================================

Runs 23a and 23b are ``make signoff NUM_CORES=8`` in two fresh clones of
commit ``50ecd89`` with empty build folders, side by side, the locked folder
beside each. 23a ran with ``SIGNOFF_FLAGS=--record``; ``signoff run
--release`` then ran on both levels in each clone, 23b's against 23a's
record. The commit is release 1.1 with the changes of runs 21 and 22: every
stage reads its constraints again once its parasitics are in, and the tree
stage plans the macro branches against the routed correlation of run 20a.

.. list-table::
   :header-rows: 1

   * - run
     - ``tansy_ecc``
     - ``tansy_ecc_eco``
     - own checks
   * - 23a
     - ``SIGNOFF PASS tansy_ecc: 27 passed`` (record written)
     - ``SIGNOFF PASS tansy_ecc_eco: 28 passed``
     - reset, scan shift and targets passed on both levels
   * - 23b
     - ``SIGNOFF PASS tansy_ecc: 28 passed`` (record checked against
       release 1.1's)
     - ``SIGNOFF PASS tansy_ecc_eco: 29 passed`` (the same)
     - reset, scan shift and targets passed on both levels
   * - 23a, ``--release``
     - ``SIGNOFF PASS tansy_ecc: 28 passed``
     - ``SIGNOFF PASS tansy_ecc_eco: 29 passed``
     -
   * - 23b, ``--release`` with 23a's record
     - ``SIGNOFF PASS tansy_ecc: 28 passed``
     - ``SIGNOFF PASS tansy_ecc_eco: 29 passed``
     -

Each build took about 1 h 56 min (6,956 s and 6,925 s), beside each other
and, for their first half hour, beside run 22c's sign-off.

After the builds, ``make clock-study clock-power picture`` in 23a's clone
was first started with ``NUM_CORES=4``, which the stages' stamps count; it
began the placement stage again and was stopped within a minute, before it
wrote a database. The placement stamp and ``num_cores`` were put back to
the build's, and the study then ran with ``NUM_CORES=8`` without rerunning
a stage. That start overwrote 23a's placement log (``logs/4_place.log``);
23b's is whole, and the two placement databases are equal.

Stage by stage
==============

.. include:: 23_stage_table.rst

As in run 20, the route and closure databases differ in their bytes
between the builds, the tree databases only in the clone's path in
synthesis's source attributes, and the final DEF and SPEF of both levels
were equal apart from their dates. Both builds, and run 22c, needed three
detailed-route tries at the closure stage (DRT-1231 on one pin twice). The
tree, route and final reports of 23a equal those of run 22c.

Figures against release 1.1
===========================

Sign-off figures of the frozen design (the change order's in brackets where
they differ), run 20a for release 1.1.

.. list-table::
   :header-rows: 1

   * - figure
     - 20a (release 1.1)
     - 23a (release 1.1.1)
   * - setup, func, SS / TT / FF (ps)
     - +11.6 / +117.3 / +177.9 (+11.5 / +117.4 / +177.8)
     - +25.6 / +130.6 / +182.5 (+21.3 / +130.1 / +181.7)
   * - hold, func, SS / TT / FF (ps)
     - +32.3 / +20.1 / +8.3 (+32.0 / +20.1 / +8.3)
     - +31.1 / +19.2 / +8.7 (+31.9 / +17.9 / +7.9)
   * - setup, shift, SS (ns)
     - +4.761
     - +4.761
   * - clock spread at the clk_core registers, SS / FF
     - 83.2 / 60.2 ps (84.0 ps at SS)
     - 82.2 / 59.8 ps (82.2 / 59.8 ps)
   * - port registers off the mean, SS (limit 47.05 ps)
     - 33.0 (33.0)
     - 29.0 (28.9)
   * - clock pin slew at TT (limit 60 ps)
     - 58.1
     - 55.7, at ``lane0.retire.skid_1[40]``
   * - macro clock pins over 15 ps from the planned lead, SS / FF
     - 29 / 11 of 42, worst +31.7 / -21.2 ps
     - 7 / 3 of 42, worst +19.6 / +15.4 ps
   * - hold buffers in the final netlist
     - 1,801 (1,801)
     - 1,762
   * - placed cells, cell area
     - 45,867, 7,411.8 um2 (45,901, 7,414.8 um2)
     - 45,820, 7,406.9 um2 (45,854, 7,409.9 um2)
   * - power, IR drop VDD / VSS
     - 123.8 mW, 1.45% / 1.45%
     - 123.8 mW, 1.42% / 1.42% (1.42% / 1.42%)
   * - SLVT share of logic cells
     - 8.69% (8.73%)
     - 8.72% (8.76%)
   * - ECO change
     - 52 added, 18 removed, 0 moved (70)
     - 52 added, 18 removed, 0 moved (70, 0.15%)

The worst setup path at SS is now inside the block, from
``lane0.retire.skid_count[0]`` to ``lane0.slot_table.ready_flag`` (+25.6
ps; +21.3 ps on the change order, whose retire logic sits on it). The
``out*_ready`` paths into the retire gates read +38.8 ps at SS in the
flow's final report (``out1_ready`` into ``lane1.retire.output_gate.icg``),
and the flow's final report equals sign-off's slack on both levels. The
worst hold path at FF is ``lane0.retire.flight_slot[2]`` to
``lane0.retire.skid_1[264]``, +8.7 ps.

Clock network
=============

From ``make clock-study`` and ``make clock-power`` on 23a's final database
with its extracted parasitics, ``hold_classes.tcl`` on its tree database
(placement estimate), and ``clock_report.tcl`` on the change order's final
database. The tree stage's figures are its own report.

Clock report at the clk_core registers (ps):

.. list-table::
   :header-rows: 1

   * - clk_core
     - mean SS / FF
     - spread SS / FF
     - port registers off the mean SS / FF
   * - 20a, tree stage
     - 381.7 / 220.0
     - 61.3 / 46.0
     - 28.3 / 23.6
   * - 20a, final
     - 380.4 / 219.5
     - 83.2 / 60.2
     - 33.0 / 28.1
   * - 23a, tree stage
     - 383.0 / 220.9
     - 59.5 / 44.5
     - 26.2 / 22.2
   * - 23a, final
     - 367.0 / 213.9
     - 82.2 / 59.8
     - 29.0 / 25.1

Hold buffers by the path they serve:

.. list-table::
   :header-rows: 1

   * - class
     - release 1.0.1 final (run 17a)
     - 20a, final
     - 23a, tree stage
     - 23a, final
   * - port registers
     - 3,202
     - 1,208
     - 1,143
     - 1,177
   * - scan inputs
     - 146
     - 116
     - 112
     - 115
   * - across two gated branches
     - 751
     - 477
     - 466
     - 467
   * - into macro pins
     - 913
     - 0
     - 3
     - 3
   * - under one gate, out of macro pins, other
     - 0
     - 0
     - 0
     - 0
   * - total
     - 5,012
     - 1,801
     - 1,724
     - 1,762

The route and closure stages added 38. The three into macro pins serve
paths whose skew, capture minus launch, is -49.6 to -48.9 ps at FF.

Macro clock pins against their registers, per pin, at sign-off's
parasitics (planned lead 58 ps at SS and 45 ps at FF):

.. include:: 23_macro_clock_pins.rst

Seven pins are more than 15 ps off at SS, all write clocks: lane 0 bank 1
columns 3 and 4 (+16.4, +18.7 ps), lane 1 bank 0 columns 1 to 4 (+15.7 to
+19.6 ps, on the root net, a tap that run 20a had not measured) and lane 1
bank 1 column 0 (-17.7 ps). Three are off at FF, lane 1 bank 0 write
columns 2 to 4 (+15.3 to +15.4 ps). Run 22 has the attempts behind these
figures.

Power by group on the sustained workload, from the same script as runs 16
and 20 on each release's own sign-off power table; sign-off adds 42 mW for
the macros' specified power:

.. list-table::
   :header-rows: 1

   * - group
     - release 1.0.1 (run 17a)
     - release 1.1 (run 20a)
     - release 1.1.1 (run 23a)
   * - clock network
     - 4.52 mW
     - 4.36 mW
     - 4.37 mW
   * - registers
     - 6.47 mW
     - 6.46 mW
     - 6.46 mW
   * - combinational
     - 7.98 mW
     - 6.94 mW
     - 6.95 mW
   * - macros (Liberty)
     - 64.05 mW
     - 64.05 mW
     - 64.05 mW
   * - sign-off total
     - 125.0 mW
     - 123.8 mW
     - 123.8 mW

.. image:: 23_clock_tree.png
   :width: 100%

The clock tree of 23a's final database: clock nets as flight lines (grey on
the tree, blue behind gates, red into macro pins), buffers in black, gates
in green, the branches' tap, pin and cluster buffers in magenta, splits and
port-register buffers in orange, over the macros and the keep-out.

.. image:: 23_layout.png
   :width: 100%

The placement picture of the same database (``make picture``).
