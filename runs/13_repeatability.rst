==============================================================
13: where two builds of one commit part, and the ECO's own nets
==============================================================

A clean build of release 1.0 (commit ``0558c05``, ``make signoff
NUM_CORES=8`` in a fresh clone with an empty build folder) on the same kind of
machine gave ``SIGNOFF PASS`` for ``tansy_ecc`` and ``SIGNOFF FAIL`` for
``tansy_ecc_eco``. Its files are not kept here. From its reports:

.. code-block:: text

   electrical  slew/func/SS   eco_1/Y  0.3289 ns  limit 0.32 ns
   electrical  slew/shift/SS  eco_1/Y  0.3289 ns  limit 0.32 ns
   eco_edit.txt: after the closure round (no repair)
   route stage: setup -55.3 ps at global route, -8.0 ps after repair (run 12c: -55.7, +0.1)
   closure: +3.9 ps of setup at SS after, 602 hold buffers added (run 12c: 898)

``eco_1`` is the INVx1 that drives the spare bit (``wdata_in``) of lane 1's
two column-4 register files, one in each row. The ECO stage checked only
setup and hold, and no stage stopped on its own report, so make went on to
GDS. The route stage had also taken another path than run 12c, as run 12a
had. This run finds where the builds part, and runs 14a and 14b are the
release builds that followed.

Two clones at ``0558c05``
=========================

Runs 13a and 13b are two fresh clones of ``0558c05`` (``/work/rep1`` and
``/work/rep2``, paths of equal length), built with ``make cts NUM_CORES=8``
side by side. Synthesis keeps the source paths in its netlist and in the
database (13 strings), so each file is compared with its checkout's path
replaced by a fixed name (``flow/scripts/stage_table.py`` does the same).

.. list-table::
   :header-rows: 1

   * - stage
     - 13a and 13b
   * - synthesis netlist, ``1_synth.odb``
     - equal
   * - floorplan, power grid
     - equal
   * - placement
     - equal: 48,710 cells, 6,928.3 um2
   * - tree
     - different databases, equal report figures (setup -4.1 ps, hold
       +5.2 ps at FF, 4,448 hold buffers)

The two tree databases, written as DEF, differ in the orientation of two
cells on the west edge::

   < - hold10974 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 2268 63180 ) FN ;
   > - hold10974 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 2268 63180 ) N ;
   < - input6185 BUFx2_ASAP7_75t_L + SOURCE TIMING + PLACED ( 2268 62100 ) N ;
   > - input6185 BUFx2_ASAP7_75t_L + SOURCE TIMING + PLACED ( 2268 62100 ) FN ;

The tree stage was then run twice more from 13a's placed database, in one
folder, at 8 threads. The two results differed too. Their logs are equal
line for line up to the last step of the stage, ``optimize_mirroring``,
which flipped the same number of cells in both and not the same cells:

.. code-block:: text

   [INFO DPL-0020] Mirrored 19949 instances
   [INFO DPL-0022] HPWL after           360410.3 u     (second run: 360410.5 u)

Without ``optimize_mirroring`` the tree stage gave byte-identical databases in
two runs from that placed database. The placement stage ends with the same
command; its databases were equal in 13a and 13b, but it was taken out there
too (commit ``4aeb5fc``). It had shortened the wire by 1.6% at each stage.

The route stage
===============

