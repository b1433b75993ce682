# ==============================================================================
# eco.tcl : post-route sizing, hold and electrical repair, either level
# ==============================================================================
source flow/common.tcl
source flow/layout_procs.tcl
source flow/diodes.tcl

set level_dir $::env(ECO_DIR)
set reports   $level_dir/reports
file mkdir $reports

read_db $level_dir/5_route.odb
define_corners slow fast
foreach corner {slow fast} {
  foreach lib [liberty_files $corner] {
    read_liberty -corner $corner $lib
  }
}
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
load_corner_rc {slow fast}
set_propagated_clock [all_clocks]
set_thread_count $::env(THREADS)
set_dont_use [concat $dont_use_cells sg13g2_buf_1]
set block  [ord::get_db_block]
set design [$block getName]

# ------------------------------------------------------------------------------
# Settings
# ------------------------------------------------------------------------------
# The stage buys no setup with the clock: it resizes cells on paths under the
# setup target, repairs hold and the electrical limits, and routes what it
# changed. Slew and capacitance keep 10% under their limits, since rerouting
# lengthens some wires again (run T9 needed four electrical rounds at 2%).
set setup_target   0.030
set hold_target    0.050
set limit_margin   10
set fill_cells     {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# Input ports named in ECO_HOLD_PORTS get a delay cell ahead of each endpoint
# whose hold from the port is under 0.15 ns. At the top, a port's hold counts
# from the register nearest the mean clock arrival, which flat timing across
# the hierarchy finds about 0.08 ns earlier than sign-off with the views.
set hold_ports       [expr {[info exists ::env(ECO_HOLD_PORTS)] ? $::env(ECO_HOLD_PORTS) : ""}]
set port_hold_target 0.150
set hold_delay_cell  sg13g2_dlygate4sd3_1
set setup_reserve    1.000

# ------------------------------------------------------------------------------
# Extracted slack
# ------------------------------------------------------------------------------
# Clock arrivals of the level's own registers on clk, at the slow corner
proc register_arrivals {} {
  set arrivals {}
  foreach pin [sta::all_registers -clock_pins -clock clk] {
    if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
      continue
    }
    lappend arrivals [get_full_name $pin] [get_property $pin arrival_max_rise]
  }
  return $arrivals
}

proc figure_lines {label} {
  set lines {}
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    lappend lines [format "%-32s %10.3f ns" "$label setup wns $corner" \
      [sta::time_sta_ui [sta::worst_slack_scene $scene max]]]
    lappend lines [format "%-32s %10.3f ns" "$label hold wns $corner" \
      [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
  }
  set values [dict values [register_arrivals]]
  lappend lines [format "%-32s %10.3f ns" "$label register clock min" [tcl::mathfunc::min {*}$values]]
  lappend lines [format "%-32s %10.3f ns" "$label register clock max" [tcl::mathfunc::max {*}$values]]
  return $lines
}

# The routed database is extracted in a session of its own, since extraction
# rewrites wires that the router then cannot read (DRT-1010, non-orthogonal
# wire). After the edits it is extracted only once it has been written.
if {$::env(ECO_STEP) eq "extract"} {
  write_corner_spef $level_dir/5_eco_before
  exit
}
read_corner_spef $level_dir/5_eco_before
set summary_lines [figure_lines before]

# ------------------------------------------------------------------------------
# Port hold
# ------------------------------------------------------------------------------
set refused {}

# With scan_en free for the chain inputs
set hold_pins {}
if {[llength $hold_ports] > 0} {
  unset_case_analysis [get_ports scan_en]
  # A path found by one search is gone once the next search runs, so the
  # endpoints are listed first.
  set port_misses {}
  foreach path [find_timing_paths -path_delay min -scenes fast -from [get_ports $hold_ports] \
                  -group_path_count 100 -endpoint_path_count 1 -slack_max $port_hold_target] {
    lappend port_misses [get_full_name [$path pin]] [sta::time_sta_ui [$path slack]]
  }
  foreach {pin slack} $port_misses {
    set setup [worst_slack -path_delay max -scenes slow -to [get_pins $pin]]
    set line  [format "%s: hold %.3f ns from a port, setup %.3f ns" $pin $slack $setup]
    if {$setup < $setup_reserve || [dict exists $hold_pins $pin]} {
      lappend refused $line
      continue
    }
    puts "eco: $line"
    dict set hold_pins $pin $line
  }
  set_case_analysis 0 [get_ports scan_en]
}

# ------------------------------------------------------------------------------
# Edits
# ------------------------------------------------------------------------------
if {$design eq "fit_partition"} {
  set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
  set_global_routing_layer_adjustment Metal2 0.65
  set_global_routing_layer_adjustment Metal3 0.5
  set_global_routing_layer_adjustment Metal4 0.15
  set_global_routing_layer_adjustment Metal5 0.15
} else {
  set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1
  set_global_routing_layer_adjustment Metal2-Metal4 0.3
  set_global_routing_layer_adjustment Metal5-TopMetal1 0.15
}
remove_fillers
global_route -start_incremental

set placed {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    lappend placed $inst
  }
}

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}
set inserted {}
set touched_nets {}
set index 0
set micron [$block getDbUnitsPerMicron]

