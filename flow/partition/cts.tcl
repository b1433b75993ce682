# ==============================================================================
# cts.tcl : fit_partition clock tree, macro clock offset and repair
# ==============================================================================
source flow/common.tcl
source flow/layout_procs.tcl

set part_dir $::env(PART_DIR)
set reports  $part_dir/reports
file mkdir $reports

# Both corners, so that hold is repaired at the fast one as well
read_db $part_dir/3_place.odb
define_corners slow fast
foreach corner {slow fast} {
  foreach lib [liberty_files $corner] {
    read_liberty -corner $corner $lib
  }
}
read_sdc $::env(PART_SDC)
load_corner_rc {slow fast}
set_thread_count $::env(THREADS)
# sg13g2_buf_1 is kept out of repair, as at the top (flow/top/place.tcl).
set_dont_use [concat $dont_use_cells sg13g2_buf_1]
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------
# The kit's fanout limit of 8 holds on clock nets too, so no leaf cluster may
# exceed 8 sinks. The dummy loads are left out because the tree builder finds
# no physical cell for them here (CTS-0118).
clock_tree_synthesis -sink_clustering_enable -sink_clustering_size 8 \
  -sink_clustering_max_diameter 60 -distance_between_buffers 200 \
  -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
  -repair_clock_nets -dont_use_dummy_load

set_propagated_clock [all_clocks]
estimate_parasitics -placement
detailed_placement
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Constraints with the built tree
# ------------------------------------------------------------------------------
# The port budgets count from the mean register arrival, which exists only now.
set ::clock_tree_built 1
read_sdc $::env(PART_SDC)

# ------------------------------------------------------------------------------
# Macro clock offset
# ------------------------------------------------------------------------------
# The bank macros need about 1.05 ns of hold on their inputs at the slow corner,
# against about 0.35 ns of register clock-to-output, so they are clocked 0.75 ns
# ahead of their side's registers. The tree builder puts the macro branch
# behind a delay chain of its own after the side gate, to balance it with the
# registers. The branch is moved up that chain to the tap nearest the target,
# and then delayed on its leaf net with clock buffers to trim the remainder.
set macro_offset_target 0.75
set trim_buffer sg13g2_buf_8

proc is_buffer {inst} {
  string match sg13g2_buf_* [[$inst getMaster] getName]
}

proc buffer_pin {inst output} {
  foreach iterm [$inst getITerms] {
    if {$output ? [$iterm isOutputSignal] : [$iterm isInputSignal]} {
      return $iterm
    }
  }
}

proc driving_buffer {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} {
    return ""
  }
  return [$driver getInst]
}

# Clock sinks below a net, through buffers
proc clock_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_buffer $inst]} {
      lappend sinks {*}[clock_sinks [[buffer_pin $inst 1] getNet]]
    } else {
      lappend sinks $iterm
    }
  }
  return $sinks
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc clock_arrival {iterm} {
  get_property [get_pins [pin_name $iterm]] arrival_max_rise
}

proc macro_clock_pin {macro} {
  foreach iterm [$macro getITerms] {
    if {[[$iterm getMTerm] getName] eq "A_CLK"} {
      return $iterm
    }
  }
  error "[$macro getName] has no A_CLK"
}

# Every sink of the macro's clock gate but the macros themselves
proc side_registers {macro} {
  set net [[macro_clock_pin $macro] getNet]
  while {[set buffer [driving_buffer $net]] ne ""} {
    set net [[buffer_pin $buffer 0] getNet]
  }
  set registers {}
  foreach sink [clock_sinks $net] {
    if {![[[$sink getInst] getMaster] isBlock]} {
      lappend registers $sink
    }
  }
  return $registers
}

proc mean_arrival {iterms} {
  set total 0.0
  foreach iterm $iterms {
    set total [expr {$total + [clock_arrival $iterm]}]
  }
  return [expr {$total / [llength $iterms]}]
}

