# ==============================================================================
# cts.tcl : flim_fitter clock trees, early macro branches and repair
# ==============================================================================
source flow/common.tcl
source flow/corner_rc.tcl

set top_dir $::env(TOP_DIR)
set reports $top_dir/reports
file mkdir $reports

# The script runs twice. The tree is built and balanced with the slow corner
# alone, because the balance is judged there, and OpenROAD cannot add a second
# corner to a session that has read its libraries. Repair then runs in a new
# session with both corners.
set step $::env(CTS_STEP)

# ------------------------------------------------------------------------------
# Clock queries
# ------------------------------------------------------------------------------
proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc clock_arrival {pin} {
  get_property [get_pins $pin] arrival_max_rise
}

proc mean {values} {
  return [expr {[tcl::mathop::+ 0.0 {*}$values] / max(1, [llength $values])}]
}

# Clock pins of the registers in a cell list
proc register_clock_pins {cells} {
  set pins {}
  foreach cell $cells {
    set inst [sta::sta_to_db_inst $cell]
    if {$inst eq "NULL"} {
      continue
    }
    set master [$inst getMaster]
    if {[$master isSequential] && ![$master isBlock]} {
      lappend pins [get_full_name $cell]/CLK
    }
  }
  return $pins
}

# Top registers that launch into or capture from a macro
proc neighbour_registers {inst inputs outputs} {
  set cells {}
  foreach pattern $inputs {
    set pins [get_pins -quiet $inst/$pattern]
    if {[llength $pins] > 0} {
      lappend cells {*}[get_fanin -to $pins -startpoints_only -only_cells]
    }
  }
  foreach pattern $outputs {
    set pins [get_pins -quiet $inst/$pattern]
    if {[llength $pins] > 0} {
      lappend cells {*}[get_fanout -from $pins -endpoints_only -only_cells]
    }
  }
  return [lsort -unique [register_clock_pins $cells]]
}

# ------------------------------------------------------------------------------
# Branch building
# ------------------------------------------------------------------------------
# A branch is kept as a list of {pin, length along its path}, from the branch
# root to the macro pin.

# Point at a given length along the branch path
proc path_point {path length} {
  lassign $path start_x start_y end_x end_y
  set rise [expr {abs($end_y - $start_y)}]
  if {$length <= $rise} {
    set y [expr {$start_y + ($end_y > $start_y ? $length : -$length)}]
    return [list $start_x $y]
  }
  set run [expr {$length - $rise}]
  return [list [expr {$start_x + ($end_x > $start_x ? $run : -$run)}] $end_y]
}

# Buffer into the gap ahead of element index of a branch
proc split_gap {tag index} {
  upvar #0 branch_$tag branch
  global branch_buffer
  set load [lindex $branch [expr {$index + 1}]]
  lassign $load load_pin load_length
  lassign [lindex $branch $index] driver_pin driver_length
  set length [expr {($driver_length + $load_length) / 2.0}]
  # Buffers and nets take prefixes of their own: the tool numbers both from one
  # counter, and a buffer named like a net stops every netlist reader.
  insert_buffer -load_pins [list $load_pin] -buffer_cell $branch_buffer \
    -location [path_point $::branch_path($tag) $length] \
    -buffer_name clock_branch_buf_$tag -net_name clock_branch_net_$tag

  # The tool numbers the new buffer, so it is found as the load's driver.
  set driver [get_pins -of_objects [get_nets -of_objects [get_pins $load_pin]] -filter "direction == output"]
  set buffer [get_full_name [get_cells -of_objects $driver]]
  set branch [linsert $branch [expr {$index + 1}] [list $buffer/A $length]]
}

proc longest_gap {tag} {
  upvar #0 branch_$tag branch
  set best 0
  set best_gap -1.0
  for {set index 0} {$index < [llength $branch] - 1} {incr index} {
    set gap [expr {[lindex $branch [expr {$index + 1}] 1] - [lindex $branch $index 1]}]
    if {$gap > $best_gap} {
      set best_gap $gap
      set best $index
    }
  }
  return $best
}

