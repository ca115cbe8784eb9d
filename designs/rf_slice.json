{
  "top": "rf_slice",
  "files": [
    "rtl/lib/rf_clock_gate.sv",
    "rtl/lib/rf_sram.sv",
    "rtl/slice/rf_bank.sv",
    "rtl/slice/rf_bank_arbiter.sv",
    "rtl/slice/rf_collector.sv",
    "rtl/slice/rf_dispatch.sv",
    "rtl/slice/rf_issue_queue.sv",
    "rtl/slice/rf_slice.sv",
    "rtl/slice/rf_slot_request.sv",
    "rtl/slice/rf_writeback.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "mudlark_rf_tb",
    "files": [
      "rtl/lib/rf_reset_sync.sv",
      "rtl/top/mudlark_rf.sv",
      "rtl/top/rf_axi_slave.sv",
      "rtl/top/rf_core_config.sv",
      "rtl/top/rf_event_counters.sv",
      "rtl/top/rf_issue_broadcast.sv",
      "rtl/top/rf_operand_station.sv",
      "rtl/top/rf_writeback_station.sv",
      "model/mudlark_rf_model_pkg.sv",
      "tb/mudlark_rf_tb.sv"
    ],
    "inc": [],
    "instance": "dut.u_slice0",
    "seconds": 10,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=conflict +seed=2",
      "+test=no_steal +seed=3",
      "+test=sources +seed=4",
      "+test=one_port +seed=5",
      "+test=stall +seed=6",
      "+test=core_reset +seed=7",
      "+test=axi_reset +seed=8",
      "+test=registers +seed=9",
      "+test=random +seed=10",
      "+test=random +seed=11",
      "+test=short_reset +seed=12"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/mudlark_rf_model_pkg.sv",
  "platform": "asap7",
  "lineage": {
    "kind": "own",
    "documents": []
  },
  "macros": [
    "fakeram7_64x256"
  ],
  "flow": {
    "config": "flow/rf_slice/config.mk",
    "sdc": [
      "constraints/rf_slice_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_slice_operand_bits_per_cycle",
    "claimed": null
  }
}
