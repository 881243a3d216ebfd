{
  "top": "xf_core",
  "files": [
    "build/eco/project/rtl/xf_pkg.sv",
    "build/eco/project/rtl/sram_256x64.sv",
    "build/eco/project/rtl/clock_gate.sv",
    "build/eco/project/rtl/delay_line.sv",
    "build/eco/project/rtl/frac_interp.sv",
    "build/eco/project/rtl/phase_nco.sv",
    "build/eco/project/rtl/fringe_rotator.sv",
    "build/eco/project/rtl/own_delay.sv",
    "build/eco/project/rtl/lag_chain.sv",
    "build/eco/project/rtl/acc_bank.sv",
    "build/eco/project/rtl/station_regs.sv",
    "build/eco/project/rtl/xf_station.sv",
    "build/eco/project/rtl/lane_ingress.sv",
    "build/eco/project/rtl/bcast_hub.sv",
    "build/eco/project/rtl/cmd_parser.sv",
    "build/eco/project/rtl/model_engine.sv",
    "build/eco/project/rtl/run_control.sv",
    "build/eco/project/rtl/packetizer.sv",
    "build/eco/project/rtl/readout_merge.sv",
    "build/eco/project/rtl/xf_core.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "xf_core_tb",
    "files": [
      "tb/xf_core_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=lags",
      "+test=reconfig",
      "+test=packets",
      "+test=earliest",
      "+test=short",
      "+test=modelstep",
      "+test=marks",
      "+test=overrun",
      "+test=reset",
      "+test=phase0",
      "+test=clamp"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/eco/project/model/xfmodel.py",
  "macros": [
    "fakeram_256x64",
    "xf_station"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/xf_core/config.mk",
    "sdc": [
      "constraints/xf_core.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_lag_products_per_cycle",
    "claimed": 640
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
