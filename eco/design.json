{
  "top": "iqit",
  "files": [
    "build/eco/src/rtl/iqit_pkg.sv",
    "build/eco/src/rtl/iqit.sv",
    "build/eco/src/rtl/iqit_axi_lite.sv",
    "build/eco/src/rtl/iqit_clk_mux.sv",
    "build/eco/src/rtl/iqit_clk_rst.sv",
    "build/eco/src/rtl/iqit_coef_in.sv",
    "build/eco/src/rtl/iqit_coef_tile.sv",
    "build/eco/src/rtl/iqit_ctrl.sv",
    "build/eco/src/rtl/iqit_dequant.sv",
    "build/eco/src/rtl/iqit_icg.sv",
    "build/eco/src/rtl/iqit_lfnst.sv",
    "build/eco/src/rtl/iqit_pass.sv",
    "build/eco/src/rtl/iqit_reorder.sv",
    "build/eco/src/rtl/iqit_resid_out.sv",
    "build/eco/src/rtl/iqit_sram_1p256x128.sv",
    "build/eco/src/rtl/iqit_sram_1p64x256.sv",
    "build/eco/src/rtl/iqit_sram_2p64x64.sv",
    "build/eco/src/rtl/iqit_sync.sv",
    "build/eco/src/rtl/iqit_table_decode.sv",
    "build/eco/src/rtl/iqit_table_load.sv",
    "build/eco/src/rtl/iqit_transpose.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.714,
      "target_ns": 0.714
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "s_axi_aresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "iqit_tb",
    "files": [
      "build/eco/src/tb/iqit_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=transforms",
      "+test=lfnst",
      "+test=quant",
      "+test=workload",
      "+test=latency",
      "+test=backpressure",
      "+test=core_reset",
      "+test=axi_reset",
      "+test=idle",
      "+test=registers",
      "+test=test_mode",
      "+test=ts"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/iqit_model.py",
  "macros": [
    "fakeregfile_64x64",
    "fakeram7_64x256",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/iqit_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_residuals_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "VLSI Design of 2D IDCT Architecture for HEVC"
    ]
  }
}
