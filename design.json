{
  "top": "balcarce_cf",
  "files": [
    "rtl/cf_sync.sv",
    "rtl/cf_reset_sync.sv",
    "rtl/cf_clock_gate.sv",
    "rtl/cf_tie_cells.sv",
    "rtl/cf_sram_512x64.sv",
    "rtl/cf_iq_input.sv",
    "rtl/cf_ensemble_pair.sv",
    "rtl/cf_corner_turn.sv",
    "rtl/cf_est_rotate.sv",
    "rtl/cf_estimator.sv",
    "rtl/cf_coef_copy.sv",
    "rtl/cf_lane.sv",
    "rtl/cf_output.sv",
    "rtl/cf_apb.sv",
    "rtl/balcarce_cf.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.1429,
      "target_ns": 7.1429
    },
    {
      "port": "pclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "cf_tb",
    "files": [
      "tb/cf_tb_pkg.sv",
      "tb/cf_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=backpressure",
      "+test=gaps",
      "+test=sideband",
      "+test=config",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=both_resets",
      "+test=handshake_reset",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/cf_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/flow.sdc"
    ]
  },
  "goal": {
    "figure": "bench_lane_cycles_per_pixel",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
