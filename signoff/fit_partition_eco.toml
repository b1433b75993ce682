# ============================================================================
# fit_partition_eco.toml : sign-off of the partition's minimum-count ECO
# ============================================================================

include = ["signoff/fit_partition.limits.toml", "signoff/fit_partition_feed.toml", "signoff/fit_partition_common.toml"]
design  = "designs/fit_partition_eco.json"

[vars]
build = "build/eco/fit_partition"

# The patched RTL's synthesis is the reference of the equivalence check.
[files]
synth = "$build/1_synth.v"
odb   = "$build/6_final.odb"
gds   = "$build/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# ----------------------------------------------------------------------------
# Release 1.0's routed database
# ----------------------------------------------------------------------------

[frozen]
start  = "build/fit_partition/6_final.odb"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["g_lane[0].u_lane.min_count*", "eco_*"]
reason = "the ECO adds the minimum-count register, its leaf, reset and scan enable buffers and the patch logic (eco_*)"

# ----------------------------------------------------------------------------
# ECO targets
# ----------------------------------------------------------------------------

[[goal]]
figure = "cells_added"
max    = 150

[[goal]]
figure = "cells_moved"
max    = 0