# A delay cell goes beside each port-hold endpoint.
dict for {pin line} $hold_pins {
  set net_name [get_full_name [get_nets -of_objects [get_pins $pin]]]
  lassign [[sta::sta_to_db_inst [get_cells -of_objects [get_pins $pin]]] getLocation] x y
  insert_buffer -buffer_cell $hold_delay_cell -net $net_name -load_pins [list [get_pins $pin]] \
    -location [list [expr {$x / double($micron)}] [expr {$y / double($micron)}]] \
    -buffer_name eco_hold_buf_$index -net_name eco_hold_net_$index
  set new_net [get_nets -of_objects [get_pins $pin]]
  lappend inserted [get_full_name [get_cells -of_objects [get_pins -of_objects $new_net -filter "direction==output"]]]
  lappend touched_nets $net_name [get_full_name $new_net]
  incr index
}

# Sizing
# Setup misses left after routing are repaired by sizing alone, against the
# extracted wires, and each resized cell's nets are routed again.
set masters {}
foreach inst $placed {
  dict set masters $inst [[$inst getMaster] getName]
}
repair_timing -setup -setup_margin $setup_target -repair_tns 100 -skip_buffering -skip_gate_cloning \
  -skip_buffer_removal -skip_pin_swap
set resized {}
set resized_nets {}
dict for {inst master} $masters {
  if {[[$inst getMaster] getName] ne $master} {
    lappend resized $inst
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        lappend resized_nets $net
      }
    }
  }
}
set placed [lmap inst $placed {expr {$inst in $resized ? [continue] : $inst}}]
puts "eco: [llength $resized] cells resized"

# Registers on clock trunks
# A register that the tree builder hung on a net of its own buffers
# (clkbuf_*) sees the trunk's far-end slew (210 ps at the typical corner on
# run r16, against the limit of 150 ps). It gets a buffer of its own beside
# it, which brings its clock to the depth of the leaves. Leaf nets that also
# drive the tree stage's balance buffers are left alone.
set trunk_index 0
foreach pin [sta::all_registers -clock_pins -clock clk] {
  set inst [sta::sta_to_db_inst [$pin instance]]
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set net [get_nets -of_objects $pin]
  set buffers [get_pins -quiet -of_objects $net -filter "direction==input"]
  set buffers [lmap load $buffers {
    expr {[string match clkbuf_* [get_full_name [get_cells -of_objects $load]]] ? $load : [continue]}
  }]
  if {[llength $buffers] == 0} {
    continue
  }
  set net_name [get_full_name $net]
  lassign [$inst getLocation] x y
  insert_buffer -buffer_cell sg13g2_buf_4 -net $net_name -load_pins [list $pin] \
    -location [list [expr {$x / double($micron)}] [expr {$y / double($micron)}]] \
    -buffer_name eco_clock_pin_buf_$trunk_index -net_name eco_clock_pin_net_$trunk_index
  puts "eco: [get_full_name $pin] on trunk $net_name gets a leaf buffer"
  lappend touched_nets $net_name [get_full_name [get_nets -of_objects $pin]]
  incr trunk_index
}

# Hold
# Delay cells at both corners, with scan_en free so that the shift paths are
# repaired too.
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $hold_target -max_buffer_percent 5
set_case_analysis 0 [get_ports scan_en]

