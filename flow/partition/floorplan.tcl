# ==============================================================================
# floorplan.tcl : fit_partition outline, SRAM rows, pins and grid
# ==============================================================================
source flow/common.tcl
source flow/scan_stitch.tcl

set part_dir $::env(PART_DIR)
file mkdir $part_dir/reports

load_views slow
read_verilog $part_dir/1_synth.v
link_design fit_partition
set block [ord::get_db_block]

# Netlist preparation
# Mapping buffers are removed here, before anything is placed, and
# repair_design rebuilds what the placed netlist needs.
remove_buffers
scan_replace_flops

# ------------------------------------------------------------------------------
# Outline from utilization
# ------------------------------------------------------------------------------
source flow/outline.tcl
set target_utilization 0.52
set macro_gap          60.0
set row_height         3.78
set site_width         0.48
set margin_x           $outline(part_margin_x)
set margin_y           $outline(part_margin_y)
set scan_flop          [[ord::get_db] findMaster $scan_flop_master]
set flop_area          [expr {[$block dbuToMicrons [$scan_flop getWidth]] * [$block dbuToMicrons [$scan_flop getHeight]]}]

set macros_found {}
set cell_area 0.0
set flop_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros_found $inst
    continue
  }
  set area [expr {[$block dbuToMicrons [$master getWidth]] * [$block dbuToMicrons [$master getHeight]]}]
  set cell_area [expr {$cell_area + $area}]
  if {[$master getName] eq $scan_flop_master} {
    incr flop_count
  }
}
if {[llength $macros_found] != 4} {
  error "expected 4 bank macros, found [llength $macros_found]"
}

set macro_master [[lindex $macros_found 0] getMaster]
set macro_width  [$block dbuToMicrons [$macro_master getWidth]]
set macro_height [$block dbuToMicrons [$macro_master getHeight]]
set macro_area   [expr {$macro_width * $macro_height}]

# The partition takes the shape that lets four copies, the spine, the channel
# and the east column fill the top's 1.6:1 die. Whole rows set the height, and
# the width is then the least number of sites that holds the needed area.
set needed_area   [expr {$cell_area / $target_utilization + 4 * $macro_area}]
lassign [partition_outline $needed_area] solved_width solved_height
set rows          [expr {int(ceil(($solved_height - 2 * $margin_y) / $row_height))}]
set core_height   [expr {$rows * $row_height}]
set core_width    [expr {ceil($needed_area / $core_height / $site_width) * $site_width}]

# Fixed outline
# A release that keeps an earlier outline gives its core width, so that the
# top's plan and pins stay as they are. The width found above is still reported.
set derived_width $core_width
if {[info exists ::env(PART_CORE_WIDTH)] && $::env(PART_CORE_WIDTH) ne ""} {
  set core_width $::env(PART_CORE_WIDTH)
}
set row_width     [expr {2 * $macro_width + $macro_gap}]
if {$core_width < $row_width} {
  error "core width [format %.2f $core_width] um cannot hold a macro row of [format %.2f $row_width] um"
}
set band_height   [expr {$core_height - 2 * $macro_height}]
set utilization   [expr {$cell_area / ($core_width * $core_height - 4 * $macro_area)}]
set die_width     [expr {$core_width + 2 * $margin_x}]
set die_height    [expr {$core_height + 2 * $margin_y}]

set derivation [open $part_dir/reports/floorplan_derivation.txt w]
foreach {label value} [list \
    "scan flip-flops ($scan_flop_master)"  $flop_count \
    "standard-cell area, um2"            [format %.0f $cell_area] \
    "  of which flip-flops at [format %.2f $flop_area] um2" [format %.0f [expr {$flop_count * $flop_area}]] \
    "target utilization"                 $target_utilization \
    "macro footprint, um2 (x4)"          [format %.1f $macro_area] \
    "core area needed, um2"              [format %.0f $needed_area] \
    "solved partition for the top plan, um" [format "%.2f x %.2f" $solved_width $solved_height] \
    "core height, rows of $row_height um" $rows \
    "core width for the area needed, um"  [format %.2f $derived_width] \
    "core, um"                           [format "%.2f x %.2f" $core_width $core_height] \
    "macro row = 2 x $macro_width + $macro_gap, um" [format %.2f $row_width] \
    "standard-cell band between rows, um" [format %.2f $band_height] \
    "utilization reached"                [format %.4f $utilization] \
    "die, um"                            [format "%.2f x %.2f" $die_width $die_height] \
    "die area, um2"                      [format %.0f [expr {$die_width * $die_height}]]] {
  set line [format "%-48s %s" $label $value]
  puts $line
  puts $derivation $line
}
close $derivation

