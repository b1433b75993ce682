# ==============================================================================
# pdn.tcl : flim_fitter supply grid, partition and SRAM joins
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
# Partition cover
# ------------------------------------------------------------------------------
# A partition's TopMetal1 is its own supply pins. A TopMetal1 obstruction over
# each partition keeps the top's straps, and later its signal wires, off it.
# It reaches 3 um past the edge, since pdngen ends a strap up to half its
# width inside an obstruction.
set block [ord::get_db_block]
set top_metal_1 [[ord::get_db_tech] findLayer TopMetal1]
set cover_margin [$block micronsToDbu 3.0]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fit_partition"} {
    set box [$inst getBBox]
    odb::dbObstruction_create $block $top_metal_1 \
      [expr {[$box xMin] - $cover_margin}] [expr {[$box yMin] - $cover_margin}] \
      [expr {[$box xMax] + $cover_margin}] [expr {[$box yMax] + $cover_margin}]
  }
}

# ------------------------------------------------------------------------------
# Core grid
# ------------------------------------------------------------------------------
# TopMetal2 carries the supply across the whole die and is the top's pin
# layer. TopMetal1 straps bring it down to the spine's Metal1 rails.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe  -grid core -layer Metal1    -width 0.44 -followpins
add_pdn_stripe  -grid core -layer TopMetal1 -width 2.40 -pitch 60.0 -offset 15.0 \
  -spacing 27.6

# TopMetal2 straps are fed at both ends by a ring at the die edge, so their
# width sets most of the top's drop. Each VDD strap crosses every partition at
# partition y = feed_offset + k x feed_pitch, where the partition's feed points
# lie, and each VSS strap half a pitch from it. An offset places a strap's
# centre above the core's edge.
set feed_width  $outline(feed_width)
set feed_pitch  $outline(feed_pitch)
set feed_vdd    [expr {fmod($north_y + $outline(feed_offset) - $margin_y, $feed_pitch)}]
set feed_vss    [expr {fmod($feed_vdd + $feed_pitch / 2, $feed_pitch)}]
add_pdn_stripe  -grid core -layer TopMetal2 -width $feed_width -pitch $feed_pitch -offset $feed_vdd \
  -nets VDD -extend_to_boundary
add_pdn_stripe  -grid core -layer TopMetal2 -width $feed_width -pitch $feed_pitch -offset $feed_vss \
  -nets VSS -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# ------------------------------------------------------------------------------
# Partitions
# ------------------------------------------------------------------------------
# A partition's supply pins are its own TopMetal1 straps, so the top adds no
# straps over it and only drops vias from the TopMetal2 straps that cross.
define_pdn_grid -name partition -macro -cells fit_partition -voltage_domains CORE \
  -grid_over_boundary
add_pdn_connect -grid partition -layers {TopMetal1 TopMetal2}

# ------------------------------------------------------------------------------
# Reorder macros
# ------------------------------------------------------------------------------
# Metal5 straps cross the macros' Metal4 supply pins over their full height,
# as in the partition's bank grid.
define_pdn_grid -name reorder -macro -cells RM_IHPSG13_1P_512x64_c2_bm_bist \
  -voltage_domains CORE -grid_over_boundary -halo {6 6 6 6}
add_pdn_stripe  -grid reorder -layer Metal5 -width 2.0 -pitch 24.0 -offset 8.0 -spacing 8.0
add_pdn_connect -grid reorder -layers {Metal4 Metal5}
add_pdn_connect -grid reorder -layers {Metal5 TopMetal1}

pdngen
global_connect
