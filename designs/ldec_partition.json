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
  "inc": [
    "rtl/config/l160"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.833,
      "target_ns": 0.833
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "chert_ldec_tb",
    "instance": "dut.u_partition_0",
    "files": [
      "rtl/sync_2ff.sv",
      "rtl/reset_sync.sv",
      "rtl/sram_1p_256x32.sv",
      "rtl/ingest.sv",
      "rtl/frame_staging.sv",
      "rtl/edge_queue.sv",
      "rtl/edge_table.sv",
      "rtl/rotation_state.sv",
      "rtl/write_scoreboard.sv",
      "rtl/stop_rule.sv",
      "rtl/layer_sequencer.sv",
      "rtl/source_rotator.sv",
      "rtl/destination_select.sv",
      "rtl/unload_select.sv",
      "rtl/cyclic_shifter.sv",
      "rtl/spine_pipeline.sv",
      "rtl/unload.sv",
      "rtl/write_buffer.sv",
      "rtl/secded_encoder.sv",
      "rtl/ddr4_scheduler.sv",
      "rtl/dfi_outputs.sv",
      "rtl/core_regs.sv",
      "rtl/event_counters.sv",
      "rtl/log_queue.sv",
      "rtl/scrub_log.sv",
      "rtl/apb_regs.sv",
      "rtl/chert_ldec.sv",
      "tb/clock_reset_gen.sv",
      "tb/apb_master.sv",
      "tb/ingest_driver.sv",
      "tb/ddr4_device_model.sv",
      "tb/column_latency.sv",
      "tb/chert_ldec_tb.sv"
    ],
    "inc": [
      "rtl/config/l160"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=converge",
      "+test=fail_limit",
      "+test=bad_target",
      "+test=log_full",
      "+test=wrong_length",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=busy",
      "+test=hazard",
      "+test=dram_init",
      "+test=dram_power"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "model/decoder.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/ldec_partition.tcl",
    "sdc": [
      "constraints/ldec_partition.func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
