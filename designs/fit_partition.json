{
  "top": "fit_partition",
  "files": [
    "rtl/flim_pkg.sv",
    "rtl/fit_tables_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_512x64.sv",
    "rtl/div_unit.sv",
    "rtl/log_unit.sv",
    "rtl/exp_unit.sv",
    "rtl/recip_unit.sv",
    "rtl/part_ctrl.sv",
    "rtl/bank_ctrl.sv",
    "rtl/lane_datapath.sv",
    "rtl/fit_lane.sv",
    "rtl/update_unit.sv",
    "rtl/fit_partition.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 8.0, "target_ns": 8.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "bench": {
    "top": "flim_fitter_tb",
    "files": [
      "rtl/sync_cell.sv",
      "rtl/reset_sync.sv",
      "rtl/rx_fifo.sv",
      "rtl/pkt_parser.sv",
      "rtl/cfg_regs.sv",
      "rtl/dispatcher.sv",
      "rtl/result_collect.sv",
      "rtl/reorder_buf.sv",
      "rtl/res_out.sv",
      "rtl/flim_fitter.sv",
      "tb/tb_stream_sender.sv",
      "tb/tb_result_checker.sv",
      "tb/tb_port_monitor.sv",
      "tb/flim_fitter_tb.sv"
    ],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "instance": "dut.u_part0",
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
  "macros": ["RM_IHPSG13_1P_512x64_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/partition.mk",
    "sdc": ["flow/sdc/fit_partition_func.sdc"]
  },
  "goal": {"figure": "bench_lane_cycles_per_pixel", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
