# ==============================================================================
# place.tcl : flim_fitter placement, scan chains and placement checks
# ==============================================================================
source flow/common.tcl
source flow/scan_stitch.tcl
source flow/corner_rc.tcl

set top_dir $::env(TOP_DIR)
set reports $top_dir/reports
file mkdir $reports

load_views slow
set_thread_count 4
read_db $top_dir/2_floorplan.odb
read_sdc $::env(TOP_SDC)
load_corner_rc {}
set block [ord::get_db_block]

# The functional SDC holds scan_en at 0. It is freed here so that repair sees
# the enable net and its fanout, and the shift paths are timed as well.
unset_case_analysis [get_ports scan_en]

# sg13g2_buf_1 is kept out of repair at this level. On run T2, electrical
# repair buffered the reorder write enable's 1,024 loads with it at 40 to
# 130 fF, with slews up to 1.3 ns at sign-off's slow corner.
set_dont_use [concat $dont_use_cells sg13g2_buf_1]
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1

# ------------------------------------------------------------------------------
# Global placement
# ------------------------------------------------------------------------------
set density 0.55
global_placement -density $density -pad_left 1 -pad_right 1 -routability_driven

# ------------------------------------------------------------------------------
# Data-out registers
# ------------------------------------------------------------------------------
# The reorder macros leave about 1 ns after their clock-to-output, so each
# register fed straight from A_DOUT is moved into the stack channel under its
# pin, two rows deep, before legalization. A placement region there made the
# global placer diverge.
set halo 6.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || [$master getName] eq "fit_partition"} {
    continue
  }
  set box [$inst getBBox]
  if {[$inst getOrient] eq "R0"} {
    set row_y [list [expr {[$box yMin] - [$block micronsToDbu [expr {$halo + 3.78}]]}] \
                    [expr {[$box yMin] - [$block micronsToDbu [expr {$halo + 7.56}]]}]]
  } else {
    set row_y [list [expr {[$box yMax] + [$block micronsToDbu $halo]}] \
                    [expr {[$box yMax] + [$block micronsToDbu [expr {$halo + 3.78}]]}]]
  }
  set loads {}
  foreach iterm [$inst getITerms] {
    if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
      continue
    }
    lassign [$iterm getAvgXY] found pin_x pin_y
    foreach load [[$iterm getNet] getITerms] {
      set register [$load getInst]
      if {[[$load getMTerm] getName] eq "D" && [[$register getMaster] isSequential]} {
        lappend loads [list $pin_x $register]
      }
    }
  }
  set index 0
  foreach load [lsort -integer -index 0 $loads] {
    lassign $load pin_x register
    set width [[$register getMaster] getWidth]
    $register setLocation [expr {$pin_x - $width / 2}] [lindex $row_y [expr {$index % 2}]]
    incr index
  }
  puts "data-out registers of [$inst getName]: [llength $loads]"
}

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------
# Chains 0 to 7 pass through the partitions, two each, in the order of their
# scan_in bits. The tie cells on the matching scan_out ports give way to the
# partitions' own scan_out pins.
foreach inst [$block getInsts] {
  if {![regexp {^u_part([0-3])$} [$inst getName] -> index]} {
    continue
  }
  foreach chain {0 1} {
    set pin [$inst findITerm "scan_out\[$chain\]"]
    set port "scan_out\[[expr {2 * $index + $chain}]\]"
    drive_port $port [ensure_net $pin "u_part${index}_scan_out_$chain"]
  }
}

stitch_scan_chains {clk {scan_in[8] scan_out[8] scan_in[9] scan_out[9]} rx_clk {scan_in[10] scan_out[10]}} \
  scan_en $reports/scan_chains.txt

# ------------------------------------------------------------------------------
# Port buffers
# ------------------------------------------------------------------------------
# Every switching port gets a buffer of its own at the pin, the chain ends too,
# so this follows the stitching. The test ports are freed from case analysis
# first, since buffer_ports skips held inputs.
unset_case_analysis [get_ports test_mode]
buffer_ports -inputs -outputs -buffer_cell sg13g2_buf_4
set_case_analysis 0 [get_ports test_mode]

# ------------------------------------------------------------------------------
# Electrical repair, legalization and setup repair
# ------------------------------------------------------------------------------
estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10
repair_tie_fanout -separation 10 sg13g2_tielo/L_LO
repair_tie_fanout -separation 10 sg13g2_tiehi/L_HI

set_placement_padding -global -left 1 -right 1
detailed_placement
set_placement_padding -global -left 0 -right 0
detailed_placement -incremental

# Setup repair
# scan_en takes its functional value again while repairing, because the
# shift paths run at 40 ns and would only draw repair effort. The margin is
# the top's loss from placement to extraction on run T9 (0.31 ns), since
# nothing after routing buys setup.
set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.35 -repair_tns 100
detailed_placement -incremental

# A second pass sizes against the legalized positions of the first one.
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.35 -repair_tns 100
unset_case_analysis [get_ports scan_en]
detailed_placement -incremental
check_placement -verbose
global_connect

# ------------------------------------------------------------------------------
# Constraint and supply checks
# ------------------------------------------------------------------------------
# The SDC is read again to restore the case analysis on scan_en, so the check
# sees the constraints as sign-off does.
read_sdc $::env(TOP_SDC)

