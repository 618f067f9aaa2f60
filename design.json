{
  "top": "iqit",
  "files": [
    "rtl/iqit_pkg.sv",
    "rtl/iqit.sv",
    "rtl/iqit_axi_lite.sv",
    "rtl/iqit_clk_mux.sv",
    "rtl/iqit_clk_rst.sv",
    "rtl/iqit_coef_in.sv",
    "rtl/iqit_coef_tile.sv",
    "rtl/iqit_ctrl.sv",
    "rtl/iqit_dequant.sv",
    "rtl/iqit_icg.sv",
    "rtl/iqit_lfnst.sv",
    "rtl/iqit_pass.sv",
    "rtl/iqit_reorder.sv",
    "rtl/iqit_resid_out.sv",
    "rtl/iqit_sram_1p256x128.sv",
    "rtl/iqit_sram_1p64x256.sv",
    "rtl/iqit_sram_2p64x64.sv",
    "rtl/iqit_sync.sv",
    "rtl/iqit_table_decode.sv",
    "rtl/iqit_table_load.sv",
    "rtl/iqit_transpose.sv"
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
      "tb/iqit_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=transforms+table_stall",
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
