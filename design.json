{
  "top": "xf_core",
  "files": [
    "rtl/xf_pkg.sv",
    "rtl/sram_256x64.sv",
    "rtl/clock_gate.sv",
    "rtl/delay_line.sv",
    "rtl/frac_interp.sv",
    "rtl/phase_nco.sv",
    "rtl/fringe_rotator.sv",
    "rtl/own_delay.sv",
    "rtl/lag_chain.sv",
    "rtl/acc_bank.sv",
    "rtl/station_regs.sv",
    "rtl/xf_station.sv",
    "rtl/lane_ingress.sv",
    "rtl/bcast_hub.sv",
    "rtl/cmd_parser.sv",
    "rtl/model_engine.sv",
    "rtl/run_control.sv",
    "rtl/packetizer.sv",
    "rtl/readout_merge.sv",
    "rtl/xf_core.sv"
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
  "model": "model/xfmodel.py",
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
