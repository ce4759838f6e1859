{
  "top": "dibber_udc",
  "files": [
    "build/grade22/src/rtl/udc_core_ctrl.sv",
    "build/grade22/src/rtl/udc_bank_pipe.sv",
    "build/grade22/src/rtl/udc_clock_gate.sv",
    "build/grade22/src/rtl/udc_tie_cell.sv",
    "build/grade22/src/rtl/udc_sram_128x64_2p.sv",
    "build/grade22/src/rtl/udc_corr_banks.sv",
    "build/grade22/src/rtl/udc_sram_256x64.sv",
    "build/grade22/src/rtl/udc_highlight_store.sv",
    "build/grade22/src/rtl/udc_kernel_lane.sv",
    "build/grade22/src/rtl/udc_lane_rotator.sv",
    "build/grade22/src/rtl/udc_sram_64x256.sv",
    "build/grade22/src/rtl/udc_kernel_engine.sv",
    "build/grade22/src/rtl/udc_correction.sv",
    "build/grade22/src/rtl/udc_axis_in.sv",
    "build/grade22/src/rtl/udc_axis_out.sv",
    "build/grade22/src/rtl/udc_correct.sv",
    "build/grade22/src/rtl/udc_detector.sv",
    "build/grade22/src/rtl/udc_luma_window.sv",
    "build/grade22/src/rtl/udc_sram_256x128.sv",
    "build/grade22/src/rtl/udc_row_delay.sv",
    "build/grade22/src/rtl/udc_shading.sv",
    "build/grade22/src/rtl/udc_pixel_path.sv",
    "build/grade22/src/rtl/udc_regs.sv",
    "build/grade22/src/rtl/udc_reset_sync.sv",
    "build/grade22/src/rtl/dibber_udc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.666,
      "target_ns": 0.666
    },
    {
      "port": "clk_reg",
      "period_ns": 1.332,
      "target_ns": 1.332
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_reg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "dibber_udc_tb",
    "files": [
      "build/grade22/src/model/udc_model_pkg.sv",
      "build/grade22/src/tb/udc_tb_pkg.sv",
      "build/grade22/src/tb/dibber_udc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 8,
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=halfrate",
      "+test=backpressure",
      "+test=narrow",
      "+test=framing",
      "+test=registers",
      "+test=tables",
      "+test=highlights",
      "+test=resets,lastbeaterror,enablefall,axilreset,clearfall,shortframes",
      "+test=rebuild,rebuildtime",
      "+test=sameword,rowready"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/grade22/src/model/udc_model_pkg.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128",
    "fakeram7_64x256",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/grade1500/config.mk",
    "sdc": [
      "flow/constraints/func_1500.sdc",
      "flow/constraints/reset_responses_1500.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pixels_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