The route stage was run from one tree database in both folders (13b's tree
database replaced by a copy of 13a's). The two routed designs, written as
DEF, were equal. The databases differed by 16 bytes in length, inside about
120 kB of what reads as pin access data, which the DEF does not carry. Their
figures were those of the clean build above, since 13a's tree database is
the one that the mirroring gave it:

.. code-block:: text

   after global route: setup WNS -55.3 ps, TNS -446.7 ps at SS, hold WNS 1.1 ps at FF
   after repair: setup WNS -8.0 ps, TNS -16.7 ps at SS, hold WNS 2.0 ps at FF
   detailed route markers: 0

The release builds 14a and 14b, at ``4aeb5fc``, then had equal placement and
tree databases and parted in the route stage: equal logs up to detailed
routing, and then 531,767 against 531,786 guides, with hold after repair at
+10.0 against +9.5 ps at FF. To find the step, the route stage's global
route and repair (``route.tcl`` up to the antenna step, with the guides and a
DEF written at the end) was run four times at 8 threads:

.. list-table::
   :header-rows: 1

   * - try
     - tree database
     - folder
     - hold after repair
     - guides
     - DEF
   * - 1, 2
     - 14a's
     - 14a's
     - +10.0 ps
     - ``88fa90de``
     - ``4a117386``
   * - 3
     - 14a's
     - 14b's
     - +10.0 ps
     - ``88fa90de``
     - ``4a117386``
   * - 4
     - 14b's, path renamed to 14a's (byte-identical to 14a's)
     - 14a's
     - +9.5 ps
     - ``48282824``
     - ``4a117386``
   * - the builds
     - 14a's, 14b's
     - their own
     - +10.0, +9.5 ps
     - 531,767, 531,786 guides
     -

Global route, repair and detailed placement gave the same design in every
try. The guides that ``global_route -end_incremental`` writes after the
repair differed between tries from one database in one folder. The logs of
all four tries are equal line for line, the first global route's 517,448 um
of wire included, and so are those of the two route stages at 13's commit.

Further tries from 14a's database, each to the same point:

- ``set_thread_count 1`` around ``global_route -end_incremental`` alone: two
  of three gave ``88fa90de``, one ``48282824``.
- address-space randomization off (``setarch -R``): two and one again.
- the whole session on one thread (``-threads 1``): three of three gave
  ``48282824`` and +9.5 ps, in 26 min against about 5 min on eight threads.
- a full ``global_route`` after the incremental one: one set of guides in two
  of two tries, but setup in the estimate that follows fell from +20.5 to
  -7.9 ps, since it drops the routes that the repair saw.

So the outcome comes neither from the folder nor from the paths or the
address space, but from the threads of the session before the guides are
written; on one thread the steps repeated. The closure and ECO stages use the
same incremental mode.

How far it moves the figures is in run 14: the same commit ended the
closure stage at +20.4 and +16.7 ps of setup at SS, with 809 and 815 hold
buffers added there.

The ECO's own nets
==================

``flow/scripts/eco_edit.tcl`` now estimates from placement every net whose
pins the edits changed, holds every other net and every start cell that
those nets don't reach, and runs ``repair_design`` with the closure stage's
margins (5% on slew and capacitance). Repair buffers take the name
``eco_repair_*``, so that the ``[frozen]`` list's ``eco_*`` covers them. On
run 10's final database (the only one at hand then) the edit list gave:

.. code-block:: text

   electrical repair of the change order's nets: 88 nets estimated, 1 violations
     (slew on eco_1/Y: 374.25 against 320.00), 1 cells resized, 2 buffers added
   cells added 52, removed 18, moved 0, resized 0, rewired 10
   setup WNS 14.8 ps, hold WNS 2.9 ps at FF, 27.9 ps at SS
   violations left: none

``eco_1`` became an INVx2 driving two BUFx6f in series, and the ``[frozen]``
list that the stage writes was unchanged. The closure, final and ECO stages
now end with an error when their last report shows a slew, capacitance or
fanout violation or negative setup or hold, and set their database aside
(``flow/scripts/stage_check.tcl``); a report that can't be read stops them
too. ``make check-stage``, in ``make test``, shows the stop on four bad
reports and two bad slacks from ``tests/cases``. The tree and route stages
say in their reports what they leave to later stages.

Not done
========

- The route stage is not yet run on one thread up to the detailed router in
  the flow, nor the closure and ECO stages' incremental global route. Three
  tries are all the evidence that one thread repeats.
- The stop was not seen in a stage on a real database; only the procedure
  that every stage calls was run on bad reports.
