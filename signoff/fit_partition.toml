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
