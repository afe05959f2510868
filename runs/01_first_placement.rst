=====================================
01: first synthesis and placement
=====================================

The whole RTL at RETRY_DEPTH 8 went through ORFS synthesis and our own
floorplan, power grid and placement stages with scan flops swapped in
(``make place``, 8 threads).

Synthesis gave 32,506 cells (29,988 without buffers and ties), 7,226 flops
and 135 clock gates. SLVT was 13.5% of cells. At 52% starting utilization the
outline came to 220.32 x 110.16 um with a 44.06 um keep-out.

Placed timing missed by 124 ps. We grouped every failing endpoint by its
start and end point:

.. code-block:: text

   slack(ps) count  start -> end
    -123.8    348  schedN_alloc_valid -> laneN.slot_table.group[*].slot[*].state[*]/D
    -111.9     13  schedN_alloc_valid -> laneN.slot_table.group[*].gate.icg/ENA
     -68.6    308  laneN.slot_table.head[*]/QN -> laneN.slot_table.group[*].slot[*].state[*]/D
     -48.6      9  laneN.slot_table.head[*]/QN -> laneN.completion_buffer.bank[*].col[*].macro.macro/ren_in
     -41.0      2  core_reset_sync.fourth_stage/QN -> outN_valid
     -36.8      7  laneN.address_store.sram.macro/rd_out[*] -> laneN.counters.cancelled_seen[*]/D
     -11.5      3  schedN_alloc_valid -> laneN.address_store.count[*]/D

Every group had its cause in the RTL, not in placement:

- The allocation handshake wrote the tail slot's state, opened its slot
  group's clock gate and pushed the write queue straight from the
  ``alloc_valid`` pin, which arrives 375 ps into the cycle and fanned out to
  all 256 slots.
- The head read decoded the 8-bit head pointer over 256 slots to decide the
  read, the macros' ``ren_in`` and the FREE update in one cycle.
- The port valids were a flop ANDed with the core reset, which put the reset
  tree on the north and west output paths.
- The cancel count was summed in the cycle of the compare against the address
  macro's output.

Congestion was low (M3 at 29%, no overflow), so the floorplan stayed as it
was. The fixes went into run `02_depth16_placement <02_depth16_placement.rst>`_.
