# ==============================================================================
# route.tcl : fit_partition global and detailed routing
# ==============================================================================
source flow/common.tcl
source flow/layout_procs.tcl
source flow/diodes.tcl

set part_dir $::env(PART_DIR)
set reports  $part_dir/reports
file mkdir $reports

read_db $part_dir/4_cts.odb
define_corners slow fast
foreach corner {slow fast} {
  foreach lib [liberty_files $corner] {
    read_liberty -corner $corner $lib
  }
}
set ::clock_tree_built 1
read_sdc $::env(PART_SDC)
load_corner_rc {slow fast}
set_thread_count $::env(THREADS)
# sg13g2_buf_1 is kept out of repair, as at the top (flow/top/place.tcl).
set_dont_use [concat $dont_use_cells sg13g2_buf_1]
set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# SRAM antenna diodes
# ------------------------------------------------------------------------------
# check_antennas does not see the wire inside an SRAM (flow/diodes.tcl), so a
# diode goes just off the pin edge beside each bank macro input that logic
# drives.
set sram_diode_count [sram_diodes 0]
puts "SRAM antenna diodes: $sram_diode_count"
global_connect
detailed_placement
check_placement -verbose
set bare_pins [report_edge_diodes $reports/5_1_grt_diodes.txt]

# ------------------------------------------------------------------------------
# Global routing
# ------------------------------------------------------------------------------
# Metal1 holds the rails and the cell pins and is reached by vias only. Metal5
# shares its tracks with the macro grid straps.
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# Strong adjustments on the lower layers move about a third of the Metal2
# demand onto Metal4 and Metal5, which a flat 0.3 left under 14% full. They
# overflowed only while the south pin gap held logic.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

pin_access
global_route -congestion_iterations 30 -congestion_report_file $reports/5_congestion.rpt -verbose

estimate_parasitics -global_routing
set summary [open $reports/5_1_grt_summary.txt w]
foreach corner {slow fast} {
  set scene [sta::find_scene $corner]
  puts $summary [format "%-28s %10.3f ns" "setup wns $corner" [sta::time_sta_ui [sta::worst_slack_scene $scene max]]]
  puts $summary [format "%-28s %10.3f ns" "hold wns $corner" [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
}
puts $summary [format "%-28s %10.3f ns" "setup tns" [sta::total_negative_slack -max]]
puts $summary [format "%-28s %10d" "SRAM diodes" $sram_diode_count]
puts $summary [format "%-28s %10d" "edge pins without a diode" $bare_pins]
close $summary
report_checks -path_delay max -scenes slow -group_path_count 10 -digits 3 > $reports/5_1_grt_setup_slow.txt

# ------------------------------------------------------------------------------
# Antennas
# ------------------------------------------------------------------------------
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 30
check_placement -verbose

# ------------------------------------------------------------------------------
# Fill
# ------------------------------------------------------------------------------
# Plain fill only, placed ahead of detailed routing. The decap cells break
# Metal1 spacing (M1.b) next to some neighbours.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
check_placement
global_connect

# ------------------------------------------------------------------------------
# Detailed routing
# ------------------------------------------------------------------------------
write_db $part_dir/5_1_grt.odb

# Markers are written after every pass, so that a run can be judged while it goes.
set route_arguments [list -output_drc $reports/5_route_drc.rpt -drc_report_iter_step 1 \
  -droute_end_iter 64 -verbose 1]
detailed_route {*}$route_arguments
write_db $part_dir/5_2_droute.odb

# Antenna rounds
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
antenna_rounds $route_arguments $fill_cells {-iterations 5 -ratio_margin 30}

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------
check_antennas -report_file $reports/5_route_antennas.txt
set markers 0
if {[file exists $reports/5_route_drc.rpt]} {
  set drc_report [open $reports/5_route_drc.rpt]
  set markers [regexp -all -line {^\s*violation type:} [read $drc_report]]
  close $drc_report
}

estimate_parasitics -global_routing
set summary [open $reports/5_route_summary.txt w]
foreach corner {slow fast} {
  set scene [sta::find_scene $corner]
  puts $summary [format "%-28s %10.3f ns" "setup wns $corner" [sta::time_sta_ui [sta::worst_slack_scene $scene max]]]
  puts $summary [format "%-28s %10.3f ns" "hold wns $corner" [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
}
puts $summary [format "%-28s %10.3f ns" "setup tns" [sta::total_negative_slack -max]]
puts $summary [format "%-28s %10d" "router markers" $markers]
puts $summary [format "%-28s %10s" "routed" [expr {[design_is_routed] ? "yes" : "no"}]]
close $summary

report_design_area
write_db $part_dir/5_route.odb
extracted_summary $part_dir/5_route_extracted $reports/5_route_summary.txt $reports/5_route_setup_extracted.txt
