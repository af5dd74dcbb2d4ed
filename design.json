{
  "top": "ccm",
  "files": [
    "rtl/ccm_clock_gate.sv",
    "rtl/ccm_reset_sync.sv",
    "rtl/ccm_clock_div.sv",
    "rtl/ccm_corner_order.sv",
    "rtl/ccm_lerp.sv",
    "rtl/ccm_lane.sv",
    "rtl/ccm_matrix.sv",
    "rtl/ccm_csr.sv",
    "rtl/ccm_grid_loader.sv",
    "rtl/ccm_indexer.sv",
    "rtl/ccm_bank_addr.sv",
    "rtl/ccm_sram_bank.sv",
    "rtl/ccm_out_queue.sv",
    "rtl/ccm.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ctl_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ccm_tb",
    "files": [
      "tests/tb/ccm_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=backpressure +seed=1",
      "+test=gaps +seed=1",
      "+test=core_reset",
      "+test=control_reset",
      "+test=both_resets",
      "+test=commit_in_frame",
      "+test=commit_order",
      "+test=frame_change",
      "+test=registers +seed=3",
      "+test=full_grid",
      "+test=backpressure +seed=2"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/ccm_model.py",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "tools/layout.mk",
    "sdc": [
      "constraints/ccm_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_rate_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