# Target of a branch, from the registers as they stand
proc branch_target {tag} {
  global branch_pin neighbours offset
  set pin $branch_pin($tag)
  return [expr {[mean [lmap register $neighbours($pin) {clock_arrival $register}]] - $offset($pin)}]
}

# ------------------------------------------------------------------------------
# Macro pins
# ------------------------------------------------------------------------------
set partition_inputs  {bw_* pr_ready rst_n scan_in*}
set partition_outputs {bw_side_free* pr_valid pr_data* pr_last scan_out*}
set sram_inputs       {A_DIN* A_ADDR* A_MEN A_WEN A_REN}

# Clock latency of a partition's registers, from the file that the partition's
# slow-corner view session writes beside the views (flow/partition/abstract.tcl):
# the mean arrival at its registers, those behind useful-skew buffers left out.
# The view's max_clock_tree_path is the latest register instead, which run f14's
# useful-skew registers set 0.35 ns above that mean; balanced on it, run T8
# clocked the partitions' registers 0.32 to 0.35 ns ahead of the top's.
proc partition_latency {views} {
  set path ${views}_clock.txt
  if {![file exists $path]} {
    error "$path is missing: rebuild the partition's views (make abstract-part)"
  }
  set channel [open $path]
  set text [read $channel]
  close $channel
  if {![regexp -line {^latency_mean_ns\s+([-0-9.eE]+)\s*$} $text -> latency]} {
    error "$path gives no latency_mean_ns"
  }
  return $latency
}

