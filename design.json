{
  "top": "flim_fitter",
  "files": ["rtl/flim_pkg.sv", "rtl/fit_tables_pkg.sv", "rtl/*.sv"],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 8.0, "target_ns": 8.0},
    {"port": "rx_clk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "rx_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "flim_fitter_tb",
    "files": ["tb/tb_stream_sender.sv", "tb/tb_result_checker.sv", "tb/tb_port_monitor.sv", "tb/flim_fitter_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=mixed",
      "+test=config",
      "+test=tail",
      "+test=errors",
      "+test=corner",
      "+test=credit",
      "+test=stall",
      "+test=reset_core +seed=2 +verilator+rand+reset+2",
      "+test=reset_rx +seed=3 +verilator+rand+reset+2",
      "+test=reset_both +seed=4 +verilator+rand+reset+2",
      "+test=min_count +verilator+rand+reset+2"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/flim_model.py",
  "macros": ["RM_IHPSG13_1P_512x64_c2_bm_bist", "fit_partition"],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/top.mk",
    "sdc": ["flow/sdc/flim_fitter_func.sdc"]
  },
  "goal": {"figure": "bench_lane_cycles_per_pixel", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
