{
  "top": "wbe",
  "files": [
    "rtl/wbe_sync.sv",
    "rtl/wbe_reset_sync.sv",
    "rtl/wbe_clock_gate.sv",
    "rtl/wbe_clock_mux.sv",
    "rtl/wbe_sram_512x32.sv",
    "rtl/wbe_sram_256x64.sv",
    "rtl/wbe_sram_512x16.sv",
    "rtl/wbe_sram_2p_512x32.sv",
    "rtl/wbe_seq.sv",
    "rtl/wbe_grid_fetch.sv",
    "rtl/wbe_grid_interp.sv",
    "rtl/wbe_face_proj.sv",
    "rtl/wbe_footprint.sv",
    "rtl/wbe_axi_rd.sv",
    "rtl/wbe_tex_cache.sv",
    "rtl/wbe_tap_align.sv",
    "rtl/wbe_bicubic.sv",
    "rtl/wbe_blend.sv",
    "rtl/wbe_color.sv",
    "rtl/wbe_curve.sv",
    "rtl/wbe_out_fifo.sv",
    "rtl/wbe_video.sv",
    "rtl/wbe_apb.sv",
    "rtl/wbe_regs.sv",
    "rtl/wbe_pix_regs.sv",
    "rtl/wbe.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 7.0,
      "target_ns": 7.0
    },
    {
      "port": "clk_pix",
      "period_ns": 15.384,
      "target_ns": 15.384
    },
    {
      "port": "PCLK",
      "period_ns": 20.0,
      "target_ns": 20.0
    },
    {
      "port": "scan_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "pix_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "PRESETn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "wbe_tb",
    "files": [
      "tb/wbe_tb_pkg.sv",
      "tb/wbe_tb_apb_requester.sv",
      "tb/wbe_tb_axi_memory.sv",
      "tb/wbe_tb_video_checker.sv",
      "tb/wbe_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=edges",
      "+test=cache",
      "+test=axi",
      "+test=apb +period_ns=8.000",
      "+test=reset_core",
      "+test=reset_pix",
      "+test=reset_apb",
      "+test=reset_all +verilator+rand+reset+2",
      "+test=display",
      "+test=underflow",
      "+test=color"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "model/wbe_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x16_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_band_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
