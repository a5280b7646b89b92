{
  "top": "aenc_chip",
  "files": [
    "rtl/aenc_cfg_pkg.sv",
    "rtl/aenc_sync.sv",
    "rtl/aenc_rst_sync.sv",
    "rtl/aenc_clk_mux.sv",
    "rtl/aenc_clk_gate.sv",
    "rtl/aenc_flag_sr.sv",
    "rtl/aenc_sram_2048x64.sv",
    "rtl/aenc_sram_1024x64.sv",
    "rtl/aenc_sram_512x64.sv",
    "rtl/aenc_sram_256x48.sv",
    "rtl/aenc_crc16.sv",
    "rtl/aenc_cmul.sv",
    "rtl/aenc_tdm_rx.sv",
    "rtl/aenc_strip_capture.sv",
    "rtl/aenc_window.sv",
    "rtl/aenc_transient.sv",
    "rtl/aenc_xform_energy.sv",
    "rtl/aenc_xform.sv",
    "rtl/aenc_mask.sv",
    "rtl/aenc_quant_code.sv",
    "rtl/aenc_quant_lane.sv",
    "rtl/aenc_quant_emit.sv",
    "rtl/aenc_loopctl.sv",
    "rtl/aenc_quant.sv",
    "rtl/aenc_pack.sv",
    "rtl/aenc_outport.sv",
    "rtl/aenc_spi.sv",
    "rtl/aenc_ctrl.sv",
    "rtl/aenc_resets.sv",
    "rtl/aenc_core.sv",
    "rtl/aenc_chip.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 11.764,
      "target_ns": 11.764
    },
    {
      "port": "tdm_bclk",
      "period_ns": 81.38,
      "target_ns": 81.38
    },
    {
      "port": "spi_sclk",
      "period_ns": 100.0,
      "target_ns": 100.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "aenc_tb",
    "files": [
      "tb/aenc_tb_pkg.sv",
      "tb/aenc_tb_tdm.sv",
      "tb/aenc_tb_spi.sv",
      "tb/aenc_tb_outport.sv",
      "tb/aenc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +case=workload_l2",
      "+test=tdm +case=transient +bclk_clocks=3 +sclk_clocks=9",
      "+test=passes +case=passes +bclk_clocks=3 +sclk_clocks=9",
      "+test=steady +case=steady_flags +bclk_clocks=3 +sclk_clocks=9",
      "+test=resets +case=reset_enc +mid=reset_pin +pre=reset_pre +post=reset_soft +bclk_clocks=3 +sclk_clocks=9",
      "+test=registers"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/aenc/stream.py",
  "macros": [
    "RM_IHPSG13_1P_2048x64_c2_bm_bist",
    "RM_IHPSG13_1P_1024x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "aenc_quant"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/aenc/config.mk",
    "sdc": [
      "constraints/aenc_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_block_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
