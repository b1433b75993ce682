{
  "top": "flim_fitter",
  "files": [
    "build/eco/src/rtl/flim_pkg.sv",
    "build/eco/src/rtl/fit_tables_pkg.sv",
    "build/eco/src/rtl/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.474,
      "target_ns": 8.474
    },
    {
      "port": "rx_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rx_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "flim_fitter_tb",
    "files": [
      "build/eco/src/tb/tb_stream_sender.sv",
      "build/eco/src/tb/tb_result_checker.sv",
      "build/eco/src/tb/tb_port_monitor.sv",
      "build/eco/src/tb/flim_fitter_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco/src/tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +cases=build/eco/src/tests/cases",
      "+test=mixed +cases=build/eco/src/tests/cases",
      "+test=config +cases=build/eco/src/tests/cases",
      "+test=tail +cases=build/eco/src/tests/cases",
      "+test=errors +cases=build/eco/src/tests/cases",
      "+test=corner +cases=build/eco/src/tests/cases",
      "+test=credit +cases=build/eco/src/tests/cases",
      "+test=stall +cases=build/eco/src/tests/cases",
      "+test=reset_core +seed=2 +verilator+rand+reset+2 +cases=build/eco/src/tests/cases",
      "+test=reset_rx +seed=3 +verilator+rand+reset+2 +cases=build/eco/src/tests/cases",
      "+test=reset_both +seed=4 +verilator+rand+reset+2 +cases=build/eco/src/tests/cases",
      "+test=min_count +verilator+rand+reset+2 +cases=build/eco/src/tests/cases"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco/src/model/flim_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "fit_partition"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "eco/eco.mk",
    "sdc": [
      "flow/sdc/flim_fitter_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_lane_cycles_per_pixel",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}