# Register balance
# The tree builder balances the side-gated bank registers against the lanes
# only coarsely, and in the wide partition of run f13 they came 0.3 to 0.45 ns
# ahead of the rest (skew 0.57 ns against 0.30). The registers of a clock net
# that arrive over 0.08 ns before the mean get a buffer ahead of them, for up
# to three rounds. The later clock also helps the bank's read and write paths.
set balance_buffer sg13g2_buf_4
set balance_margin 0.08
set balance_index  0

proc register_clock_pins {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isSequential] || [string match *lgcp* [$master getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] eq "CLK"} {
        lappend pins $iterm
        break
      }
    }
  }
  return $pins
}

foreach round {1 2 3} {
  set register_pins [register_clock_pins]
  set mean [mean_arrival $register_pins]
  array unset early
  foreach iterm $register_pins {
    if {[clock_arrival $iterm] < $mean - $balance_margin} {
      lappend early([[$iterm getNet] getName]) $iterm
    }
  }
  puts "register balance round $round: mean [format %.3f $mean] ns, [array size early] nets with early registers"
  if {[array size early] == 0} {
    break
  }
  foreach {name loads} [array get early] {
    set load_pins {}
    set x 0
    set y 0
    foreach iterm $loads {
      lappend load_pins [pin_name $iterm]
      lassign [$iterm getAvgXY] found pin_x pin_y
      incr x $pin_x
      incr y $pin_y
    }
    set count [llength $loads]
    insert_buffer -net $name -load_pins $load_pins -buffer_cell $balance_buffer \
      -location [list [ord::dbu_to_microns [expr {$x / $count}]] [ord::dbu_to_microns [expr {$y / $count}]]] \
      -buffer_name register_balance_$balance_index -net_name register_balance
    incr balance_index
  }
  detailed_placement
  estimate_parasitics -placement
}

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}

# Move each macro branch up its delay chain
set unloaded {}
foreach macro $macros {
  set clock_pin [macro_clock_pin $macro]
  set target [expr {[mean_arrival [side_registers $macro]] - $macro_offset_target}]

  # Buffers from the macro up to the clock gate, nearest first
  set chain {}
  set net [$clock_pin getNet]
  while {[set buffer [driving_buffer $net]] ne ""} {
    lappend chain $buffer
    set net [[buffer_pin $buffer 0] getNet]
  }

  # Bypass part of the chain. Only a buffer that clocks nothing but macros is
  # reconnected, to a net higher up, and each choice is judged by the macro
  # arrival it would give. The gate output itself is never a tap, because
  # sg13g2_slgcp_1 cannot drive the long branch wire.
  set arrival [clock_arrival $clock_pin]
  set best_error [expr {abs($arrival - $target)}]
  set best_buffer ""
  foreach buffer $chain {
    foreach sink [clock_sinks [[buffer_pin $buffer 1] getNet]] {
      if {![[[$sink getInst] getMaster] isBlock]} {
        set buffer ""
        break
      }
    }
    if {$buffer eq ""} {
      break
    }
    set input [buffer_pin $buffer 0]
    set net [$input getNet]
    while {[set above [driving_buffer $net]] ne ""} {
      set above_input [buffer_pin $above 0]
      set net [$above_input getNet]
      if {[driving_buffer $net] eq ""} {
        break
      }
      set error [expr {abs($arrival - [clock_arrival $input] + [clock_arrival $above_input] - $target)}]
      if {$error < $best_error} {
        set best_error $error
        set best_buffer $buffer
        set best_net $net
      }
    }
  }
  if {$best_buffer ne ""} {
    set input [buffer_pin $best_buffer 0]
    set old_net [[$input getNet] getName]
    puts "macro clock: [$best_buffer getName] moved from $old_net to [$best_net getName]"
    disconnect_pin $old_net [get_pins [pin_name $input]]
    connect_pin [$best_net getName] [get_pins [pin_name $input]]
  }

  # Chain buffers left without a load
  foreach buffer $chain {
    set loaded 0
    foreach iterm [[[buffer_pin $buffer 1] getNet] getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getInst] getName] ni $unloaded} {
        set loaded 1
      }
    }
    if {!$loaded} {
      lappend unloaded [$buffer getName]
    }
  }
  estimate_parasitics -placement
}

