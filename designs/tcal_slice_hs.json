{
  "top": "tcal_slice",
  "files": [
    "build/hs/src/rtl/tcal_pkg.sv",
    "build/hs/src/rtl/tcal_clock_gate.sv",
    "build/hs/src/rtl/tcal_sram_256x64.sv",
    "build/hs/src/rtl/tcal_sram_64x256.sv",
    "build/hs/src/rtl/slice_hit_in.sv",
    "build/hs/src/rtl/slice_window.sv",
    "build/hs/src/rtl/slice_steer.sv",
    "build/hs/src/rtl/slice_bank.sv",
    "build/hs/src/rtl/slice_sweep.sv",
    "build/hs/src/rtl/slice_reciprocal.sv",
    "build/hs/src/rtl/slice_cdu.sv",
    "build/hs/src/rtl/slice_stream_out.sv",
    "build/hs/src/rtl/slice_ctrl.sv",
    "build/hs/src/rtl/tcal_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_cal",
      "period_ns": 0.8,
      "target_ns": 0.8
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
      "build/hs/src/tb/tcal_slice_tb.sv"
    ],
    "inc": [
      "build/hs/src"
    ],
    "data": [],
    "seconds": 20,
    "plusargs": [
      "+test=workload +seed=25 +marked=25 +period_ns=0.8",
      "+test=ordering +seed=2 +period_ns=0.8",
      "+test=saturation +seed=3 +period_ns=0.8",
      "+test=density +seed=4 +period_ns=0.8",
      "+test=reset +seed=5 +verilator+rand+reset+2 +period_ns=0.8",
      "+test=stress +seed=11 +period_ns=0.8",
      "+test=lanes +seed=7 +period_ns=0.8",
      "+test=merge_forward +seed=21 +period_ns=0.8",
      "+test=merge_lanes +seed=22 +period_ns=0.8",
      "+test=merge_eight +seed=26 +period_ns=0.8",
      "+test=merge_saturation +seed=23 +period_ns=0.8",
      "+test=merge_counts +seed=24 +period_ns=0.8"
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
      "constraints/tcal_slice_hs_func.sdc"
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