# check_setup also lists the endpoints of the raw reset inputs, which only
# set_max_delay bounds. An endpoint fails here when no timed path reaches it.
set problems {}
foreach error [sta::check_timing_cmd 0 0 1 1 1 1 1] {
  if {![string match "*unconstrained endpoint*" [lindex $error 0]]} {
    lappend problems [lindex $error 0]
    continue
  }
  foreach endpoint [lrange $error 1 end] {
    set objects [get_pins -quiet $endpoint]
    if {[llength $objects] == 0} {
      set objects [get_ports -quiet $endpoint]
    }
    if {[llength [find_timing_paths -to $objects -path_delay max]] == 0} {
      lappend problems "unconstrained endpoint $endpoint"
    }
  }
}

foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend problems "[$inst getName]/[[$iterm getMTerm] getName] has no supply net"
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    lappend problems "supply $net: $message"
  }
}

set channel [open $reports/3_place_checks.txt w]
foreach problem $problems {
  puts $channel $problem
}
close $channel
if {[llength $problems] > 0} {
  error "[llength $problems] constraint or supply problems, first: [lindex $problems 0]"
}

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------
estimate_parasitics -placement

# Reorder read path
set macro_clocks {}
set read_outputs {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && [$master getName] ne "fit_partition"} {
    lappend macro_clocks [get_pins [$inst getName]/A_CLK]
    lappend read_outputs {*}[get_pins [$inst getName]/A_DOUT*]
  }
}
set read_nets [get_nets -of_objects $read_outputs]
set data_out_registers [get_cells -of_objects [get_pins -of_objects $read_nets -filter "direction == input"]]
set port_registers [get_fanin -to [get_ports res_tdata*] -startpoints_only -only_cells]

set sram_lib [lindex [liberty_files slow] 1]
set channel [open $sram_lib]
set liberty [read $channel]
regexp -start [string first "bus(A_DOUT)" $liberty] {max_capacitance\s*:\s*([0-9.]+)} $liberty -> dout_limit
close $channel

set net_loads {}
foreach net $read_nets {
  set wire_cap  [expr {[$net wire_capacitance [sta::cmd_scene] max] * 1e12}]
  set total_cap [expr {[$net capacitance [sta::cmd_scene] max] * 1e12}]
  lappend net_loads [list [get_full_name $net] $wire_cap $total_cap]
}
set net_loads [lsort -real -decreasing -index 2 $net_loads]

proc stage_slack {args} {
  set path [lindex [find_timing_paths -path_delay max {*}$args] 0]
  return [expr {$path eq "" ? "none" : [format %.3f [get_property $path slack]]}]
}

set channel [open $reports/3_place_reorder.txt w]
puts $channel [format "%-52s %10s" "macro clock to data-out registers, slack ns" \
  [stage_slack -from $macro_clocks -to $data_out_registers]]
puts $channel [format "%-52s %10s" "data-out registers onward, slack ns" [stage_slack -from $data_out_registers]]
puts $channel [format "%-52s %10s" "result queue to res_tdata registers, slack ns" \
  [stage_slack -from [get_cells u_res_out.queue*] -to $port_registers]]
puts $channel [format "%-52s %10s" "any start to res_tdata registers, slack ns" [stage_slack -to $port_registers]]
puts $channel [format "%-52s %10d" "A_DOUT nets" [llength $net_loads]]
puts $channel [format "%-52s %10.4f" "largest A_DOUT net capacitance, pF" [lindex $net_loads 0 2]]
puts $channel [format "%-52s %10.4f" "A_DOUT capacitance limit (macro Liberty), pF" $dout_limit]
puts $channel ""
puts $channel [format "%-48s %10s %10s" "A_DOUT net" "wire pF" "total pF"]
foreach load $net_loads {
  puts $channel [format "%-48s %10.4f %10.4f" {*}$load]
}
close $channel

report_checks -path_delay max -from $macro_clocks -to $data_out_registers -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 3 >> $reports/3_place_reorder.txt
report_checks -path_delay max -from $data_out_registers -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 3 >> $reports/3_place_reorder.txt
report_checks -path_delay max -from [get_cells u_res_out.queue*] -to $port_registers -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 3 >> $reports/3_place_reorder.txt
report_checks -path_delay max -to $port_registers -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 3 >> $reports/3_place_reorder.txt

# Whole design
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 3 > $reports/3_place_setup.txt
report_checks -path_delay min -group_path_count 5 -digits 3 > $reports/3_place_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/3_place_electrical.txt

set summary [open $reports/3_place_summary.txt w]
puts $summary [format "%-24s %10.3f ns" "wns" [sta::worst_slack -max]]
puts $summary [format "%-24s %10.3f ns" "tns" [sta::total_negative_slack -max]]
puts $summary [format "%-24s %10.3f ns" "worst hold slack" [sta::worst_slack -min]]
set cells 0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller]} {
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + [$block dbuToMicrons [$master getWidth]] * [$block dbuToMicrons [$master getHeight]]}]
}
puts $summary [format "%-24s %10d" "cells" $cells]
puts $summary [format "%-24s %10.0f um2" "standard-cell area" $cell_area]
close $summary

report_design_area
write_db  $top_dir/3_place.odb
write_def $top_dir/3_place.def
save_image -resolution 4.0 $top_dir/3_place.png
