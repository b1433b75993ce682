# ==============================================================================
# flat_timing.tcl : flim_fitter timed flat through its partitions
# ==============================================================================
source flow/common.tcl

set step $::env(FLAT_STEP)

# ------------------------------------------------------------------------------
# Netlist and parasitics of one level (openroad)
# ------------------------------------------------------------------------------
if {$step eq "netlist"} {
  read_db $::env(FLAT_DB)
  read_liberty $platform_dir/lib/$corner_cells(slow)
  load_layer_rc
  set_thread_count 2
  set block [ord::get_db_block]
  set out $::env(FLAT_OUT)

  # OpenSTA reads the SPEF node pr_data[6]:1 as pin 1 of an instance named
  # pr_data[6], so a net that shares its name with an instance (the output
  # registers here) is left partly unannotated. Such instances get a suffix in
  # the netlist and in every SPEF written or copied for this analysis.
  set net_names {}
  foreach net [$block getNets] {
    dict set net_names [string map {\\ {}} [$net getName]] 1
  }
  set renamed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $net_names [string map {\\ {}} $name]]} {
      set new_name ${name}_inst
      if {[$block findInst $new_name] ne "NULL" || ![$inst rename $new_name]} {
        error "cannot rename $name"
      }
      lappend renamed $name $new_name
    }
  }

  write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
    sg13g2_decap_4 sg13g2_decap_8} $out.v

  if {$::env(FLAT_ESTIMATE)} {
    estimate_parasitics -placement -spef_file $out.spef
  }

  # Flow SPEFs, with the renamed registers
  set spef_map {}
  foreach {old new} $renamed {
    lappend spef_map " $old:" " $new:" " $old\n" " $new\n"
  }
  foreach {corner spef} $::env(FLAT_SPEFS) {
    set handle [open $spef]
    set text [read $handle]
    close $handle
    set handle [open ${out}_$corner.spef w]
    puts -nonewline $handle [string map $spef_map $text]
    close $handle
  }

  puts "NETLIST [$block getName]: [llength [$block getInsts]] instances, [expr {[llength $renamed] / 2}] renamed"
  exit 0
}

# ------------------------------------------------------------------------------
# Flat timing of one mode and corner (sta)
# ------------------------------------------------------------------------------
set mode      $::env(FLAT_MODE)
set corner    $::env(FLAT_CORNER)
set top       $::env(FLAT_TOP)
set partition $::env(FLAT_PARTITION)
set estimate  $::env(FLAT_ESTIMATE)
set reports   $::env(FLAT_REPORTS)
set partition_instances {u_part0 u_part1 u_part2 u_part3}

# Drivers with loads that may lack parasitics
set unannotated_limit 0

set passed 0
set failed 0
proc check {name problem detail} {
  global passed failed
  if {$problem ne ""} {
    incr failed
    puts "FAIL  $name: $problem ($detail)"
  } else {
    incr passed
    puts "PASS  $name: $detail"
  }
}

proc finish {} {
  global passed failed mode corner estimate
  set kind [expr {$estimate ? "estimate" : "extracted"}]
  puts "flat timing $mode $corner ($kind): $passed passed, $failed failed"
  exit [expr {$failed > 0 || $passed == 0}]
}

proc captured {script} {
  sta::redirect_string_begin
  set status [catch {uplevel 1 $script} message]
  set text [sta::redirect_string_end]
  if {$status} {
    error $message
  }
  return $text
}

if {$estimate} {
  puts "ESTIMATE: placed netlists, placement parasitics, ideal clocks"
}
sta::set_thread_count 2

# Netlist
# The partitions enter as netlists, so no partition view is read.
set macros RM_IHPSG13_1P_512x64_c2_bm_bist
set blocks ""
if {[catch {
  set text [captured {
    foreach lib [liberty_files $corner] {
      read_liberty $lib
    }
    read_verilog $partition.v
    read_verilog $top.v
    link_design flim_fitter
  }]
} message]} {
  check "netlist read" $message "$top.v, $partition.v"
  finish
}
set problem ""
set warnings [regexp -all -line {^Warning} $text]
foreach instance $partition_instances {
  set cell [get_cells -quiet $instance]
  if {$cell eq "" || ![get_property $cell is_hierarchical]} {
    set problem "$instance is not the fit_partition module"
  }
}
if {$warnings > 0} {
  set problem "$warnings warnings, first: [lindex [regexp -all -inline -line {^Warning.*$} $text] 0]"
}
check "netlist read" $problem "fit_partition linked as a module in [join $partition_instances {, }]"
if {$problem ne ""} {
  finish
}

# Parasitics
set suffix [expr {$estimate ? "" : "_$corner"}]
if {[catch {
  set text [captured {
    read_spef $top$suffix.spef
    foreach instance $partition_instances {
      read_spef -path $instance $partition$suffix.spef
    }
  }]
} message]} {
  check "parasitics read" $message "$top$suffix.spef, $partition$suffix.spef"
  finish
}
set warnings [regexp -all -inline -line {^Warning.*$} $text]
set problem [expr {[llength $warnings] ? "[llength $warnings] warnings, first: [lindex $warnings 0]" : ""}]
check "parasitics read" $problem "[file tail $top$suffix.spef], [file tail $partition$suffix.spef] on each partition"