# Trim on the leaf nets
set trim_index 0
foreach macro $macros {
  set clock_pin [macro_clock_pin $macro]
  set target [expr {[mean_arrival [side_registers $macro]] - $macro_offset_target}]
  lassign [$clock_pin getAvgXY] found pin_x pin_y
  while {$target - [clock_arrival $clock_pin] > 0.06 && $trim_index < 16} {
    set leaf [$clock_pin getNet]
    insert_buffer -net [$leaf getName] -load_pins [list [pin_name $clock_pin]] \
      -buffer_cell $trim_buffer -location [list [ord::dbu_to_microns $pin_x] [ord::dbu_to_microns [expr {$pin_y - 8000}]]] \
      -buffer_name macro_clock_trim_$trim_index -net_name macro_clock_trim
    incr trim_index
    estimate_parasitics -placement
  }
}

detailed_placement
estimate_parasitics -placement

set offsets [open $reports/4_cts_macro_clock.txt w]
puts $offsets [format "%-40s %10s %10s %10s" macro "registers" "macro" "offset"]
foreach macro $macros {
  set registers [mean_arrival [side_registers $macro]]
  set arrival [clock_arrival [macro_clock_pin $macro]]
  puts $offsets [format "%-40s %8.3f ns %8.3f ns %8.3f ns" [$macro getName] $registers $arrival \
    [expr {$registers - $arrival}]]
}
close $offsets

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------
repair_design -slew_margin 10 -cap_margin 10

# Setup in functional mode, by sizing and pin swaps alone. Rebuffering built
# long sg13g2_buf_1 chains on the divider at placement, and on run f9, allowed
# here without that cell, it strung 25 to 40 sg13g2_buf_2 in series on the
# worst paths of the seed product, the reciprocal and stage 8 (setup -0.488 ns
# extracted, against -0.217 ns on run f8 without it).
# The margins cover what routing and sign-off's extraction take away: on the
# first routed database, setup fell by 0.26 ns and hold by 0.06 ns from the
# estimates here.
repair_timing -setup -setup_margin 0.3 -repair_tns 100 -skip_buffering

# Useful skew
# Each capture register still under 0.10 ns gets a clock buffer where what it
# launches keeps 0.25 ns beyond the buffer's 0.15 ns and its hold keeps
# 0.20 ns, in up to two rounds. At most 1% of the registers may be skewed
# (specification, section 5.1), the worst first, and nothing after routing
# adds skew.
set skew_target 0.10
set skew_allowed [expr {int(0.01 * [llength [register_clock_pins]])}]
set skewed_count 0
set refused {}
set skew_groups {}
set skew_buffers {}
foreach round {1 2} {
  set groups {}
  dict for {net registers} [skew_groups [setup_capture_registers $skew_target] 0.150 0.250 0.200 refused] {
    if {$skewed_count + [llength $registers] > $skew_allowed} {
      lappend refused "$net: [llength $registers] registers over the limit of $skew_allowed"
      continue
    }
    incr skewed_count [llength $registers]
    dict set groups $net $registers
  }
  if {[dict size $groups] == 0} {
    break
  }
  lassign [insert_skew_buffers $groups sg13g2_buf_2 cts${round}_skew] buffers nets
  lappend skew_buffers {*}$buffers
  set skew_groups [dict merge $skew_groups $groups]
  detailed_placement
  estimate_parasitics -placement
}
set skew_report [open $reports/4_cts_useful_skew.txt w]
puts $skew_report "clock buffers: [llength $skew_buffers]"
puts $skew_report "registers skewed: $skewed_count of at most $skew_allowed"
dict for {net registers} $skew_groups {
  puts $skew_report "  $net: $registers"
}
puts $skew_report "refused: [llength $refused]"
foreach line $refused {
  puts $skew_report "  $line"
}
close $skew_report
repair_timing -setup -setup_margin 0.3 -repair_tns 100 -skip_buffering

