{
  "top": "bte",
  "files": [
    "rtl/bte_pkg.sv",
    "rtl/bte_coeff_pkg.sv",
    "rtl/bte.sv",
    "rtl/bte_aon.sv",
    "rtl/bte_branch_metric.sv",
    "rtl/bte_buffer_pool.sv",
    "rtl/bte_buffer_state.sv",
    "rtl/bte_clamp.sv",
    "rtl/bte_clock_gate.sv",
    "rtl/bte_collector.sv",
    "rtl/bte_egress.sv",
    "rtl/bte_estimator.sv",
    "rtl/bte_host_port.sv",
    "rtl/bte_ingress.sv",
    "rtl/bte_lane.sv",
    "rtl/bte_out_port.sv",
    "rtl/bte_picker.sv",
    "rtl/bte_power_seq.sv",
    "rtl/bte_regs.sv",
    "rtl/bte_reset_sync.sv",
    "rtl/bte_sample_feed.sv",
    "rtl/bte_sram_256x64.sv",
    "rtl/bte_sram_512x32.sv",
    "rtl/bte_sw.sv",
    "rtl/bte_sync.sv",
    "rtl/bte_trellis.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 8.695,
      "target_ns": 8.695
    },
    {
      "port": "clk_host",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_host_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "bte_tb",
    "files": [
      "tb/bte_tb_pkg.sv",
      "tb/bte_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 5,
    "plusargs": [
      "+test=workload",
      "+test=single",
      "+test=staggered",
      "+test=slow_fast",
      "+test=stalls",
      "+test=malformed",
      "+test=core_reset",
      "+test=host_reset",
      "+test=power",
      "+test=registers",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/bte_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "flow/bte_func.sdc"
    ]
  },
  "goal": {
    "figure": "burst_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}