if {$step eq "tree"} {
  read_db $top_dir/3_place.odb
  foreach lib [liberty_files slow] {
    read_liberty $lib
  }
  read_sdc $::env(TOP_SDC)
  load_corner_rc {}
  set_thread_count $::env(THREADS)

  # Clock wires are estimated at 1.0 ohm and 0.10 fF a micron. On a routed
  # and extracted trial this gave the register and partition clock arrivals
  # within 0.1 ns, where the kit's clock wire read the registers 1.1 ns late
  # and so clocked the partitions 0.4 to 0.8 ns after them.
  clock_wire_rc 1.0e-3 1.0e-4 {}
  set_dont_use $dont_use_cells
  set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1
  set block [ord::get_db_block]

  # ----------------------------------------------------------------------------
  # Register trees
  # ----------------------------------------------------------------------------
  # The partitions and reorder macros leave the core clock net while the tree
  # is built. Left on it, they share a macro tree that the builder balances to
  # the registers, which clocks the partitions' own registers about 1.1 ns late.
  set clock_port  [$block findBTerm clk]
  set macro_pins {}
  foreach iterm [[$clock_port getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      lappend macro_pins [pin_name $iterm]
    }
  }
  foreach pin $macro_pins {
    disconnect_pin [[$clock_port getNet] getName] [get_pins $pin]
  }

  # The kit's fanout limit of 8 holds on clock nets too, so no leaf cluster may
  # exceed 8 sinks.
  clock_tree_synthesis -sink_clustering_enable -sink_clustering_size 8 \
    -sink_clustering_max_diameter 60 -distance_between_buffers 200 \
    -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
    -repair_clock_nets -dont_use_dummy_load

  set_propagated_clock [all_clocks]
  estimate_parasitics -placement

  set register_pins {}
  foreach pin [sta::all_registers -clock_pins -clock clk] {
    if {![[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
      lappend register_pins [get_full_name $pin]
    }
  }

  # ----------------------------------------------------------------------------
  # Macro branch targets
  # ----------------------------------------------------------------------------
  # A partition's registers must be clocked with the top registers that talk to
  # it, so its pin is due its registers' mean latency earlier. A reorder macro
  # needs to lead the registers that feed it by about 0.75 ns for hold on its
  # inputs (specification, section 7.3). On runs T3 and T4 those registers
  # arrived 0.35 to 0.45 ns earlier on the extracted layout than this estimate
  # gave, while the macro branches held to it within 0.03 ns, and hold missed
  # by 0.136 to 0.168 ns at the slow corner; the lead is therefore 1.20 ns.
  set sram_offset   1.20
  set partition_insertion [partition_latency $::env(BLOCKS)]

  foreach pin $macro_pins {
    set inst [file dirname $pin]
    if {[string match u_part*/clk $pin]} {
      set neighbours($pin) [neighbour_registers $inst $partition_inputs $partition_outputs]
      set offset($pin) $partition_insertion
    } else {
      set neighbours($pin) [neighbour_registers $inst $sram_inputs {}]
      set offset($pin) $sram_offset
    }
    if {[llength $neighbours($pin)] == 0} {
      error "no top register talks to $inst"
    }
  }

  # ----------------------------------------------------------------------------
  # Macro branches
  # ----------------------------------------------------------------------------
  # Each macro pin gets its own buffer chain from the clock port. The chain
  # runs up or down from the port to the spine row next to the pin, and then
  # along the row to the pin, with a buffer at least every 400 um. With
  # sg13g2_buf_8 every 200 um the reorder branches arrived 1.1 ns after their
  # target. Buffers are then added in the middle of the longest gaps until the
  # pin arrives within half a stage of its target.
  set branch_buffer   sg13g2_buf_16
  set branch_spacing  400.0
  set pin_standoff    8.0
  lassign [$clock_port getFirstPinLocation] found port_x port_y
  set port_y [ord::dbu_to_microns $port_y]
  set core_x [ord::dbu_to_microns [[$block getCoreArea] xMin]]

  # A root buffer beside the port drives every branch, so that the port net,
  # and with it the register trees, sees one load more and not six.
  set branch_tags {}
  foreach pin $macro_pins {
    set tag [regsub -all {[^A-Za-z0-9]+} [file dirname $pin] _]
    lappend branch_tags $tag
    set branch_pin($tag) $pin
    connect_pin [[$clock_port getNet] getName] [get_pins $pin]
  }
  estimate_parasitics -placement
  set start_x [expr {$core_x + 4.0}]
  insert_buffer -load_pins $macro_pins -buffer_cell $branch_buffer -location [list $start_x $port_y] \
    -buffer_name clock_branch_buf_root -net_name clock_branch_net_root

  foreach tag $branch_tags {
    set pin $branch_pin($tag)
    lassign [[[$block findInst [file dirname $pin]] findITerm [file tail $pin]] getAvgXY] found pin_x pin_y
    set pin_x [ord::dbu_to_microns $pin_x]
    set pin_y [ord::dbu_to_microns $pin_y]
    set end_y [expr {$pin_y + ($port_y > $pin_y ? $pin_standoff : -$pin_standoff)}]
    set branch_path($tag) [list $start_x $port_y $pin_x $end_y]
    set path_length [expr {abs($end_y - $port_y) + abs($pin_x - $start_x)}]

    set branch_$tag [list [list root 0.0] [list $pin [expr {$path_length + $pin_standoff}]]]
    set segments [expr {int(ceil($path_length / $branch_spacing))}]
    for {set index 0} {$index < $segments} {incr index} {
      split_gap $tag [longest_gap $tag]
    }
  }
  estimate_parasitics -placement

  # ----------------------------------------------------------------------------
  # Register tree delay
  # ----------------------------------------------------------------------------
  # The east partitions lie about 3.5 mm from the clock port, and their
  # shortest chains arrived 0.60 and 0.68 ns after their targets on run T2,
  # where the balancing below can only add delay. The register tree is
  # therefore started later, through buffers beside the port, until every
  # branch can reach its target; the other branches are then lengthened to
  # match.
  set root_buffer   sg13g2_buf_16
  set root_spacing  20.0
  set root_buffers  0
  proc branch_lateness {} {
    global branch_tags branch_pin
    set worst -1e9
    foreach tag $branch_tags {
      set worst [expr {max($worst, [clock_arrival $branch_pin($tag)] - [branch_target $tag])}]
    }
    return $worst
  }
  set lateness [branch_lateness]
  while {$lateness > 0.0 && $root_buffers < 16} {
    # The tool numbers the buffers that it inserts, so the branch root is
    # told apart by its prefix.
    set root_loads {}
    foreach iterm [[$clock_port getNet] getITerms] {
      if {[$iterm isInputSignal] && ![string match clock_branch_buf_root* [[$iterm getInst] getName]]} {
        lappend root_loads [pin_name $iterm]
      }
    }
    if {[llength $root_loads] != 1} {
      error "the clock port drives [llength $root_loads] loads besides the branch root: $root_loads"
    }
    # Each new buffer goes between the port and the last, nearer the port.
    insert_buffer -load_pins $root_loads -buffer_cell $root_buffer \
      -location [list [expr {$start_x + (16 - $root_buffers) * $root_spacing}] $port_y] \
      -buffer_name clock_root_delay_buf -net_name clock_root_delay_net
    incr root_buffers
    estimate_parasitics -placement
    set lateness [branch_lateness]
  }
  puts [format "register tree delayed by %d buffers, latest branch %.3f ns from its target" \
    $root_buffers $lateness]

  for {set round 0} {$round < 12} {incr round} {
    set added 0
    foreach tag $branch_tags {
      set arrival [clock_arrival $branch_pin($tag)]
      set stages [expr {[llength [set branch_$tag]] - 2}]
      set stage_delay [expr {$arrival / ($stages + 1)}]
      set missing [expr {round(([branch_target $tag] - $arrival) / $stage_delay)}]
      for {set index 0} {$index < $missing} {incr index} {
        split_gap $tag [longest_gap $tag]
        incr added
      }
    }
    if {$added == 0} {
      break
    }
    estimate_parasitics -placement
  }
  foreach tag $branch_tags {
    puts [format "clock branch %-40s %3d buffers, %.3f ns, target %.3f ns" $branch_pin($tag) \
      [expr {[llength [set branch_$tag]] - 2}] [clock_arrival $branch_pin($tag)] [branch_target $tag]]
  }

  detailed_placement
  estimate_parasitics -placement

  # ----------------------------------------------------------------------------
  # Balance report
  # ----------------------------------------------------------------------------
  set register_arrivals [lmap pin $register_pins {clock_arrival $pin}]
  set receive_arrivals {}
  foreach pin [sta::all_registers -clock_pins -clock rx_clk] {
    lappend receive_arrivals [get_property $pin arrival_max_rise]
  }

  set balance [open $reports/4_cts_balance.txt w]
  puts $balance "Clock arrivals at the slow corner, rising edge, with that corner alone loaded"
  puts $balance ""
  puts $balance [format "%-40s %10s %10s %10s" "registers" min max mean]
  puts $balance [format "%-40s %7.3f ns %7.3f ns %7.3f ns" "clk, top registers" \
    [tcl::mathfunc::min {*}$register_arrivals] [tcl::mathfunc::max {*}$register_arrivals] [mean $register_arrivals]]
  puts $balance [format "%-40s %7.3f ns %7.3f ns %7.3f ns" "rx_clk registers" \
    [tcl::mathfunc::min {*}$receive_arrivals] [tcl::mathfunc::max {*}$receive_arrivals] [mean $receive_arrivals]]
  puts $balance ""
  puts $balance [format "%-40s %10s %10s %10s %10s %10s %8s" "macro clock pin" "pin" "offset" \
    "sum" "neighbours" "difference" "buffers"]
  foreach tag $branch_tags {
    set pin $branch_pin($tag)
    set arrival [clock_arrival $pin]
      set neighbour_mean [mean [lmap register $neighbours($pin) {clock_arrival $register}]]
    puts $balance [format "%-40s %7.3f ns %7.3f ns %7.3f ns %7.3f ns %7.3f ns %8d" $pin $arrival $offset($pin) \
      [expr {$arrival + $offset($pin)}] $neighbour_mean [expr {$arrival + $offset($pin) - $neighbour_mean}] \
      [expr {[llength [set branch_$tag]] - 2}]]
  }
  puts $balance ""
  puts $balance "A partition's offset is the mean clock latency of its registers (views' _clock.txt), and a reorder macro's the $sram_offset ns"
  puts $balance "by which it leads the registers that feed it. Neighbours are the top registers that launch into"
  puts $balance "or capture from the macro, and the difference is the sum less their mean."
  close $balance

  write_db $top_dir/4_1_cts.odb
  exit
}

# ------------------------------------------------------------------------------
# Constraints with the built tree
# ------------------------------------------------------------------------------
# Both corners, so that hold is repaired at the fast one as well. The port
# budgets count from the register nearest the mean arrival, which is chosen
# when the SDC is read, so the wires are estimated first.
read_db $top_dir/4_1_cts.odb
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
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1
set block [ord::get_db_block]
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------
# The test ports are freed for electrical repair, since a net under case
# analysis is left unbuffered, and test_mode runs to all four partitions.
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 [get_ports {scan_en test_mode}]

repair_timing -setup -setup_margin 0.35 -repair_tns 100

# Hold with scan_en free, so that the shift paths are repaired too. This is
# the last hold repair, and extracted wires are faster than the estimate, so
# the margin is 0.1 ns.
#
# Input hold counts from the register nearest the mean clock arrival. Across
# the hierarchy that mean takes in the partitions' registers too, and it came
# 0.08 ns earlier at the fast corner than with the partition views (flat
# timing of runs f11 and T6, -0.042 ns at beat_data[4]/SCD from scan_in[8]).
# For this repair only, the core-clock inputs carry 0.15 ns more.
source /opt/signoff/sdc.tcl
set core_inputs [get_ports {res_tready scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4]
                            scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9]}]
