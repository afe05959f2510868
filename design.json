{
  "top": "tansy_ecc",
  "files": [
    "rtl/tansy_clock_gate.v",
    "rtl/tansy_sync.v",
    "rtl/tansy_reset_sync.v",
    "rtl/tansy_regfile_128x64.v",
    "rtl/tansy_sram_256x34.v",
    "rtl/tansy_secded_decoder.v",
    "rtl/tansy_status_merge.v",
    "rtl/tansy_slot_table.v",
    "rtl/tansy_retry_table.v",
    "rtl/tansy_address_store.v",
    "rtl/tansy_completion_buffer.v",
    "rtl/tansy_retire.v",
    "rtl/tansy_lane_counters.v",
    "rtl/tansy_lane.v",
    "rtl/tansy_csr_bridge.v",
    "rtl/tansy_csr.v",
    "rtl/tansy_ecc.v"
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
    "files": ["tb/tansy_ecc_tb.sv"],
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
      "+test=snoop +seed=3",
      "+test=errors +seed=4"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/tansy_model.py",
  "macros": ["fakeregfile_128x64", "fakeram7_256x34"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["flow/constraints/func.sdc"]},
  "goal": {"figure": "throughput_gbps", "claimed": null},
  "lineage": {"kind": "own", "documents": ["Exploring Error Correction Circuits on RISC-V based Systems for Space Applications"]}
}
