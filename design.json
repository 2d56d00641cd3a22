{
  "top": "btb_top",
  "files": [
    "rtl/btb_pkg.sv",
    "rtl/btb_allocate.sv",
    "rtl/btb_allocation.sv",
    "rtl/btb_apb.sv",
    "rtl/btb_bank.sv",
    "rtl/btb_bank_lookup.sv",
    "rtl/btb_bank_queue.sv",
    "rtl/btb_bank_replace.sv",
    "rtl/btb_bank_update.sv",
    "rtl/btb_bank_written.sv",
    "rtl/btb_clock_gate.sv",
    "rtl/btb_coalesce.sv",
    "rtl/btb_counters.sv",
    "rtl/btb_fill_stage.sv",
    "rtl/btb_level1.sv",
    "rtl/btb_lookup.sv",
    "rtl/btb_ram_256x128.sv",
    "rtl/btb_ram_256x32.sv",
    "rtl/btb_regfile_64x64.sv",
    "rtl/btb_reset.sv",
    "rtl/btb_result_merge.sv",
    "rtl/btb_result_queue.sv",
    "rtl/btb_sync2.sv",
    "rtl/btb_top.sv",
    "rtl/btb_tracker.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "btb_tb",
    "files": [
      "model/btb_model.sv",
      "tb/btb_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=random",
      "+test=busy_bank",
      "+test=fill",
      "+test=usefulness",
      "+test=reset_core",
      "+test=contexts",
      "+test=apb_reset",
      "+test=slots",
      "+test=promotion",
      "+test=same_set"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/btb_model.sv",
  "macros": [
    "fakeregfile_64x64",
    "fakeram_256x128",
    "fakeram7_256x32",
    "btb_bank"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/btb_top/config.mk",
    "sdc": [
      "flow/btb_top/btb_top.sdc"
    ]
  },
  "goal": {
    "figure": "bench_allocations_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Branch target buffer (Edgepedia)"
    ]
  }
}
