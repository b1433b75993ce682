# ============================================================================
# flim_fitter_eco.toml : sign-off of the top's minimum-count ECO
# ============================================================================

include = ["signoff/flim_fitter.limits.toml", "signoff/flim_fitter_feed.toml", "signoff/flim_fitter_common.toml"]
design  = "designs/flim_fitter_eco.json"

# The drc deck's flat maximal rule set took 2 h 13 min on run T3's GDS.
patience = 2

[vars]
build = "build/eco/flim_fitter"
part  = "build/eco/fit_partition"

# The patched RTL's synthesis is the reference of the equivalence check.
[files]
synth = "$build/1_synth.v"
odb   = "$build/6_final.odb"
gds   = "$build/6_final.gds"

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# The patched partition's abstract carries the antenna values of its pins.
[[macro]]
name = "fit_partition"
lef  = "$part/views/fit_partition.lef"
gds  = "$part/6_final.gds"
lib  = { slow = "$part/views/fit_partition_slow.lib", typical = "$part/views/fit_partition_typ.lib", fast = "$part/views/fit_partition_fast.lib" }

# ----------------------------------------------------------------------------
# Release 1.0's routed database
# ----------------------------------------------------------------------------

[frozen]
start  = "build/flim_fitter/6_final.odb"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_cfg_regs.min_count*", "eco_clkbuf_leaf_*"]
reason = "the ECO adds the minimum-count register and its leaf buffers to the clock tree"

# ----------------------------------------------------------------------------
# ECO targets
# ----------------------------------------------------------------------------

[[goal]]
figure = "cells_added"
max    = 120

[[goal]]
figure = "cells_moved"
max    = 0