initialize_floorplan -site CoreSite \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

# Routing tracks
# The platform's Metal1 to Metal5 offsets miss the cell pins, so every layer
# takes the cell grid of 0.48 um across and 0.42 um up.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0  -x_pitch 4.0  -y_offset 2.0  -y_pitch 4.0

# ------------------------------------------------------------------------------
# Bank macros
# ------------------------------------------------------------------------------
# Side 0 forms the north row at R0 with its pins facing down into the band,
# side 1 the south row at MX with its pins facing up. Half 0 sits west, so with
# two lanes each lane reads the macros of its own half of the partition. The
# pair of each row stands either centred around the pin gap or at the corners.
set arrangement [expr {[info exists ::env(MACRO_ARRANGEMENT)] ? $::env(MACRO_ARRANGEMENT) : "centred"}]
set core_center [expr {$margin_x + $core_width / 2}]
switch $arrangement {
  centred {
    set west_x [expr {round(($core_center - $macro_gap / 2 - $macro_width) / $site_width) * $site_width}]
    set east_x [expr {$west_x + $macro_width + $macro_gap}]
  }
  corners {
    set west_x $margin_x
    set east_x [expr {floor(($margin_x + $core_width - $macro_width) / $site_width) * $site_width}]
  }
  default {
    error "unknown macro arrangement $arrangement"
  }
}
set south_y  $margin_y
set north_y  [expr {$margin_y + $core_height - $macro_height}]

foreach inst $macros_found {
  set name [$inst getName]
  if {![regexp {u_bank_s([01])_h([01])} $name -> side half]} {
    error "macro $name is not a bank macro"
  }
  set x [expr {$half == 0 ? $west_x : $east_x}]
  if {$side == 0} {
    place_macro -macro_name $name -location [list $x $north_y] -orientation R0 -exact
  } else {
    place_macro -macro_name $name -location [list $x $south_y] -orientation MX -exact
  }
  $inst setPlacementStatus FIRM
}

# Rows under the macros and their halos
set halo 6.0
cut_rows -halo_width_x $halo -halo_width_y $halo

# Gaps of the centred pair
# The north gap is a dead end for routing, so it gets no logic. Every signal
# pin enters through the south gap. With logic placed in it, global routing
# overflowed in the gap and at its mouth (37 edges), so the global placer keeps
# out of it and only the port buffers are legalized there.
if {$arrangement eq "centred"} {
  set north_gap [list [expr {$west_x + $macro_width}] $north_y $east_x [expr {$margin_y + $core_height}]]
  create_blockage -region $north_gap
  set south_gap [list [expr {$west_x + $macro_width}] $margin_y $east_x [expr {$south_y + $macro_height + $halo}]]
  create_blockage -region $south_gap -soft
}

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------
# Every signal pin sits on the south edge inside the south row's gap, where the
# top's spine meets the partition. The order follows the spine's west to east
# flow: write words in from the west, clock and test in the middle, result beats
# out to the east. Neighbours alternate between Metal2 and Metal4, so each layer
# keeps two tracks between pins.
proc bus {name high} {
  set bits {}
  for {set bit $high} {$bit >= 0} {incr bit -1} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}
set pin_order [concat [bus bw_data 31] [bus bw_addr 11] [bus bw_op 1] bw_valid \
  [bus bw_side_free 1] rst_n test_mode scan_en {scan_in[0]} {scan_out[0]} clk \
  {scan_in[1]} {scan_out[1]} pr_ready pr_valid pr_last [lreverse [bus pr_data 31]]]

set signal_count 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    incr signal_count
  }
}
if {$signal_count != [llength $pin_order]} {
  error "pin order lists [llength $pin_order] pins, the netlist has $signal_count"
}

set track       0.48
set gap_center  [expr {($west_x + $macro_width + $east_x) / 2}]
set first_track [expr {round(($gap_center - ([llength $pin_order] - 1) * $track / 2) / $track)}]
set index 0
foreach pin $pin_order {
  set layer [expr {$index % 2 == 0 ? "Metal2" : "Metal4"}]
  set x [expr {($first_track + $index) * $track}]
  place_pin -pin_name $pin -layer $layer -location [list $x 0.5] -pin_size {0.2 1.0} \
    -force_to_die_boundary -placed_status
  incr index
}

# ------------------------------------------------------------------------------
# Tie cells and grid
# ------------------------------------------------------------------------------
repair_tie_fanout -separation 10 sg13g2_tielo/L_LO
repair_tie_fanout -separation 10 sg13g2_tiehi/L_HI

source flow/partition/pdn.tcl

report_design_area
write_db $part_dir/2_floorplan.odb
