{
  "top": "pmu",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/synchronizer.sv",
    "rtl/reset_synchronizer.sv",
    "rtl/sram_256x64.sv",
    "rtl/regfile_64x64.sv",
    "rtl/skid_buffer.sv",
    "rtl/response_buffer.sv",
    "rtl/entry_queue.sv",
    "rtl/table_clear.sv",
    "rtl/table_bank.sv",
    "rtl/counter_bank.sv",
    "rtl/hot_page_queue.sv",
    "rtl/l2_lookup_pipe.sv",
    "rtl/snoop_pipe.sv",
    "rtl/migration_tracker.sv",
    "rtl/drain_sequencer.sv",
    "rtl/copy_commit.sv",
    "rtl/pmu_registers.sv",
    "rtl/ring_node.sv",
    "rtl/pmu.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.2195,
      "target_ns": 1.2195
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "pmu_tb",
    "files": [
      "tb/pmu_model.sv",
      "tb/pmu_bench.sv",
      "tb/pmu_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=conflicts",
      "+test=backpressure",
      "+test=returns",
      "+test=queue",
      "+test=commit",
      "+test=ring",
      "+test=reset_traffic",
      "+test=reset_minimum",
      "+test=reset_sweep",
      "+test=tracker",
      "+test=banks"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/pmu_model.sv",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/setup.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