set core_reference [at_mean_arrival clk]
set_input_delay {*}$core_reference -min -0.15 $core_inputs
set cells_before [llength [$block getInsts]]
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin 0.1 -max_buffer_percent 30
set_case_analysis 0 [get_ports scan_en]
set_input_delay {*}$core_reference -min 0.0 $core_inputs
set hold_cells [expr {[llength [$block getInsts]] - $cells_before}]

detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------
foreach corner {slow fast} {
  report_clock_latency -scenes $corner -digits 3 > $reports/4_cts_latency_$corner.txt
  report_checks -path_delay max -scenes $corner -group_path_count 10 -format full_clock_expanded \
    -fields {slew capacitance fanout} -digits 3 > $reports/4_cts_setup_$corner.txt
  report_checks -path_delay min -scenes $corner -group_path_count 10 -format full_clock_expanded \
    -digits 3 > $reports/4_cts_hold_$corner.txt
}

# Hold into the macros at both corners
set macro_inputs {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set patterns [expr {[$master getName] eq "fit_partition" ? $partition_inputs : $sram_inputs}]
  foreach pattern $patterns {
    lappend macro_inputs {*}[get_pins -quiet [$inst getName]/$pattern]
  }
}
report_checks -path_delay min -to $macro_inputs -group_path_count 8 -digits 3 > $reports/4_cts_macro_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/4_cts_electrical.txt

set register_arrivals {}
foreach pin [sta::all_registers -clock_pins -clock clk] {
  if {![[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
    lappend register_arrivals [get_property $pin arrival_max_rise]
  }
}
set summary [open $reports/4_cts_summary.txt w]
foreach corner {slow fast} {
  set scene [sta::find_scene $corner]
  puts $summary [format "%-28s %10.3f ns" "setup wns $corner" [sta::time_sta_ui [sta::worst_slack_scene $scene max]]]
  puts $summary [format "%-28s %10.3f ns" "hold wns $corner" [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
}
puts $summary [format "%-28s %10.3f ns" "setup tns" [sta::total_negative_slack -max]]
puts $summary [format "%-28s %10.3f ns" "hold tns" [sta::total_negative_slack -min]]
puts $summary [format "%-28s %10.3f ns" "register latency min" [tcl::mathfunc::min {*}$register_arrivals]]
puts $summary [format "%-28s %10.3f ns" "register latency max" [tcl::mathfunc::max {*}$register_arrivals]]
puts $summary [format "%-28s %10d" "hold cells" $hold_cells]
puts $summary [format "%-28s %10d" "cells" [llength [$block getInsts]]]
close $summary

report_design_area
write_db $top_dir/4_cts.odb
