====================================================================
15: two clean builds of cf5746d, stopped by the closure stage's hold
====================================================================

Runs 15a and 15b are ``make signoff NUM_CORES=8`` in two fresh clones of
commit ``cf5746d`` (run 14's fix, a BUFx4 in front of early port registers),
side by side. The tree stage put 110 port registers on 12 nets behind a
BUFx4 and ended with the port registers 37.4 ps off the mean at SS, against
48.2 ps in run 14. Both builds then stopped in the closure stage, on the
check that run 13 added:

.. code-block:: text

   after: setup WNS 23.0 ps, TNS 0.0 ps at SS, hold WNS -2.7 ps at FF, 10.2 ps at SS, 0 electrical violations
   row clock buffers: 8; clock pins over 70 ps at SS: 9, behind 2 new buffers
   cells changed or added 664 (648 hold buffers), removed 0
   detailed route tries: try 1: DRT-1231 on 1 pins; try 2: 0 markers
   violations left: hold at FF: -2.7 ps
   Error: closure.tcl, 362 closure ends with 1 violations: hold at FF: -2.7 ps
   (15b: hold -1.7 ps at FF, 651 hold buffers)

Without the check, make would have gone on to sign-off with the miss. The
failing path is ``in1_valid`` into ``lane1.i1_valid``:

.. code-block:: text

     213.2  clock network delay (propagated), at the reference register
     215.4 v in1_valid (in)
     227.6 v input6109/Y (BUFx2_ASAP7_75t_L)
     250.6 v _59129_/Y (AND2x2_ASAP7_75t_R)
     254.4 v lane1.i1_valid$_SDFF_PP0_/D
     246.7  clock network delay (propagated), capture
     257.1  data required time
      -2.7  slack (VIOLATED)

``lane1.i1_valid`` hangs on a trunk net of the tree
(``clknet_1_1_0_clk_core_regs``) far from its driver, so the closure stage's
long-clock-net rule put a BUFx8 (``clock_split_*``) in front of it. Its
repair then ran on extracted parasitics that had no wire for the new clock
net, and counted the capture clock about 10 ps early: repair ended at
+7.1 ps, the extraction after routing read -2.7 ps. Run 12's -32.2 ps came
the same way, from the same rule on the macros' clock pins. The other split
took lane 1's eight ``taken_slot`` registers.

The tree stage had seen both nets: on its placement estimate those pins were
at 95.6 ps (``i1_valid``) and 104.9 ps (``taken_slot``) of slew at SS. The
split now happens in the tree stage, before any timing repair, for every
clock net with register clock pins over 70 ps at SS there. On 15's placed
database (commit ``f1c5bbc``) it took the same 9 pins behind 2 BUFx8, and
the tree stage ended with 4,242 hold buffers, a spread of 97.6 ps at SS and
the port registers 37.4 ps off the mean. Runs 17a and 17b are the builds of
that commit.

Stage by stage
==============

.. include:: 15_stage_table.rst

Placement and tree were equal, and so were the route stage's report lines,
global route and repair included. The routed databases differ, and the
closure stage started from +23.1 and +20.5 ps of setup, so the two builds
parted in the incremental global route again (run 13).
