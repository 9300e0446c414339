{
  "top": "tcal_top",
  "files": [
    "build/revc/src/rtl/tcal_pkg.sv",
    "build/revc/src/rtl/tcal_clock_gate.sv",
    "build/revc/src/rtl/tcal_sram_256x64.sv",
    "build/revc/src/rtl/tcal_sram_64x256.sv",
    "build/revc/src/rtl/tcal_sync.sv",
    "build/revc/src/rtl/slice_hit_in.sv",
    "build/revc/src/rtl/slice_window.sv",
    "build/revc/src/rtl/slice_steer.sv",
    "build/revc/src/rtl/slice_bank.sv",
    "build/revc/src/rtl/slice_sweep.sv",
    "build/revc/src/rtl/slice_reciprocal.sv",
    "build/revc/src/rtl/slice_cdu.sv",
    "build/revc/src/rtl/slice_stream_out.sv",
    "build/revc/src/rtl/slice_ctrl.sv",
    "build/revc/src/rtl/tcal_slice.sv",
    "build/revc/src/rtl/top_reset.sv",
    "build/revc/src/rtl/top_ev_in.sv",
    "build/revc/src/rtl/top_cfg.sv",
    "build/revc/src/rtl/top_wb.sv",
    "build/revc/src/rtl/top_hit_dist.sv",
    "build/revc/src/rtl/top_word_fifo.sv",
    "build/revc/src/rtl/top_out_pair.sv",
    "build/revc/src/rtl/top_gather.sv",
    "build/revc/src/rtl/top_divide.sv",
    "build/revc/src/rtl/top_converge.sv",
    "build/revc/src/rtl/top_res.sv",
    "build/revc/src/rtl/top_through.sv",
    "build/revc/src/rtl/tcal_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_cal",
      "period_ns": 0.8888,
      "target_ns": 0.8888
    },
    {
      "port": "clk_rd",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_cal_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_rd_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tcal_top_tb",
    "files": [
      "build/revc/src/tb/tcal_top_tb.sv"
    ],
    "inc": [
      "build/revc/src"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=26 +marked=25",
      "+test=calibration +seed=27 +marked=50",
      "+test=link +seed=3",
      "+test=failed +seed=4",
      "+test=reset_identify +seed=8 +marked=50 +verilator+rand+reset+2 +verilator+seed+8",
      "+test=window_wrap +seed=11",
      "+test=hot_codes_return +seed=10",
      "+test=merged_link +seed=21",
      "+test=converge_restart +seed=22",
      "+test=converge_limit +seed=23",
      "+test=converge_clear +seed=24",
      "+test=converge_frozen +seed=25"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/tcal_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_64x256",
    "tcal_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/tcal_top_func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
