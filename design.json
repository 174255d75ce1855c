{
  "top": "arawana_pir",
  "files": [
    "rtl/arawana_pir.sv",
    "rtl/pir_cfg.sv",
    "rtl/pir_chain_dem.sv",
    "rtl/pir_chain_ro.sv",
    "rtl/pir_clock_gate.sv",
    "rtl/pir_control.sv",
    "rtl/pir_lane.sv",
    "rtl/pir_normal.sv",
    "rtl/pir_post_filter.sv",
    "rtl/pir_raster.sv",
    "rtl/pir_readout.sv",
    "rtl/pir_recip_serial.sv",
    "rtl/pir_recip_shared.sv",
    "rtl/pir_reset_sync.sv",
    "rtl/pir_rsqrt.sv",
    "rtl/pir_setup.sv",
    "rtl/pir_sram_256x32.sv",
    "rtl/pir_sram_256x64.sv",
    "rtl/pir_sram_2p_256x32.sv",
    "rtl/pir_sram_512x32.sv",
    "rtl/pir_sram_512x64.sv",
    "rtl/pir_sweep.sv",
    "rtl/pir_vertex.sv",
    "rtl/pir_zbuf.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.333,
      "target_ns": 8.333
    },
    {
      "port": "cfg_clk",
      "period_ns": 16.666,
      "target_ns": 16.666
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "arawana_pir_tb",
    "files": [
      "tb/arawana_pir_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=reset_core",
      "+test=reset_cfg",
      "+test=reset_both",
      "+test=chains",
      "+test=overrun",
      "+test=narrow",
      "+test=quads",
      "+test=peak",
      "+test=conflicts",
      "+test=reverse",
      "+test=readout_chain"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/pir_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/arawana_pir.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_render_triangles_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
