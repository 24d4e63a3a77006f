{
  "top": "ldec_partition",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/sram_2p_128x64.sv",
    "rtl/sram_1p_128x64.sv",
    "rtl/check_lane.sv",
    "rtl/posterior_bank.sv",
    "rtl/v2c_fifo.sv",
    "rtl/message_store.sv",
    "rtl/partition_control.sv",
    "rtl/ldec_partition.sv"
  ],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 0.833, "target_ns": 0.833}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "chert_ldec_tb",
    "instance": "dut.u_partition_0",
    "files": [
      "rtl/sync_2ff.sv",
      "rtl/reset_sync.sv",
      "rtl/sram_1p_256x32.sv",
      "rtl/chert_ldec.sv",
      "tb/chert_ldec_tb.sv"
    ],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": ["+test=workload"]
  },
  "spec": "doc/spec.rst",
  "model": "model/ldpc_model.py",
  "macros": ["fakeregfile_128x64", "fakeram7_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/ldec_partition.mk", "sdc": ["constraints/ldec_partition.func.sdc"]},
  "goal": {"figure": "area", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
