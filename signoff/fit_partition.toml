# ============================================================================
# fit_partition.toml : sign-off configuration of the partition
# ============================================================================

include = ["signoff/fit_partition.limits.toml", "signoff/fit_partition_feed.toml"]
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
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["flow/sdc/fit_partition_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/sdc/fit_partition_shift.sdc"]

# ----------------------------------------------------------------------------
# Port budgets toward the top
# ----------------------------------------------------------------------------

[timing]
max_fanout = 8

[[timing.port]]
name      = "bw_*"
modes     = ["func"]
input_ns  = [0.0, 4.2]
output_ns = [0.0, 4.2]

[[timing.port]]
name      = "pr_*"
modes     = ["func"]
input_ns  = [0.0, 4.2]
output_ns = [0.0, 4.2]

[[timing.port]]
name     = "rst_n"
input_ns = [0.0, 4.2]

[[timing.port]]
name      = "bw_*"
modes     = ["shift"]
input_ns  = [0.0, 4.2]
output_ns = [0.0, 4.2]

[[timing.port]]
name      = "pr_*"
modes     = ["shift"]
input_ns  = [0.0, 4.2]
output_ns = [0.0, 4.2]

[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 4.2]
output_ns = [0.0, 4.2]

[[timing.port]]
name      = "scan_*"
modes     = ["shift"]
input_ns  = [0.0, 20.0]
output_ns = [0.0, 20.0]

[[timing.port]]
name    = "*"
driver  = "sg13g2_buf_4"
load_ff = 20

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
ports  = ["scan_in*", "scan_out*"]
hold   = { scan_en = 0, test_mode = 0 }
stage  = "layout"
reason = "scan flip-flops replace the plain ones and the chains are stitched after global placement"
