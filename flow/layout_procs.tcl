# ==============================================================================
# layout_procs.tcl : extraction, antenna and fanout steps of both levels
# ==============================================================================
source flow/corner_rc.tcl

# Extraction at sign-off's corners
# The kit's rules are nominal, and sign-off scales them by the corner factors
# of corner_rc.tcl. PREFIX.spef keeps the nominal values when asked for.
proc write_corner_spef {prefix {nominal 0}} {
  global platform_dir corner_cap_factor
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  if {$nominal} {
    write_spef $prefix.spef
  }
  adjust_rc -cc_factor $corner_cap_factor(slow) -gndc_factor $corner_cap_factor(slow)
  write_spef ${prefix}_slow.spef
  set factor [expr {$corner_cap_factor(fast) / $corner_cap_factor(slow)}]
  adjust_rc -cc_factor $factor -gndc_factor $factor
  write_spef ${prefix}_fast.spef
  file delete [[ord::get_db_block] getName].totCap
}

proc read_corner_spef {prefix} {
  foreach corner {slow fast} {
    read_spef -corner $corner ${prefix}_$corner.spef
  }
}

# Timing from extraction
# Run after the routed database is written, since extraction rewrites wires
# that the router cannot read again (DRT-1010). The figures are appended to
# the stage's summary, beside the global-route estimates.
proc extracted_summary {prefix summary_file setup_file} {
  write_corner_spef $prefix
  read_corner_spef $prefix
  set summary [open $summary_file a]
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    puts $summary [format "%-28s %10.3f ns" "extracted setup wns $corner" \
      [sta::time_sta_ui [sta::worst_slack_scene $scene max]]]
    puts $summary [format "%-28s %10.3f ns" "extracted hold wns $corner" \
      [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
  }
  puts $summary [format "%-28s %10.3f ns" "extracted setup tns" [sta::total_negative_slack -max]]
  close $summary
  report_checks -path_delay max -scenes slow -group_path_count 10 -digits 3 > $setup_file
  foreach corner {slow fast} {
    file delete ${prefix}_$corner.spef
  }
}

# Antenna rounds
# The diodes need free sites, so the fill leaves for each round and returns
# ahead of routing (DPL-0036 otherwise). Each round reruns the router's first
# passes, so two rounds at most.
proc antenna_rounds {route_arguments fill_cells repair_arguments} {
  foreach round {1 2} {
    if {![check_antennas]} {
      break
    }
    remove_fillers
    set repaired [repair_antennas sg13g2_antennanp {*}$repair_arguments]
    filler_placement $fill_cells
    check_placement
    global_connect
    if {!$repaired} {
      break
    }
    detailed_route {*}$route_arguments
  }
}

# Electrical report
# OpenSTA counts an antenna diode as a load, and sign-off counts it only as
# capacitance. Fanout is therefore counted here without the diodes, against
# the Liberty limit of 8, and report_check_types gives slew and capacitance.
proc report_electrical {file {fanout_limit 8}} {
  report_check_types -max_slew -max_capacitance -violators > $file
  set over {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getInst] getMaster] ne "" \
          && [[[$iterm getInst] getMaster] getName] ne "sg13g2_antennanp"} {
        incr loads
      }
    }
    incr loads [llength [lmap bterm [$net getBTerms] {expr {[$bterm getIoType] eq "OUTPUT" ? $bterm : [continue]}}]]
    if {$loads > $fanout_limit} {
      lappend over [format "%-60s %4d" [$net getName] $loads]
    }
  }
  set channel [open $file a]
  puts $channel "\nmax fanout $fanout_limit, antenna diodes not counted: [llength $over] nets over"
  foreach line $over {
    puts $channel $line
  }
  close $channel
}

# ------------------------------------------------------------------------------
# Useful skew
# ------------------------------------------------------------------------------
proc worst_slack {args} {
  set paths [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1]
  if {[llength $paths] == 0} {
    return 1e9
  }
  return [sta::time_sta_ui [[lindex $paths 0] slack]]
}