# Hold with scan_en free, so that the shift paths are repaired too
# The bank macros' data inputs lost up to 0.14 ns of hold from this estimate to
# sign-off in run s7 (A_DIN[23] of u_bank_s0_h0: +0.100 here, -0.038 at the
# slow corner and -0.023 at the fast one), more than other endpoints did, since
# their nets cross the macro channel on long wires. For this repair only, their
# clock pins carry 0.10 ns of hold uncertainty over the SDC's 0.05 ns.
set macro_clock_pins {}
foreach macro $macros {
  lappend macro_clock_pins [get_pins [pin_name [macro_clock_pin $macro]]]
}
set_clock_uncertainty -hold 0.15 $macro_clock_pins
set cells_before [llength [$block getInsts]]
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin 0.1 -max_buffer_percent 30
set_case_analysis 0 [get_ports scan_en]
unset_clock_uncertainty -hold $macro_clock_pins
set hold_cells [expr {[llength [$block getInsts]] - $cells_before}]

# The delay cells that hold repair puts ahead of the bank macros gave them
# slews over the macros' 0.595 ns limit, so the slews are repaired once more.
repair_design -slew_margin 20 -cap_margin 10

detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------
foreach corner {slow fast} {
  report_clock_skew -scenes $corner -digits 3 > $reports/4_cts_skew_$corner.txt
  report_clock_latency -scenes $corner -digits 3 > $reports/4_cts_latency_$corner.txt
  report_checks -path_delay max -scenes $corner -group_path_count 10 -format full_clock_expanded \
    -fields {slew capacitance fanout} -digits 3 > $reports/4_cts_setup_$corner.txt
  report_checks -path_delay min -scenes $corner -group_path_count 10 -format full_clock_expanded \
    -digits 3 > $reports/4_cts_hold_$corner.txt
}
set macro_inputs {}
foreach macro $macros {
  foreach pattern {A_DIN* A_ADDR* A_MEN A_WEN A_REN A_BM*} {
    lappend macro_inputs {*}[get_pins [$macro getName]/$pattern]
  }
}
report_checks -path_delay min -to $macro_inputs -group_path_count 8 -digits 3 > $reports/4_cts_macro_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/4_cts_electrical.txt

set macro_masters {}
foreach macro $macros {
  lappend macro_masters [[$macro getMaster] getName]
}
set register_pins {}
foreach pin [sta::all_registers -clock_pins] {
  if {[[[$pin instance] cell] name] ni $macro_masters} {
    lappend register_pins [get_property $pin arrival_max_rise]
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
puts $summary [format "%-28s %10.3f ns" "register latency min" [tcl::mathfunc::min {*}$register_pins]]
puts $summary [format "%-28s %10.3f ns" "register latency max" [tcl::mathfunc::max {*}$register_pins]]
puts $summary [format "%-28s %10d" "hold cells" $hold_cells]
puts $summary [format "%-28s %10d" "cells" [llength [$block getInsts]]]
close $summary

# Unloaded chain buffers
# They are deleted only after the last repair, since repair_design crashed on
# the deleted pins (SIGSEGV in findFlatDbNet) within the session that built
# the tree.
foreach name [lsort -unique $unloaded] {
  set output_net [[buffer_pin [$block findInst $name] 1] getNet]
  set net_name [$output_net getName]
  delete_instance [get_cells $name]
  delete_net [get_nets $net_name]
}
puts "macro clock: [llength [lsort -unique $unloaded]] chain buffers deleted"

report_design_area
write_db $part_dir/4_cts.odb
