{
  "top": "fit_partition",
  "files": [
    "build/eco/src/rtl/flim_pkg.sv",
    "build/eco/src/rtl/fit_tables_pkg.sv",
    "build/eco/src/rtl/clock_gate.sv",
    "build/eco/src/rtl/sram_512x64.sv",
    "build/eco/src/rtl/div_unit.sv",
    "build/eco/src/rtl/log_unit.sv",
    "build/eco/src/rtl/exp_unit.sv",
    "build/eco/src/rtl/recip_unit.sv",
    "build/eco/src/rtl/part_ctrl.sv",
    "build/eco/src/rtl/bank_ctrl.sv",
    "build/eco/src/rtl/lane_datapath.sv",
    "build/eco/src/rtl/fit_lane.sv",
    "build/eco/src/rtl/update_unit.sv",
    "build/eco/src/rtl/fit_partition.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.474,
      "target_ns": 8.474
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "flim_fitter_tb",
    "files": [
      "build/eco/src/rtl/sync_cell.sv",
      "build/eco/src/rtl/reset_sync.sv",
      "build/eco/src/rtl/rx_fifo.sv",
      "build/eco/src/rtl/pkt_parser.sv",
      "build/eco/src/rtl/cfg_regs.sv",
      "build/eco/src/rtl/dispatcher.sv",
      "build/eco/src/rtl/result_collect.sv",
      "build/eco/src/rtl/reorder_buf.sv",
      "build/eco/src/rtl/res_out.sv",
      "build/eco/src/rtl/flim_fitter.sv",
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
    "instance": "dut.u_part0",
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
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "eco/eco.mk",
    "sdc": [
      "flow/sdc/fit_partition_func.sdc"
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