# Capture registers with less setup slack than the target, at the slow corner
proc setup_capture_registers {setup_target} {
  set wanted {}
  foreach path [find_timing_paths -path_delay max -scenes slow -group_path_count 100 \
                  -endpoint_path_count 1 -slack_max $setup_target] {
    set pin [$path pin]
    if {[get_property $pin is_port]} {
      continue
    }
    set name [get_full_name [get_cells -of_objects $pin]]
    if {[llength [get_pins -quiet $name/CLK]] == 1} {
      dict set wanted $name [format "setup %.3f ns" [sta::time_sta_ui [$path slack]]]
    }
  }
  return $wanted
}

# Registers whose launch and hold paths can give up a clock delay, grouped by
# clock net. Hold is judged with scan_en free, so that the shift paths into the
# register keep their margin too. With corner_delays (the buffer's delay at
# each corner), each corner's hold must keep hold_reserve after the delay;
# without, the least hold of the two corners must reach hold_reserve.
# Refused registers are appended to the list named by refused_name.
proc skew_groups {wanted buffer_delay launch_reserve hold_reserve refused_name {corner_delays {}}} {
  upvar 1 $refused_name refused
  set launch {}
  dict for {name reason} $wanted {
    dict set launch $name [worst_slack -path_delay max -scenes slow -from [get_cells $name]]
  }
  # Freeing scan_en retimes the design, so every hold is read in one pass.
  unset_case_analysis [get_ports scan_en]
  set hold {}
  set hold_ok {}
  dict for {name reason} $wanted {
    set fast [worst_slack -path_delay min -scenes fast -to [get_cells $name]]
    set slow [worst_slack -path_delay min -scenes slow -to [get_cells $name]]
    dict set hold $name [expr {min($fast, $slow)}]
    if {[llength $corner_delays]} {
      dict set hold_ok $name [expr {$fast - [dict get $corner_delays fast] >= $hold_reserve
                                    && $slow - [dict get $corner_delays slow] >= $hold_reserve}]
    } else {
      dict set hold_ok $name [expr {min($fast, $slow) >= $hold_reserve}]
    }
  }
  set_case_analysis 0 [get_ports scan_en]
  set groups {}
  dict for {name reason} $wanted {
    set line [format "%s: %s, launch %.3f, hold %.3f ns" $name $reason [dict get $launch $name] [dict get $hold $name]]
    if {[dict get $launch $name] < $buffer_delay + $launch_reserve || ![dict get $hold_ok $name]} {
      lappend refused $line
      continue
    }
    puts "skew: $line"
    dict lappend groups [get_full_name [get_nets -of_objects [get_pins $name/CLK]]] $name
  }
  return $groups
}

# Each group of registers on one clock net gets one buffer at its centre.
# Returns the new buffers and the nets whose pins changed.
proc insert_skew_buffers {groups cell prefix} {
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set inserted {}
  set touched_nets {}
  set index 0
  dict for {clock_net registers} $groups {
    set load_pins [lmap name $registers {get_pins $name/CLK}]
    set xs [lmap name $registers {lindex [[sta::sta_to_db_inst [get_cells $name]] getLocation] 0}]
    set ys [lmap name $registers {lindex [[sta::sta_to_db_inst [get_cells $name]] getLocation] 1}]
    set x  [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs]) / $micron}]
    set y  [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys]) / $micron}]
    insert_buffer -buffer_cell $cell -net $clock_net -load_pins $load_pins \
      -location [list $x $y] -buffer_name ${prefix}_buf_$index -net_name ${prefix}_clk_$index
    set new_net [get_nets -of_objects [lindex $load_pins 0]]
    lappend inserted [get_full_name [get_cells -of_objects [get_pins -of_objects $new_net -filter "direction==output"]]]
    lappend touched_nets $clock_net [get_full_name $new_net]
    incr index
  }
  return [list $inserted $touched_nets]
}
