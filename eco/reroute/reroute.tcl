# ==============================================================================
# reroute.tcl : fit_partition reroute of listed nets after repair
# ==============================================================================
source flow/common.tcl
source flow/layout_procs.tcl

set part_dir $::env(PART_DIR)
set reports  $part_dir/reports
file mkdir $reports

read_db $part_dir/5_eco.odb
set_thread_count $::env(THREADS)
set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Nets
# ------------------------------------------------------------------------------
# Each line of the list gives a core period and one net whose wiring breaks a
# rule of the kit's deck that the router does not see. Each period has a
# netlist of its own, so only the build's period is read, and a name that
# matches no net stops the stage.
set nets {}
set list_file [open eco/reroute/reroute_nets.txt]
foreach line [split [read $list_file] "\n"] {
  set fields [regexp -all -inline {\S+} $line]
  if {[llength $fields] == 0 || [string index [lindex $fields 0] 0] eq "#"} {
    continue
  }
  if {[llength $fields] != 2 || ![string is double -strict [lindex $fields 0]]} {
    error "reroute: unreadable line '$line'"
  }
  lassign $fields period name
  if {abs($period - $::env(CORE_PERIOD_NS)) > 1e-6} {
    continue
  }
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "reroute: no net $name in [$block getName]"
  }
  lappend nets $net
}
close $list_file

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set route_arguments [list -output_drc $reports/5_reroute_drc.rpt -drc_report_iter_step 1 \
  -droute_end_iter 64 -verbose 1]
set markers 0
if {[llength $nets] > 0} {
  set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
  set_global_routing_layer_adjustment Metal2 0.65
  set_global_routing_layer_adjustment Metal3 0.5
  set_global_routing_layer_adjustment Metal4 0.15
  set_global_routing_layer_adjustment Metal5 0.15
  remove_fillers
  global_route -start_incremental
  foreach net $nets {
    odb::dbWire_destroy [$net getWire]
  }
  global_route -end_incremental -allow_congestion
  filler_placement $fill_cells
  check_placement
  global_connect
  detailed_route {*}$route_arguments
  antenna_rounds $route_arguments $fill_cells {-iterations 5 -ratio_margin 30}
  set drc_report [open $reports/5_reroute_drc.rpt]
  set markers [regexp -all -line {^\s*violation type:} [read $drc_report]]
  close $drc_report
}
write_db $part_dir/5_reroute.odb

set summary [open $reports/5_reroute_summary.txt w]
puts $summary [format "%-32s %10d" "rerouted nets" [llength $nets]]
puts $summary [format "%-32s %10d" "router markers" $markers]
close $summary
if {$markers > 0} {
  error "reroute: $markers router markers"
}