# Drivers without parasitics, leaving out pins that drive nothing
set text [captured {report_parasitic_annotation -report_unannotated}]
set bare {}
set section ""
foreach line [split $text "\n"] {
  if {[string match "Found * unannotated drivers*" $line]} {
    set section whole
  } elseif {[string match "Found * partially unannotated drivers*" $line]} {
    set section partial
  } elseif {[regexp {^ (\S+)$} $line -> name]} {
    set pin [get_pins -quiet $name]
    set net [expr {$pin eq "" ? [get_nets -quiet $name] : [get_nets -quiet -of_objects $pin]}]
    set loads 0
    if {$net ne ""} {
      set loads [expr {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
        + [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]}]
    }
    if {$section eq "partial" || $loads > 0} {
      lappend bare $name
    }
  }
}
set problem [expr {[llength $bare] > $unannotated_limit ? "[llength $bare] drivers, such as [lindex $bare 0]" : ""}]
check "parasitics cover" $problem "[llength $bare] loaded drivers without full parasitics, at most $unannotated_limit"

# Constraints
if {!$estimate} {
  set ::clock_tree_built 1
}
if {[catch {
  set text [captured {read_sdc flow/sdc/flim_fitter_$mode.sdc}]
} message]} {
  check "constraints read" $message "flow/sdc/flim_fitter_$mode.sdc"
  finish
}
set warnings [regexp -all -inline -line {^Warning.*$} $text]
set problem [expr {[llength $warnings] ? "[llength $warnings] warnings, first: [lindex $warnings 0]" : ""}]
check "constraints read" $problem "flow/sdc/flim_fitter_$mode.sdc"

# A scale below 1 shortens every clock period, to show that a miss is caught.
set scale $::env(FLAT_PERIOD_SCALE)
if {$scale != 1.0} {
  foreach clock [all_clocks] {
    set period [expr {[get_property $clock period] * $scale}]
    create_clock -name [get_property $clock name] -period $period -waveform [list 0 [expr {$period / 2}]] \
      [get_property $clock sources]
  }
  puts "periods scaled by $scale"
}
if {!$estimate} {
  set_propagated_clock [all_clocks]
}

# ------------------------------------------------------------------------------
# Slack
# ------------------------------------------------------------------------------
proc slack_of {path_ends} {
  if {[llength $path_ends] == 0} {
    return ""
  }
  return [get_property [lindex $path_ends 0] slack]
}

proc describe {path_ends} {
  set path_end [lindex $path_ends 0]
  return "from [get_full_name [get_property $path_end startpoint]] to [get_full_name [get_property $path_end endpoint]]"
}

foreach {side label} {max setup min hold} {
  set worst [slack_of [find_timing_paths -path_delay $side -sort_by_slack]]
  set total [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
  set judged [expr {$side eq "max" || !$estimate}]
  set problem ""
  if {$worst eq ""} {
    set problem "no timed path"
  } elseif {$judged && $worst < 0} {
    set problem "negative slack"
  }
  set detail [expr {$worst eq "" ? "no path" : [format "WNS %.3f ns, TNS %.3f ns" $worst $total]}]
  if {$judged} {
    check $label $problem $detail
  } else {
    puts "NOTE  $label: $detail, not judged with ideal clocks"
  }
}

# Paths across a partition boundary
set inputs {}
set outputs {}
foreach instance $partition_instances {
  lappend inputs {*}[get_pins $instance/* -filter "direction == input"]
  lappend outputs {*}[get_pins $instance/* -filter "direction == output"]
}
foreach {side label} {max setup min hold} {
  set judged [expr {$side eq "max" || !$estimate}]
  set problems {}
  set details {}
  foreach {direction pins} [list into $inputs "out of" $outputs] {
    set path_ends [find_timing_paths -path_delay $side -through $pins -sort_by_slack]
    set worst [slack_of $path_ends]
    if {$worst eq ""} {
      lappend problems "no timed path $direction the partitions"
      continue
    }
    lappend details [format "%s the partitions %.3f ns, %s" $direction $worst [describe $path_ends]]
    if {$judged && $worst < 0} {
      lappend problems "negative slack $direction the partitions"
    }
  }
  if {$judged} {
    check "boundary $label" [join $problems "; "] [join $details "; "]
  } else {
    puts "NOTE  boundary $label: [join $details {; }], not judged with ideal clocks"
  }
}

# Reports
set report $reports/${mode}_$corner.rpt
proc heading {report text} {
  set handle [open $report a]
  puts $handle "\n==== $text\n"
  close $handle
}
close [open $report w]
foreach {side label} {max setup min hold} {
  heading $report "worst $label endpoints"
  report_checks -path_delay $side -group_path_count 20 -format end >> $report
  foreach {direction pins} [list into $inputs "out of" $outputs] {
    heading $report "worst $label paths $direction the partitions"
    report_checks -path_delay $side -through $pins -group_path_count 10 -format summary >> $report
    report_checks -path_delay $side -through $pins -format full_clock_expanded -fields {slew capacitance fanout} \
      -digits 3 >> $report
  }
}
puts "paths in $report"

finish
