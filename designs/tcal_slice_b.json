{
  "top": "tcal_slice",
  "files": [
    "build/revb/src/rtl/tcal_pkg.sv",
    "build/revb/src/rtl/tcal_clock_gate.sv",
    "build/revb/src/rtl/tcal_sram_256x64.sv",
    "build/revb/src/rtl/tcal_sram_64x256.sv",
    "build/revb/src/rtl/slice_hit_in.sv",
    "build/revb/src/rtl/slice_window.sv",
    "build/revb/src/rtl/slice_steer.sv",
    "build/revb/src/rtl/slice_bank.sv",
    "build/revb/src/rtl/slice_sweep.sv",
    "build/revb/src/rtl/slice_reciprocal.sv",
    "build/revb/src/rtl/slice_cdu.sv",
    "build/revb/src/rtl/slice_stream_out.sv",
    "build/revb/src/rtl/slice_ctrl.sv",
    "build/revb/src/rtl/tcal_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_cal",
      "period_ns": 0.8888,
      "target_ns": 0.8888
    }
  ],
  "reset": {
    "port": "rst_cal_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "tcal_slice_tb",
    "files": [
      "build/revb/src/tb/tcal_slice_tb.sv"
    ],
    "inc": [
      "build/revb/src"
    ],
    "data": [],
    "seconds": 20,
    "plusargs": [
      "+test=workload +seed=25 +marked=25",
      "+test=ordering +seed=2",
      "+test=saturation +seed=3",
      "+test=density +seed=4",
      "+test=reset +seed=5 +verilator+rand+reset+2",
      "+test=stress +seed=11",
      "+test=lanes +seed=7",
      "+test=merge_forward +seed=21",
      "+test=merge_lanes +seed=22",
      "+test=merge_eight +seed=26",
      "+test=merge_saturation +seed=23",
      "+test=merge_counts +seed=24"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/tcal_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/tcal_slice_func.sdc"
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
