{
  "top": "tcal_top",
  "files": [
    "rtl/tcal_pkg.sv",
    "rtl/tcal_clock_gate.sv",
    "rtl/tcal_sram_256x64.sv",
    "rtl/tcal_sram_64x256.sv",
    "rtl/tcal_sync.sv",
    "rtl/slice_hit_in.sv",
    "rtl/slice_window.sv",
    "rtl/slice_steer.sv",
    "rtl/slice_bank.sv",
    "rtl/slice_sweep.sv",
    "rtl/slice_reciprocal.sv",
    "rtl/slice_cdu.sv",
    "rtl/slice_stream_out.sv",
    "rtl/slice_ctrl.sv",
    "rtl/tcal_slice.sv",
    "rtl/top_reset.sv",
    "rtl/top_ev_in.sv",
    "rtl/top_cfg.sv",
    "rtl/top_wb.sv",
    "rtl/top_hit_dist.sv",
    "rtl/top_word_fifo.sv",
    "rtl/top_out_pair.sv",
    "rtl/top_gather.sv",
    "rtl/top_divide.sv",
    "rtl/top_converge.sv",
    "rtl/top_res.sv",
    "rtl/top_through.sv",
    "rtl/tcal_top.sv"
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
      "tb/tcal_top_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=calibration +seed=2",
      "+test=window_wrap +seed=11",
      "+test=link +seed=3",
      "+test=failed +seed=4",
      "+test=reset_cal +seed=6",
      "+test=reset_both +seed=8 +verilator+rand+reset+2 +verilator+seed+8",
      "+test=reset_sweep +seed=9",
      "+test=hot_codes +seed=10"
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
