# ==============================================================================
# floorplan.tcl : flim_fitter outline, partitions, keep-out and pins
# ==============================================================================
source flow/common.tcl
source flow/scan_stitch.tcl

set top_dir $::env(TOP_DIR)
file mkdir $top_dir/reports

load_views slow
set_thread_count 4
read_verilog $top_dir/1_synth.v
link_design flim_fitter
set block [ord::get_db_block]

# Netlist preparation
remove_buffers
scan_replace_flops

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------
set partitions {}
set reorder_macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq "fit_partition"} {
    lappend partitions $inst
  } elseif {[$master isBlock]} {
    lappend reorder_macros $inst
  }
}
set partitions [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $partitions]
if {[llength $partitions] != 4 || [llength $reorder_macros] != 2} {
  error "expected 4 partitions and 2 reorder macros, found [llength $partitions] and [llength $reorder_macros]"
}

proc master_size {inst} {
  set block [ord::get_db_block]
  set master [$inst getMaster]
  return [list [$block dbuToMicrons [$master getWidth]] [$block dbuToMicrons [$master getHeight]]]
}
lassign [master_size [lindex $partitions 0]] part_width part_height
lassign [master_size [lindex $reorder_macros 0]] macro_width macro_height

source flow/outline.tcl
set margin_x      $outline(top_margin_x)
set margin_y      $outline(top_margin_y)
set row_channel   $outline(row_channel)
set keepout_size  $outline(east_column)
set spine_height  $outline(spine)

# The partition's outline was solved for this plan, so the die follows from
# it. The width is rounded up to whole sites, in the east column.
set plan_width [expr {$margin_x + 2 * $part_width + $row_channel + $keepout_size}]
set die_width  [expr {ceil($plan_width / 0.48 - 1e-6) * 0.48}]
set die_height [expr {2 * $part_height + $spine_height + 2 * $margin_y}]

set derivation [open $top_dir/reports/floorplan_derivation.txt w]
foreach {label value} [list \
    "partition (from its abstract), um"  [format "%.2f x %.2f" $part_width $part_height] \
    "reorder macro, um"                  [format "%.2f x %.2f" $macro_width $macro_height] \
    "row channel, um"                    $row_channel \
    "keep-out, um"                       "$keepout_size x $keepout_size" \
    "width = margin + 2 x partition + channel + east column, um" [format %.2f $plan_width] \
    "die, um"                            [format "%.2f x %.2f" $die_width $die_height] \
    "die area, um2"                      [format %.0f [expr {$die_width * $die_height}]] \
    "aspect ratio"                       [format %.3f [expr {$die_width / $die_height}]] \
    "spine height, um"                   [format %.2f $spine_height] \
    "east column width, um"              [format %.2f [expr {$die_width - $margin_x - 2 * $part_width - $row_channel}]]] {
  set line [format "%-64s %s" $label $value]
  puts $line
  puts $derivation $line
}
close $derivation

# Blockages ahead of the rows
# initialize_floorplan cuts rows only under placement blockages that already
# exist, and a blockage needs a die, so the die is set first. The channels
# between partitions carry wires only, and the keep-out takes no cell.
set die_box [odb::Rect]
$die_box init 0 0 [$block micronsToDbu $die_width] [$block micronsToDbu $die_height]
$block setDieArea $die_box
set west_x  $margin_x
set east_x  [expr {$margin_x + $part_width + $row_channel}]
set south_y $margin_y
set north_y [expr {$die_height - $margin_y - $part_height}]
foreach y [list $north_y $south_y] {
  create_blockage -region [list [expr {$west_x + $part_width}] $y $east_x [expr {$y + $part_height}]]
}
set keepout [list [expr {$die_width - $keepout_size}] [expr {$die_height - $keepout_size}] $die_width $die_height]
create_blockage -region $keepout

initialize_floorplan -site CoreSite \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$die_width - $margin_x}] [expr {$die_height - $margin_y}]]

# Routing tracks
# The cell grid is 0.48 um across and 0.42 um up on Metal1 to Metal5, which the
# platform's own offsets miss.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0  -x_pitch 4.0  -y_offset 2.0  -y_pitch 4.0

