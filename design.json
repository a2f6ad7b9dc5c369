{
  "top": "bahia_cfar",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_2p_512x16.sv",
    "rtl/sram_1p_256x16.sv",
    "rtl/cfar_fifo.sv",
    "rtl/cfar_window.sv",
    "rtl/cfar_engine.sv",
    "rtl/cfar_masker.sv",
    "rtl/cfar_lane.sv",
    "rtl/cfar_slice.sv",
    "rtl/cfar_ingress.sv",
    "rtl/cfar_egress.sv",
    "rtl/cap_passthrough.sv",
    "rtl/bahia_cfar.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 8.333,
      "target_ns": 8.333
    },
    {
      "port": "clk_cap",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_cap_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "bahia_cfar_tb",
    "files": [
      "tb/bahia_cfar_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=config",
      "+test=masking",
      "+test=lengths",
      "+test=backtoback",
      "+test=stalls",
      "+test=codechange",
      "+test=resets",
      "+test=passthrough",
      "+test=replies",
      "+test=testmode",
      "+test=order"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/cfar_model.py",
  "macros": [
    "RM_IHPSG13_2P_512x16_c2_bm_bist",
    "RM_IHPSG13_1P_256x16_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_shot_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
