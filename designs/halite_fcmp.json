{
  "top": "halite_fcmp",
  "files": [
    "rtl/cdc_sync.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_2p_256x16.sv",
    "rtl/sram_2p_256x32.sv",
    "rtl/pix_input.sv",
    "rtl/lane_predict.sv",
    "rtl/lane_cost.sv",
    "rtl/lane_encode.sv",
    "rtl/lane_fifo.sv",
    "rtl/merge_prefetch.sv",
    "rtl/merge_funnel.sv",
    "rtl/code_output.sv",
    "rtl/event_toggle.sv",
    "rtl/ahb_regs.sv",
    "rtl/halite_fcmp.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_pix",
      "period_ns": 7.142,
      "target_ns": 7.142
    },
    {
      "port": "clk_fab",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_pix_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_fab_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "halite_fcmp_tb",
    "files": [
      "tb/halite_fcmp_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=stalls +seed=1",
      "+test=bright",
      "+test=edge",
      "+test=ahb",
      "+test=frames",
      "+test=reset_pix",
      "+test=reset_fab",
      "+test=reset_both +seed=1",
      "+test=reset_both +seed=2 +rounds=3"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/halite_model.py",
  "macros": [
    "RM_IHPSG13_2P_256x16_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pixels_per_clock",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
