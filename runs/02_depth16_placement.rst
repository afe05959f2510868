=================================================
02: RETRY_DEPTH 16 and the lane timing fixes
=================================================

The first synthesis (run `01_first_placement <01_first_placement.rst>`_) counted 32,506 cells at
RETRY_DEPTH 8, against the plan's 48,000. At 16, the largest depth allowed,
the count is 39,371 (36,472 without buffers and ties), so we set the default
to 16. That adds 1,646 flops and 50 clock gates, mostly in the retry entries
and their write compares.

The RTL fixes for the groups of run 01:

- The accepted allocation is registered at the handshake edge and applied
  one edge later. The D2 lookup compares the I1 slot with that register, so a
  sector still sees its slot in WAIT at the same edge as before.
- The head-ready and poison flags are computed a cycle ahead for the next
  head slot, with the M4 merge of that slot forwarded, so a clean head still
  retires in 7 cycles.
- The port valids are plain flops, cleared by the reset one edge ahead
  (``reset_next`` from the synchronizer), so they are low in exactly the
  cycles in which the internal reset is high.
- The per-entry cancel vector is registered before it is counted.

The testbench passed all twelve runs on this RTL (sectors_per_cycle 2.0,
latency_cycles 7).

.. list-table::
   :header-rows: 1

   * - figure
     - run 01
     - run 02
   * - synthesized cells
     - 32,506
     - 39,371
   * - flops
     - 7,226
     - 8,872
   * - die (um)
     - 220.32 x 110.16
     - 230.58 x 115.29
   * - starting utilization
     - 52.11%
     - 52.09%
   * - placed WNS / TNS (ps)
     - -123.8 / -34,488
     - +37.4 / 0
   * - overflow
     - 0
     - 0
   * - SLVT share
     - 13.5%
     - 13.0%

The worst paths now start at the retire side's skid count and end at the
head-ready flag, and the next ones at the D2 classification:

.. code-block:: text

    37.4  lane0.retire.skid_count[0]/QN -> lane0.slot_table.ready_flag/D
    38.3  lane0.retire.skid_count[0]/QN -> lane0.slot_table.poison_flag/D
    88.6  lane0.i1_slot[0]/QN -> lane0.d2_stray/D
    97.2  sched1_retry_ready -> lane1.retry_table.entry[15].state[0]/D

Congestion stayed low: M2 23%, M3 30%, M4 11%, no overflow. The placed
count is 56,611 instances, 10,395 of them tie cells that hold each scan
flop's SI and SE until the chains are stitched.

Not run here: hold, the clock tree, routing and DRC.

.. image:: 02_placement.png
   :width: 100%
