# ==============================================================================
# route.tcl : flim_fitter global and detailed routing
# ==============================================================================
source flow/common.tcl
source flow/layout_procs.tcl
source flow/diodes.tcl

set top_dir $::env(TOP_DIR)
set reports $top_dir/reports
file mkdir $reports

# The port budgets count from the register nearest the mean clock arrival,
# which is chosen when the SDC is read, so the wires are estimated first, with
# the clock wire of the tree stage.
read_db $top_dir/4_cts.odb
define_corners slow fast
foreach corner {slow fast} {
  foreach lib [liberty_files $corner] {
    read_liberty -corner $corner $lib
  }
}
read_sdc $::env(TOP_SDC)
load_corner_rc {slow fast}
clock_wire_rc 1.0e-3 1.0e-4 {slow fast}
set_thread_count $::env(THREADS)
# sg13g2_buf_1 is kept out of repair at this level. On run T2, electrical
# repair buffered the reorder write enable's 1,024 loads with it at 40 to
# 130 fF, with slews up to 1.3 ns at sign-off's slow corner.
set_dont_use [concat $dont_use_cells sg13g2_buf_1]
set block [ord::get_db_block]
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)

proc timing_summary {path extra} {
  set summary [open $path w]
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    puts $summary [format "%-28s %10.3f ns" "setup wns $corner" [sta::time_sta_ui [sta::worst_slack_scene $scene max]]]
    puts $summary [format "%-28s %10.3f ns" "hold wns $corner" [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
  }
  puts $summary [format "%-28s %10.3f ns" "setup tns" [sta::total_negative_slack -max]]
  puts $summary [format "%-28s %10.3f ns" "hold tns" [sta::total_negative_slack -min]]
  foreach {label value} $extra {
    puts $summary [format "%-28s %10s" $label $value]
  }
  close $summary
}

# ------------------------------------------------------------------------------
# Antenna diodes at the partitions and SRAMs
# ------------------------------------------------------------------------------
# check_antennas sees neither the gates inside a partition nor the wire inside
# an SRAM (flow/diodes.tcl). A diode goes beside each partition input, beside
# each top gate that a partition output drives, and beside each input of the
# reorder macros that logic drives.
set diode_count [partition_diodes 0]
puts "partition antenna diodes: $diode_count"
set sram_diode_count [sram_diodes 0]
puts "SRAM antenna diodes: $sram_diode_count"

global_connect
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Global routing
# ------------------------------------------------------------------------------
# Metal1 holds the rails and the cell pins and is reached by vias only.
# TopMetal1 is used in the spine and the east column, and the grid's
# obstruction keeps it off the partitions.
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1

# The west mouth of the reorder channel overflows horizontally in the first
# pass, and the extra iterations take 3 to 6 minutes to clear it. The layers
# above Metal4 keep more of their tracks to shorten that.
set_global_routing_layer_adjustment Metal2-Metal4 0.3
set_global_routing_layer_adjustment Metal5-TopMetal1 0.15

pin_access
global_route -congestion_iterations 30 -congestion_report_file $reports/5_congestion.rpt -verbose

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# ------------------------------------------------------------------------------
# Repair with routed wires
# ------------------------------------------------------------------------------
# Routed wires load the partition outputs more than the placement estimate
# did, so slew and setup are repaired once more, and only the nets of moved
# cells are routed again. The kit's layer values read the register tree about
# 0.9 ns slower than extraction did on a trial, so they show false hold misses
# from the partitions, and repairing those inserted 113 buffers that the
# incremental router could not fit (GRT-0232). Hold is therefore repaired
# here only on paths inside the top level.
#
# Extraction gives long signal nets up to twice the capacitance that global
# routing estimates. With margins of 10% a trial ended with ten slew and three
# capacitance misses, so the margins here are 50%.
#
# Nets longer than 1.5 mm are buffered as well: on runs T2 and T4 registers of
# the reorder buffer drove 0.31 to 0.34 pF of wire (limit 0.30 pF) that this
# repair had estimated under half that.
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin 50 -cap_margin 50 -max_wire_length 1500
set_case_analysis 0 [get_ports {scan_en test_mode}]
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/5_congestion_repair_design.rpt

# Long nets read faster here than after extraction: the reorder write enable
# by up to 0.36 ns on run T2, and the lookup of the slot two ahead by 0.28 ns
# on run T4 (+0.216 ns here, -0.068 ns extracted), so setup is repaired to
# 0.4 ns.
estimate_parasitics -global_routing
set cells_before [llength [$block getInsts]]
repair_timing -setup -setup_margin 0.4 -repair_tns 100

# Hold inside the top level. On run T2 the result queue's scan hops read
# -0.205 ns here at the fast corner and -0.187 ns at sign-off, where the tree
# stage had left +0.10 ns: launch and capture hang on branches whose routed
# wires differ by 0.43 ns. Paths from and to the partitions are left out of
# this repair only, for their misses here are false (above); the tree stage
# repaired them.
#
# The reorder macros' data inputs lost 0.22 ns of hold or more from here to the
# extracted layout on run T3 (+0.05 ns here, -0.168 ns at A_DIN[2] of
# u_rob_even at the slow corner), as their branches and the registers that
# feed them are estimated apart. For this repair only, their clock pins carry
# 0.30 ns of hold uncertainty over the SDC's 0.05 ns.
set partition_clocks [get_pins u_part*/clk]
set partition_inputs [get_pins -of_objects [get_cells u_part*] -filter "direction == input"]
set rob_clocks [get_pins u_reorder_buf.u_rob_*.u_macro/A_CLK]
if {[llength $rob_clocks] != 2} {
  error "found [llength $rob_clocks] reorder macro clock pins, not 2"
}
set_false_path -hold -from $partition_clocks
set_false_path -hold -to $partition_inputs
set_clock_uncertainty -hold 0.35 $rob_clocks
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin 0.05 -max_buffer_percent 5
set_case_analysis 0 [get_ports scan_en]
unset_clock_uncertainty -hold $rob_clocks
unset_path_exceptions -hold -from $partition_clocks
unset_path_exceptions -hold -to $partition_inputs

# Hold buffers load their drivers, so slew and capacitance are repaired again.
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin 50 -cap_margin 50 -max_wire_length 1500
set_case_analysis 0 [get_ports {scan_en test_mode}]
set repair_cells [expr {[llength [$block getInsts]] - $cells_before}]

# Repair put new gates on some partition and SRAM nets, and those get diodes
# too.
set repair_diodes [partition_diodes 1]
puts "partition antenna diodes after repair: $repair_diodes"
incr diode_count $repair_diodes
set repair_diodes [sram_diodes 1]
puts "SRAM antenna diodes after repair: $repair_diodes"
incr sram_diode_count $repair_diodes
global_connect
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/5_congestion_repair_timing.rpt
estimate_parasitics -global_routing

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
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
filler_placement $fill_cells
check_placement
global_connect

# ------------------------------------------------------------------------------
# Global route figures
# ------------------------------------------------------------------------------
estimate_parasitics -global_routing
foreach corner {slow fast} {
  report_checks -path_delay max -scenes $corner -group_path_count 10 -format full_clock_expanded \
    -fields {slew capacitance fanout} -digits 3 > $reports/5_1_grt_setup_$corner.txt
  report_checks -path_delay min -scenes $corner -group_path_count 10 -digits 3 \
    > $reports/5_1_grt_hold_$corner.txt
}
# Clock arrivals against those of the tree stage
set register_arrivals {}
foreach pin [sta::all_registers -clock_pins -clock clk] {
  if {![[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
    lappend register_arrivals [get_property $pin arrival_max_rise]
  }
}
set clock_figures [list \
  "register latency min" [format "%.3f ns" [tcl::mathfunc::min {*}$register_arrivals]] \
  "register latency mean" [format "%.3f ns" [expr {[tcl::mathop::+ {*}$register_arrivals] / [llength $register_arrivals]}]] \
  "register latency max" [format "%.3f ns" [tcl::mathfunc::max {*}$register_arrivals]]]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set pin [expr {[$master getName] eq "fit_partition" ? "clk" : "A_CLK"}]
    set label [lindex [split [$inst getName] .] [expr {$pin eq "clk" ? 0 : 1}]]
    lappend clock_figures "$label clock" \
      [format "%.3f ns" [get_property [get_pins [$inst getName]/$pin] arrival_max_rise]]
  }
}
set bare_pins [report_edge_diodes $reports/5_1_grt_diodes.txt]
timing_summary $reports/5_1_grt_summary.txt [list "partition diodes" $diode_count \
  "SRAM diodes" $sram_diode_count "edge pins without a diode" $bare_pins \
  "cells added by repair" $repair_cells {*}$clock_figures]
write_db $top_dir/5_1_grt.odb

# ------------------------------------------------------------------------------
# Detailed routing
# ------------------------------------------------------------------------------
# Markers are written after every pass, so that a run can be judged while it goes.
set route_arguments [list -output_drc $reports/5_route_drc.rpt -drc_report_iter_step 1 \
  -droute_end_iter 64 -verbose 1]
detailed_route {*}$route_arguments

# Antenna rounds
antenna_rounds $route_arguments $fill_cells {-iterations 1}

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
timing_summary $reports/5_route_summary.txt [list "router markers" $markers \
  "routed" [expr {[design_is_routed] ? "yes" : "no"}]]

report_design_area
write_db $top_dir/5_route.odb
extracted_summary $top_dir/5_route_extracted $reports/5_route_summary.txt $reports/5_route_setup_extracted.txt
