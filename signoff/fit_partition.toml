# ============================================================================
# fit_partition.toml : sign-off configuration of the partition
# ============================================================================

include = ["signoff/fit_partition.limits.toml", "signoff/fit_partition_feed.toml", "signoff/fit_partition_common.toml"]
design  = "designs/fit_partition.json"

# A trial build folder may be judged with -D build=FOLDER.
[vars]
build = "build/fit_partition"

[files]
synth = "$build/1_synth.v"
odb   = "$build/6_final.odb"
gds   = "$build/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# ----------------------------------------------------------------------------
# Activity testbench
# ----------------------------------------------------------------------------

# Gated clocks, macro accesses and idle timeout timing against the
# specification (FLIM Lifetime Fitter: Testbench, section 9). The top's RTL
# stands around the partition as in the main bench.
[[extra_bench]]
top       = "activity_tb"
files     = [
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
  "tb/activity_probes.sv",
  "tb/activity_tb.sv"
]
plusargs  = ["+test=steps", "+test=stream"]
timescale = "1ns/1ps"

# ----------------------------------------------------------------------------
# Speed grade
# ----------------------------------------------------------------------------

# Release 2.0 is the 125 MHz grade: the core clock closes at 8.000 ns, inside
# the locked longest period of 8.474 ns (specification, section 5.1).
[[goal]]
figure = "period_ns"
max = 8.0
