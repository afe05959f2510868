{
  "top": "tansy_ecc",
  "files": [
    "build/metal_eco/src/rtl/tansy_clock_gate.v",
    "build/metal_eco/src/rtl/tansy_sync.v",
    "build/metal_eco/src/rtl/tansy_reset_sync.v",
    "build/metal_eco/src/rtl/tansy_regfile_128x64.v",
    "build/metal_eco/src/rtl/tansy_sram_256x34.v",
    "build/metal_eco/src/rtl/tansy_secded_decoder.v",
    "build/metal_eco/src/rtl/tansy_status_merge.v",
    "build/metal_eco/src/rtl/tansy_slot_table.v",
    "build/metal_eco/src/rtl/tansy_retry_table.v",
    "build/metal_eco/src/rtl/tansy_address_store.v",
    "build/metal_eco/src/rtl/tansy_completion_buffer.v",
    "build/metal_eco/src/rtl/tansy_retire.v",
    "build/metal_eco/src/rtl/tansy_lane_counters.v",
    "build/metal_eco/src/rtl/tansy_lane.v",
    "build/metal_eco/src/rtl/tansy_csr_bridge.v",
    "build/metal_eco/src/rtl/tansy_csr.v",
    "build/metal_eco/src/rtl/tansy_ecc.v"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 0.941, "target_ns": 0.941},
    {"port": "clk_csr", "period_ns": 4.0, "target_ns": 4.0}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [{"port": "rst_csr_n", "active": "low", "sync": false}],
  "bench": {
    "top": "tansy_ecc_tb",
    "files": ["build/metal_eco/src/tb/tansy_ecc_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=errors",
      "+test=retry",
      "+test=snoop",
      "+test=backpressure",
      "+test=reset_core",
      "+test=reset_csr",
      "+test=registers",
      "+test=strays",
      "+test=retry +seed=2",
      "+test=first_error",
      "+test=reread"
    ]
  },
  "spec": "doc/change_order.rst",
  "model": "build/metal_eco/src/model/tansy_model.py",
  "macros": ["fakeregfile_128x64", "fakeram7_256x34"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["flow/constraints/func.sdc"]},
  "goal": {"figure": "throughput_gbps", "claimed": null},
  "lineage": {"kind": "own", "documents": ["Exploring Error Correction Circuits on RISC-V based Systems for Space Applications"]}
}
