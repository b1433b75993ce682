# ============================================================================
# flim_fitter.toml : sign-off configuration of the top level
# ============================================================================

include = ["signoff/flim_fitter.limits.toml", "signoff/flim_fitter_feed.toml", "signoff/flim_fitter_common.toml"]
design  = "design.json"

# The drc deck's flat maximal rule set took 2 h 13 min on run T3's GDS.
patience = 2

# Trial build folders may be judged with -D build=FOLDER -D part=FOLDER.
[vars]
build = "build/flim_fitter"
part  = "build/fit_partition"

[files]
synth = "$build/1_synth.v"
odb   = "$build/6_final.odb"
gds   = "$build/6_final.gds"

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "fit_partition"
lef  = "$part/views/fit_partition.lef"
gds  = "$part/6_final.gds"
lib  = { slow = "$part/views/fit_partition_slow.lib", typical = "$part/views/fit_partition_typ.lib", fast = "$part/views/fit_partition_fast.lib" }

# ----------------------------------------------------------------------------
# Activity testbench
# ----------------------------------------------------------------------------

# Gated clocks, macro accesses and idle timeout timing against the
# specification (FLIM Lifetime Fitter: Testbench, section 9)
[[extra_bench]]
top       = "activity_tb"
files     = [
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
