{
  "top": "dibber_udc",
  "files": [
    "build/lanes2/src/rtl/udc_core_ctrl.sv",
    "build/lanes2/src/rtl/udc_bank_pipe.sv",
    "build/lanes2/src/rtl/udc_clock_gate.sv",
    "build/lanes2/src/rtl/udc_tie_cell.sv",
    "build/lanes2/src/rtl/udc_sram_128x64_2p.sv",
    "build/lanes2/src/rtl/udc_corr_banks.sv",
    "build/lanes2/src/rtl/udc_sram_256x64.sv",
    "build/lanes2/src/rtl/udc_highlight_store.sv",
    "build/lanes2/src/rtl/udc_kernel_lane.sv",
    "build/lanes2/src/rtl/udc_lane_rotator.sv",
    "build/lanes2/src/rtl/udc_kernel_engine.sv",
    "build/lanes2/src/rtl/udc_correction.sv",
    "build/lanes2/src/rtl/udc_axis_in.sv",
    "build/lanes2/src/rtl/udc_axis_out.sv",
    "build/lanes2/src/rtl/udc_correct.sv",
    "build/lanes2/src/rtl/udc_detector.sv",
    "build/lanes2/src/rtl/udc_luma_window.sv",
    "build/lanes2/src/rtl/udc_sram_256x128.sv",
    "build/lanes2/src/rtl/udc_row_delay.sv",
    "build/lanes2/src/rtl/udc_shading.sv",
    "build/lanes2/src/rtl/udc_pixel_path.sv",
    "build/lanes2/src/rtl/udc_regs.sv",
    "build/lanes2/src/rtl/udc_reset_sync.sv",
    "build/lanes2/src/rtl/dibber_udc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.709,
      "target_ns": 0.709
    },
    {
      "port": "clk_reg",
      "period_ns": 1.418,
      "target_ns": 1.418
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
      "build/lanes2/src/model/udc_model_pkg.sv",
      "build/lanes2/src/tb/udc_tb_pkg.sv",
      "build/lanes2/src/tb/dibber_udc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 8,
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=halfrate",
      "+test=backpressure",
      "+test=narrow,framing",
      "+test=registers,tables",
      "+test=highlights",
      "+test=resets,commitreset,lastbeaterror,enablefall,axilreset,clearfall,shortframes",
      "+test=rebuild,rebuildtime",
      "+test=sameword,rowready",
      "+test=fullload,fetchphase",
      "+test=rebuildphase,rebuildhold"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/lanes2/src/model/udc_model_pkg.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/lanes2/config.mk",
    "sdc": [
      "flow/constraints/func.sdc"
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