# Electrical repair
# Slew and capacitance against the extracted wires at sign-off's slow factor.
# repair_design stops with RSZ-0074 where the incremental global routes of a
# net are incomplete, as on run T8's top. Each driver over its capacitance
# limit then gets a buffer beside it for all its loads instead.
if {[catch {repair_design -slew_margin $limit_margin -cap_margin $limit_margin} message]} {
  puts "eco: repair_design stopped ($message), buffering the capacitance misses"
  set over {}
  with_output_to_variable violators {report_check_types -max_capacitance -violators}
  foreach line [split $violators "\n"] {
    if {[string match "*VIOLATED*" $line]} {
      lappend over [string map {[ \\[ ] \\]} [lindex [split [string trim $line]] 0]]
    }
  }
  set cap_index 0
  foreach pin_name [lsort -unique $over] {
    set net [get_nets -of_objects [get_pins $pin_name]]
    set loads [get_pins -of_objects $net -filter "direction==input"]
    lassign [[sta::sta_to_db_inst [get_cells -of_objects [get_pins $pin_name]]] getLocation] x y
    insert_buffer -buffer_cell sg13g2_buf_8 -net [get_full_name $net] -load_pins $loads \
      -location [list [expr {$x / double($micron)}] [expr {$y / double($micron)}]] \
      -buffer_name eco_cap_buf_$cap_index -net_name eco_cap_net_$cap_index
    incr cap_index
  }
}

# New cells
set hold_buffers 0
set repaired 0
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]] || [$inst getName] in $inserted} {
    continue
  }
  if {[string match sg13g2_dlygate* [[$inst getMaster] getName]]} {
    incr hold_buffers
  } else {
    incr repaired
  }
  lappend inserted [$inst getName]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend resized_nets $net
    }
  }
}
puts "eco: $hold_buffers hold cells, $repaired buffers from electrical repair"

# New gates on partition and SRAM nets get their diodes (flow/diodes.tcl).
set edge_diodes [expr {[partition_diodes 1] + [sram_diodes 1]}]
puts "eco: $edge_diodes antenna diodes beside partition and SRAM pins"
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]] || [$inst getName] in $inserted} {
    continue
  }
  lappend inserted [$inst getName]
  lappend resized_nets [[$inst findITerm A] getNet]
}

# Only the new and resized cells move: the rest is locked while they are legalized.
foreach inst $placed {
  $inst setPlacementStatus LOCKED
}
detailed_placement
foreach inst $placed {
  $inst setPlacementStatus PLACED
}

foreach net [concat [lmap name [lsort -unique $touched_nets] {sta::sta_to_db_net [get_nets $name]}] \
                    [lsort -unique $resized_nets]] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -allow_congestion

filler_placement $fill_cells
check_placement
global_connect

# ------------------------------------------------------------------------------
# Detailed routing
# ------------------------------------------------------------------------------
set route_arguments [list -output_drc $reports/5_eco_drc.rpt -drc_report_iter_step 1 \
  -droute_end_iter 64 -verbose 1]
if {[llength $inserted] + [llength $resized] > 0} {
  detailed_route {*}$route_arguments
}
antenna_rounds $route_arguments $fill_cells {-iterations 5 -ratio_margin 30}

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------
check_antennas -report_file $reports/5_eco_antennas.txt
set markers 0
if {[file exists $reports/5_eco_drc.rpt]} {
  set drc_report [open $reports/5_eco_drc.rpt]
  set markers [regexp -all -line {^\s*violation type:} [read $drc_report]]
  close $drc_report
}
set bare_pins [report_edge_diodes $reports/5_eco_diodes.txt]
write_db $level_dir/5_eco.odb

write_corner_spef $level_dir/5_eco_after
read_corner_spef $level_dir/5_eco_after
foreach label {before after} {
  foreach corner {slow fast} {
    file delete $level_dir/5_eco_${label}_$corner.spef
  }
}
set summary [open $reports/5_eco_summary.txt w]
foreach line [concat $summary_lines [figure_lines after]] {
  puts $summary $line
}
puts $summary [format "%-32s %10d" "port hold cells" [dict size $hold_pins]]
puts $summary [format "%-32s %10d" "resized cells" [llength $resized]]
puts $summary [format "%-32s %10d" "hold cells" $hold_buffers]
puts $summary [format "%-32s %10d" "register clock pins off trunks" $trunk_index]
puts $summary [format "%-32s %10d" "electrical repair buffers" $repaired]
puts $summary [format "%-32s %10d" "edge antenna diodes" $edge_diodes]
puts $summary [format "%-32s %10d" "edge pins without a diode" $bare_pins]
puts $summary [format "%-32s %10d" "router markers" $markers]
dict for {pin line} $hold_pins {
  puts $summary "delayed $line"
}
foreach line $refused {
  puts $summary "refused $line"
}
close $summary
report_checks -path_delay max -scenes slow -group_path_count 5 -digits 3 > $reports/5_eco_setup.txt
report_checks -path_delay min -scenes fast -group_path_count 5 -digits 3 > $reports/5_eco_hold.txt