# ------------------------------------------------------------------------------
# Partitions
# ------------------------------------------------------------------------------
# The north row stands at R0 with its pins down, the south row at MX with its
# pins up, so every partition pin faces the spine.
foreach inst $partitions {x y orientation} [list \
    $west_x $north_y R0  $east_x $north_y R0 \
    $west_x $south_y MX  $east_x $south_y MX] {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

# ------------------------------------------------------------------------------
# Reorder buffer
# ------------------------------------------------------------------------------
# The two macros stack at the spine's east end with their pin edges facing
# across a channel that holds their data-out registers. The result output
# registers keep the strip between the stack and the east pins.
set stack_channel 60.0
set east_room     40.32
set spine_low     [expr {$margin_y + $part_height}]
set spine_middle  [expr {$spine_low + $spine_height / 2}]
set stack_x       [expr {floor(($die_width - $margin_x - $east_room - $macro_width) / 0.48) * 0.48}]
set upper_y       [expr {round(($spine_middle + $stack_channel / 2) / 3.78) * 3.78}]
set lower_y       [expr {$upper_y - $stack_channel - $macro_height}]

foreach inst $reorder_macros {
  if {[string match *u_rob_even* [$inst getName]]} {
    place_macro -macro_name [$inst getName] -location [list $stack_x $upper_y] -orientation R0 -exact
  } else {
    place_macro -macro_name [$inst getName] -location [list $stack_x $lower_y] -orientation MX -exact
  }
  $inst setPlacementStatus FIRM
}

# Rows under macros and halos
# Segments shorter than 20 um, such as the sliver between the north row and
# the keep-out, are dropped, because no strap can reach their rails.
set halo 6.0
cut_rows -halo_width_x $halo -halo_width_y $halo -row_min_width 20

# ------------------------------------------------------------------------------
# Keep-out
# ------------------------------------------------------------------------------
# The process monitor owns the northeast corner: no cell, wire or strap of any
# layer may enter it.
set tech [ord::get_db_tech]
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    odb::dbObstruction_create $block $layer {*}[lmap value $keepout {$block micronsToDbu $value}]
  }
}

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------
# The receive stream, clocks, resets and test ports enter on the west edge at
# the spine, where the receive FIFO sits. The result stream leaves on the east
# edge beside the reorder stack, below the keep-out.
set west_pins {}
set east_pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  if {[string match res_t* $name]} {
    lappend east_pins $name
  } else {
    lappend west_pins $name
  }
}
set east_pins [lsort -dictionary $east_pins]
set west_order {}
foreach pattern {scan_* test_mode rx_* clk rst_n} {
  foreach name [lsort -dictionary $west_pins] {
    if {[string match $pattern $name]} {
      lappend west_order $name
    }
  }
}
if {[llength $west_order] != [llength $west_pins]} {
  error "west pin order lists [llength $west_order] pins, the netlist has [llength $west_pins]"
}

# Pins sit six Metal3 tracks apart, centred on the spine at the west edge and
# on the stack channel at the east edge.
proc place_edge_pins {pins x centre} {
  set pitch 2.52
  set y [expr {round(($centre + ([llength $pins] - 1) * $pitch / 2) / 0.42) * 0.42}]
  foreach pin $pins {
    place_pin -pin_name $pin -layer Metal3 -location [list $x $y] -pin_size {1.0 0.2} \
      -force_to_die_boundary -placed_status
    set y [expr {$y - $pitch}]
  }
}
place_edge_pins $west_order 0.0 $spine_middle
place_edge_pins $east_pins $die_width [expr {$upper_y - $stack_channel / 2}]

# ------------------------------------------------------------------------------
# Tie cells and grid
# ------------------------------------------------------------------------------
repair_tie_fanout -separation 10 sg13g2_tielo/L_LO
repair_tie_fanout -separation 10 sg13g2_tiehi/L_HI

source flow/top/pdn.tcl

report_design_area
write_db $top_dir/2_floorplan.odb
