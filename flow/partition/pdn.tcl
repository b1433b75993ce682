# ==============================================================================
# pdn.tcl : fit_partition supply grid and macro grid
# ==============================================================================

# Supply connections
add_global_connection -net VDD -pin_pattern {^VDD$}       -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$}       -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
# Core grid
# ------------------------------------------------------------------------------
# The TopMetal1 straps are the partition's supply pins, joined by the top's
# TopMetal2 straps. Each rail reaches them through a via stack with one row of
# 20 ohm cuts, which sets most of the drop, so each net has a strap every 30 um.
# Metal5 gets no via to a strap narrower than 2.2 um.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe  -grid core -layer Metal1    -width 0.44 -followpins
add_pdn_stripe  -grid core -layer TopMetal1 -width 2.2 -pitch 30.0 -offset 7.5 \
  -spacing 12.8 -extend_to_boundary

# One more VDD strap stands at each end of the core, because the regular
# pattern leaves the ends of the VDD rails about 20 um past their last strap.
set core_width [$block dbuToMicrons [[$block getCoreArea] dx]]
add_pdn_stripe  -grid core -layer TopMetal1 -width 2.2 -pitch 30.0 -offset 1.1 \
  -number_of_straps 1 -nets VDD -extend_to_boundary
add_pdn_stripe  -grid core -layer TopMetal1 -width 2.2 -pitch 30.0 -offset [expr {$core_width - 6.5}] \
  -number_of_straps 1 -nets VDD -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# ------------------------------------------------------------------------------
# Macro grid
# ------------------------------------------------------------------------------
# VDD! and VSS! run up the full macro on Metal4, VDDARRAY! only above 45.5 um and
# part of VDD! only below 38.8 um, so the Metal5 straps span the whole height at
# a pitch that puts a pair on both sides of that split.
define_pdn_grid -name bank -macro -cells RM_IHPSG13_1P_512x64_c2_bm_bist \
  -voltage_domains CORE -grid_over_boundary -halo [lrepeat 4 $halo]
add_pdn_stripe  -grid bank -layer Metal5 -width 2.0 -pitch 24.0 -offset 8.0 -spacing 8.0
add_pdn_connect -grid bank -layers {Metal4 Metal5}
add_pdn_connect -grid bank -layers {Metal5 TopMetal1}

pdngen
global_connect
