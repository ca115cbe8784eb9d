{
  "top": "mudlark_rf",
  "files": [
    "rtl/lib/rf_clock_gate.sv",
    "rtl/lib/rf_reset_sync.sv",
    "rtl/lib/rf_sram.sv",
    "rtl/slice/rf_bank.sv",
    "rtl/slice/rf_bank_arbiter.sv",
    "rtl/slice/rf_collector.sv",
    "rtl/slice/rf_dispatch.sv",
    "rtl/slice/rf_issue_queue.sv",
    "rtl/slice/rf_slice.sv",
    "rtl/slice/rf_slot_request.sv",
    "rtl/slice/rf_writeback.sv",
    "rtl/top/mudlark_rf.sv",
    "rtl/top/rf_axi_slave.sv",
    "rtl/top/rf_core_config.sv",
    "rtl/top/rf_event_counters.sv",
    "rtl/top/rf_issue_broadcast.sv",
    "rtl/top/rf_operand_station.sv",
    "rtl/top/rf_writeback_station.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "axi_clk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "mudlark_rf_tb",
    "files": [
      "model/mudlark_rf_model_pkg.sv",
      "tb/mudlark_rf_tb.sv"
    ],
    "inc": [],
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
      "+test=short_reset +seed=12 +then=scan_shift"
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
    "fakeram7_64x256",
    "rf_slice"
  ],
  "flow": {
    "config": "flow/mudlark_rf/config.mk",
    "sdc": [
      "constraints/mudlark_rf_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_operand_bits_per_cycle",
    "claimed": null
  }
}
