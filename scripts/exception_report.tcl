# ==============================================================================
# exception_report.tcl : what each timing exception of a mode covers
# ==============================================================================
source flow/common.tcl

proc setting {name default} {
  expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}
}

set mode    [setting EXCEPTION_MODE func]
set netlist [setting EXCEPTION_NETLIST build/flim_fitter/6_final.v]
set top     [setting EXCEPTION_TOP flim_fitter]
set sdcs    [setting EXCEPTION_SDC flow/sdc/flim_fitter_func.sdc]
set corner  [setting EXCEPTION_CORNER slow]
set macros  [setting EXCEPTION_MACROS RM_IHPSG13_1P_512x64_c2_bm_bist]
set blocks  [setting EXCEPTION_BLOCKS build/fit_partition/views/fit_partition]
set example_count [setting EXCEPTION_EXAMPLES 3]

proc fail {what message} {
  puts "FAIL  $what: [string trim $message]"
  exit 1
}

proc captured {script} {
  sta::redirect_string_begin
  set status [catch {uplevel 1 $script} message]
  set text [sta::redirect_string_end]
  if {$status} {
    error "$message\n$text"
  }
  return $text
}

proc warnings_in {text} {
  regexp -all -inline -line {^Warning.*$} $text
}

# ------------------------------------------------------------------------------
# Netlist and views
# ------------------------------------------------------------------------------
puts "exception report, mode $mode"

foreach file [list $netlist {*}$sdcs] {
  if {![file exists $file]} {
    fail "inputs" "$file is missing"
  }
}
if {[catch {liberty_files $corner} libraries]} {
  fail "inputs" $libraries
}

# OpenROAD links only against a technology
if {[info commands read_lef] ne ""} {
  if {[catch {captured {
    set lefs [lef_files]
    read_lef -tech [lindex $lefs 0]
    foreach lef [lrange $lefs 1 end] {
      read_lef -library $lef
    }
  }} text]} {
    fail "lef read" $text
  }
  set lef_note "  note         technology and cell LEF read, because OpenROAD links only against them"
}

if {[catch {captured {foreach library $libraries { read_liberty $library }}} text]} {
  fail "liberty read" $text
}
set library_warnings [llength [warnings_in $text]]

if {[catch {captured {read_verilog $netlist; link_design $top}} text]} {
  fail "netlist read" $text
}
set warnings [warnings_in $text]
if {[llength $warnings]} {
  fail "netlist read" "[llength $warnings] warnings, first: [lindex $warnings 0]"
}

puts "  netlist      $netlist ($top)"
foreach library $libraries {
  puts "  liberty      $library"
}
if {[info exists lef_note]} {
  puts $lef_note
}
if {$library_warnings} {
  puts "  note         $library_warnings warnings while reading Liberty"
}
puts "  parasitics   none read, because the paths an exception covers do not depend on delays"

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------
# Path exceptions are recorded and never applied, so that each one can be
# matched against the paths of the mode as they are without it. Case analysis
# and disabled arcs are applied as read, because they define the mode.
set path_commands {set_false_path set_multicycle_path set_max_delay set_min_delay set_clock_groups}
set mode_commands {set_case_analysis set_disable_timing}
set unsupported_commands {set_logic_zero set_logic_one set_logic_dc set_clock_sense set_sense
  set_disable_clock_gating_check}

set exceptions {}
proc record {command applied arguments} {
  global exceptions
  set file [info script]
  set line [expr {[info exists ::sta::include_line] ? $::sta::include_line : 0}]
  lappend exceptions [dict create command $command arguments $arguments file $file line $line]
  if {$applied} {
    uplevel #0 [list ::sta::$command {*}$arguments]
  }
}
foreach command $path_commands {
  rename ::$command {}
  proc ::$command {args} "record $command 0 \$args"
}
foreach command $mode_commands {
  rename ::$command {}
  proc ::$command {args} "record $command 1 \$args"
}
foreach command $unsupported_commands {
  if {[info commands ::$command] ne ""} {
    rename ::$command {}
  }
  proc ::$command {args} "error {$command is not handled by this report}"
}

# Final netlist, so the port budgets count from the built clock tree
set ::clock_tree_built 1
foreach sdc $sdcs {
  if {[catch {captured {read_sdc $sdc}} text]} {
    fail "constraints read" $text
  }
  set warnings [warnings_in $text]
  if {[llength $warnings]} {
    fail "constraints read" "[llength $warnings] warnings in $sdc, first: [lindex $warnings 0]"
  }
  puts "  constraints  $sdc"
}
set_propagated_clock [all_clocks]

# The two clocks have no common period, so every crossing query warns.
suppress_msg 1010

# Source text and written reason
proc source_lines {file} {
  global source_text
  if {![info exists source_text($file)]} {
    set handle [open $file]
    set source_text($file) [split [read $handle] "\n"]
    close $handle
  }
  return $source_text($file)
}

proc command_text {file line} {
  set lines [source_lines $file]
  set first [expr {$line - 1}]
  while {$first > 0 && [string index [lindex $lines [expr {$first - 1}]] end] eq "\\"} {
    incr first -1
  }
  set text [join [lrange $lines $first [expr {$line - 1}]] " "]
  return [regsub -all {\s*\\\s*} [string trim $text] " "]
}

# The comment block above the command, passing over commands of the same group
proc written_reason {file line} {
  set lines [source_lines $file]
  set index [expr {$line - 2}]
  while {$index >= 0} {
    set text [string trim [lindex $lines $index]]
    if {$text eq "" || [string index $text 0] eq "#"} {
      break
    }
    incr index -1
  }
  set reason {}
  while {$index >= 0} {
    set text [string trim [lindex $lines $index]]
    if {[string index $text 0] ne "#" || [regexp {^#\s*[-=]{10,}} $text]} {
      break
    }
    set reason [linsert $reason 0 [string trim [string range $text 1 end]]]
    incr index -1
  }
  return [join $reason " "]
}

# ------------------------------------------------------------------------------
# Registers of each clock
# ------------------------------------------------------------------------------
set clock_names {}
set clock_list {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  lappend clock_names $name
  set launch [dict create]
  foreach pin [all_registers -clock $name -clock_pins] {
    dict set launch $pin 1
  }
  set capture [dict create]
  foreach pin [concat [all_registers -clock $name -data_pins] [all_registers -clock $name -async_pins]] {
    dict set capture $pin 1
    dict set capture_clock $pin $name
  }
  dict set registers from $name $launch
  dict set registers to $name $capture
  lappend clock_list [format "%s %.3f ns (%d registers)" $name [get_property $clock period] [dict size $launch]]
}
puts "  clocks       [join $clock_list {, }]"

set real_ends [dict create]
foreach pin [concat [all_registers -data_pins] [all_registers -async_pins]] {
  dict set real_ends $pin 1
}
foreach port [all_outputs] {
  dict set real_ends [sta::get_port_pin $port] 1
}

# ------------------------------------------------------------------------------
# Objects and paths
# ------------------------------------------------------------------------------
proc flatten {objects} {
  set flat {}
  foreach object $objects {
    if {[regexp {^_[0-9a-f]+_p_(\w+)$} $object -> kind]} {
      lappend flat $kind $object
    } elseif {[llength $object] > 1} {
      lappend flat {*}[flatten $object]
    } else {
      set found 0
      foreach {kind getter} {Clock get_clocks Port get_ports Instance get_cells Pin get_pins} {
        foreach match [$getter -quiet $object] {
          lappend flat $kind $match
          set found 1
        }
        if {$found} {
          break
        }
      }
      if {!$found} {
        error "$object matches nothing"
      }
    }
  }
  return $flat
}

# Launch or capture pins of the registers on one clock that an object list names
proc register_pins {side clock objects} {
  global registers
  set pins [dict get $registers $side $clock]
  if {$objects eq "all"} {
    return [dict keys $pins]
  }
  set found [dict create]
  foreach {kind object} $objects {
    switch $kind {
      Clock {
        if {[get_name $object] eq $clock} {
          return [dict keys $pins]
        }
      }
      Instance {
        foreach pin [get_pins -of_objects $object] {
          if {[dict exists $pins $pin]} {
            dict set found $pin 1
          }
        }
      }
      Pin {
        if {[dict exists $pins $object]} {
          dict set found $object 1
        }
      }
    }
  }
  return [dict keys $found]
}

proc is_port {pin} {
  sta::Pin_is_top_level_port $pin
}

# Path ends do not outlive the next change of constants, so each is turned
# into a dict of names at once.
proc path_record {path_end} {
  global capture_clock
  set start [get_property $path_end startpoint]
  set end [get_property $path_end endpoint]
  set start_clock [get_property $path_end startpoint_clock]
  set end_clock [get_property $path_end endpoint_clock]
  set start_port [is_port $start]
  set end_port [is_port $end]

  set start_kind [expr {$start_port ? "input" : "register"}]
  if {$start_clock eq "NULL"} {
    append start_kind ", no clock"
  } else {
    append start_kind " on [get_name $start_clock]"
  }
  set end_kind [expr {$end_port ? "output" : "register"}]
  if {$end_clock ne "NULL"} {
    set end_clock [get_name $end_clock]
  } elseif {[dict exists $capture_clock $end]} {
    set end_clock [dict get $capture_clock $end]
  } else {
    set end_clock ""
  }
  append end_kind [expr {$end_clock eq "" ? ", no clock" : " on $end_clock"}]

  dict create endpoint $end end_clock $end_clock registers [expr {!$start_port && !$end_port}] \
    kind "$start_kind to $end_kind" text "[get_full_name $start] -> [get_full_name $end]"
}

# Worst path to every endpoint that the selection reaches; ends where the
# mode's constants stop a path are counted apart.
proc covered_paths {selection side} {
  global real_ends
  set path_ends [find_timing_paths {*}$selection -path_delay $side -unconstrained \
    -group_path_count 1000000 -endpoint_path_count 1]
  set kept {}
  set cut [dict create]
  foreach path_end $path_ends {
    set pin [get_property $path_end endpoint]
    if {[dict exists $real_ends $pin]} {
      lappend kept [path_record $path_end]
    } else {
      dict set cut $pin 1
    }
  }
  return [list $kept [dict size $cut]]
}

proc same_clock_paths {selection side} {
  set found {}
  foreach path_end [find_timing_paths {*}$selection -path_delay $side -group_path_count 1000000 \
    -endpoint_path_count 1] {
    set record [path_record $path_end]
    if {[dict get $record registers]} {
      lappend found $record
    }
  }
  return $found
}

# ------------------------------------------------------------------------------
# Report of one exception
# ------------------------------------------------------------------------------
set covering 0
set summary {}

proc plural {count word} {
  expr {$count == 1 ? $word : "${word}s"}
}

proc report_paths {number exception path_ends cut_ends extra_ends same_clock {cut ""}} {
  global example_count covering summary
  set file [dict get $exception file]
  set line [dict get $exception line]
  set command [dict get $exception command]
  set reason [written_reason $file $line]

  puts ""
  puts "\[$number\] [command_text $file $line]"
  puts "    source       $file:$line"
  puts "    reason       [expr {$reason eq "" ? "none written" : $reason}]"
  if {$cut ne ""} {
    puts "    cut          $cut"
  }

  set ends [dict create]
  set kinds [dict create]
  set examples {}
  foreach record $path_ends {
    set pin [dict get $record endpoint]
    if {[dict exists $ends $pin]} {
      continue
    }
    dict set ends $pin 1
    dict incr kinds [dict get $record kind]
    lappend examples [dict get $record text]
  }
  foreach pin $extra_ends {
    dict set ends $pin 1
  }
  puts "    endpoints    [dict size $ends]"
  foreach kind [lsort [dict keys $kinds]] {
    puts [format "    kind         %-52s %6d" $kind [dict get $kinds $kind]]
  }
  if {[llength $extra_ends] > 0} {
    puts [format "    kind         %-52s %6d" "endpoint without any check left" [llength $extra_ends]]
  }
  if {$cut_ends > 0} {
    puts "    dead ends    $cut_ends pins where these paths end before a register or an output"
  }
  foreach text [lrange [lsort -dictionary $examples] 0 [expr {$example_count - 1}]] {
    puts "    example      $text"
  }

  if {[llength $same_clock] == 0} {
    puts "    same clock   none"
    set verdict "none"
  } else {
    incr covering
    set clock_ends [dict create]
    foreach record $same_clock {
      dict set clock_ends [dict get $record end_clock] [dict get $record endpoint] 1
    }
    set parts {}
    dict for {clock pins} $clock_ends {
      lappend parts "[dict size $pins] [plural [dict size $pins] endpoint] on $clock"
    }
    puts "    same clock   [join $parts {, }], such as [dict get [lindex $same_clock 0] text]"
    set verdict "COVERED"
  }
  lappend summary [format "  %-5s %-20s %-36s %6d %-9s  same clock: %s" "\[$number\]" $command \
    "[file tail $file]:$line" [dict size $ends] [plural [dict size $ends] endpoint] $verdict]
}

# ------------------------------------------------------------------------------
# Case analysis and disabled arcs
# ------------------------------------------------------------------------------
proc is_check_role {role} {
  foreach pattern {*setup *hold recovery removal nochange skew} {
    if {[string match $pattern $role]} {
      return 1
    }
  }
  return 0
}

proc is_path_role {role} {
  expr {![is_check_role $role] && $role ni {width period}}
}

proc is_disabled {edge} {
  expr {[$edge is_disabled_constant] || [$edge is_disabled_constraint] || [$edge is_disabled_cond_default]}
}

# Pin pairs and check pins that have no enabled arc left
proc cut_state {} {
  sta::worst_slack_cmd max
  set pairs [dict create]
  set pins [dict create]
  set iterator [sta::vertex_iterator]
  while {[$iterator has_next]} {
    set vertex [$iterator next]
    set edges [$vertex out_edge_iterator]
    while {[$edges has_next]} {
      set edge [$edges next]
      set role [$edge role]
      if {[is_check_role $role]} {
        set key [$edge to_pin]
        set states pins
      } elseif {[is_path_role $role]} {
        set key [list [$edge from_pin] [$edge to_pin]]
        set states pairs
      } else {
        continue
      }
      set disabled [is_disabled $edge]
      if {![dict exists [set $states] $key] || !$disabled} {
        dict set $states $key $disabled
      }
    }
    $edges finish
  }
  $iterator finish
  set cut_pairs [dict filter $pairs value 1]
  set cut_pins [dict filter $pins value 1]
  return [list $cut_pairs $cut_pins]
}

proc undo {exception} {
  set arguments [dict get $exception arguments]
  switch [dict get $exception command] {
    set_case_analysis  { unset_case_analysis [lindex $arguments end] }
    set_disable_timing { unset_disable_timing {*}$arguments }
  }
}

proc redo {exception} {
  ::sta::[dict get $exception command] {*}[dict get $exception arguments]
}

set mode_exceptions {}
set path_exceptions {}
foreach exception $exceptions {
  if {[dict get $exception command] in $mode_commands} {
    lappend mode_exceptions $exception
  } else {
    lappend path_exceptions $exception
  }
}

foreach exception [lreverse $mode_exceptions] {
  undo $exception
}
lassign [cut_state] cut_pairs cut_pins

set number 0
foreach exception $mode_exceptions {
  incr number
  if {[catch {
    redo $exception
    lassign [cut_state] after_pairs after_pins

    # Boundary of the cut: arcs that leave a pin the constants do not reach
    set from_pins [dict create]
    set to_pins [dict create]
    set boundary [dict create]
    dict for {pair value} $after_pairs {
      if {[dict exists $cut_pairs $pair]} {
        continue
      }
      lassign $pair from to
      if {[sta::pin_sim_logic_value $from] ni {0 1}} {
        dict set boundary $pair 1
        dict set from_pins $from 1
        dict set to_pins $to 1
      }
    }
    set lost {}
    dict for {pin value} $after_pins {
      if {![dict exists $cut_pins $pin]} {
        lappend lost $pin
      }
    }

    # Paths as they were before this command
    undo $exception
    set path_ends {}
    set dead 0
    if {[dict size $boundary] > 0} {
      lassign [covered_paths [list -through [dict keys $from_pins] -through [dict keys $to_pins]] min_max] \
        path_ends dead
    }
    set same_clock {}
    foreach clock $clock_names {
      set launch [register_pins from $clock all]
      set capture [register_pins to $clock all]
      if {[dict size $boundary] > 0} {
        lappend same_clock {*}[same_clock_paths [list -from $launch -through [dict keys $from_pins] \
          -through [dict keys $to_pins] -to $capture] min_max]
      }
      set lost_here [register_pins to $clock [concat {*}[lmap pin $lost {list Pin $pin}]]]
      if {[llength $lost_here] > 0} {
        lappend same_clock {*}[same_clock_paths [list -from $launch -to $lost_here] min_max]
      }
    }
    redo $exception
    set cut_pairs $after_pairs
    set cut_pins $after_pins
  } message]} {
    fail "[dict get $exception file]:[dict get $exception line]" $message
  }
  set cut "[dict size $boundary] pin pairs at the edge of the constants, [llength $lost] pins lose every check"
  report_paths $number $exception $path_ends $dead $lost $same_clock $cut
}

# ------------------------------------------------------------------------------
# Path exceptions
# ------------------------------------------------------------------------------
set selection_keys {-from -to -through -rise_from -fall_from -rise_to -fall_to -rise_through -fall_through}
set ignored_keys {-comment -name}
set flags {-setup -hold -rise -fall -start -end -ignore_clock_latency -reset_path
  -logically_exclusive -physically_exclusive -asynchronous -allow_paths}

proc parse_exception {exception} {
  global selection_keys ignored_keys flags
  set parsed [dict create selection {} throughs {} flags {} groups {} from all to all from_key -from to_key -to]
  set arguments [dict get $exception arguments]
  for {set index 0} {$index < [llength $arguments]} {incr index} {
    set argument [lindex $arguments $index]
    if {$argument in $flags} {
      dict lappend parsed flags $argument
    } elseif {$argument in $selection_keys || $argument in $ignored_keys || $argument eq "-group"} {
      incr index
      if {$index >= [llength $arguments]} {
        error "$argument has no value"
      }
      set value [lindex $arguments $index]
      if {$argument in $ignored_keys} {
        continue
      }
      set objects [flatten $value]
      if {[llength $objects] == 0} {
        error "$argument matches nothing"
      }
      if {$argument eq "-group"} {
        dict lappend parsed groups $objects
        continue
      }
      set handles [lmap {kind object} $objects {set object}]
      switch -glob -- $argument {
        *from {
          dict set parsed from $objects
          dict set parsed from_key $argument
        }
        *to {
          dict set parsed to $objects
          dict set parsed to_key $argument
        }
        default {
          dict lappend parsed throughs $argument $handles
        }
      }
      dict lappend parsed selection $argument $handles
    } elseif {[string is double -strict $argument]} {
      dict set parsed value $argument
    } else {
      error "cannot read argument '$argument'"
    }
  }
  return $parsed
}

# A setup multicycle also moves the hold check, so it is matched on both.
proc delay_side {command flags} {
  switch $command {
    set_max_delay { return max }
    set_min_delay { return min }
  }
  if {"-hold" in $flags} {
    return min
  }
  if {"-setup" in $flags && $command eq "set_false_path"} {
    return max
  }
  return min_max
}

# Selections between every ordered pair of groups. A lone group stands
# against every other clock.
proc group_selections {groups} {
  if {[llength $groups] == 1} {
    set others {}
    foreach clock [all_clocks] {
      if {$clock ni [lindex $groups 0]} {
        lappend others Clock $clock
      }
    }
    lappend groups $others
  }
  set selections {}
  for {set first 0} {$first < [llength $groups]} {incr first} {
    for {set second 0} {$second < [llength $groups]} {incr second} {
      if {$first != $second} {
        set from [lindex $groups $first]
        set to [lindex $groups $second]
        lappend selections $from $to [list -from [lmap {kind object} $from {set object}] \
          -to [lmap {kind object} $to {set object}]] -from {} -to
      }
    }
  }
  return $selections
}

foreach exception $path_exceptions {
  incr number
  if {[catch {
    set parsed [parse_exception $exception]
    set command [dict get $exception command]
    set side [delay_side $command [dict get $parsed flags]]
    if {$command eq "set_clock_groups"} {
      set selections [group_selections [dict get $parsed groups]]
    } else {
      set selections [list [dict get $parsed from] [dict get $parsed to] [dict get $parsed selection] \
        [dict get $parsed from_key] [dict get $parsed throughs] [dict get $parsed to_key]]
    }

    set path_ends {}
    set dead 0
    set same_clock {}
    foreach {from to selection from_key throughs to_key} $selections {
      lassign [covered_paths $selection $side] found cut
      lappend path_ends {*}$found
      incr dead $cut

      foreach clock $clock_names {
        set launch [register_pins from $clock $from]
        set capture [register_pins to $clock $to]
        if {[llength $launch] > 0 && [llength $capture] > 0} {
          lappend same_clock {*}[same_clock_paths [list $from_key $launch {*}$throughs $to_key $capture] $side]
        }
      }
    }
  } message]} {
    fail "[dict get $exception file]:[dict get $exception line]" $message
  }
  report_paths $number $exception $path_ends $dead {} $same_clock
}

# ------------------------------------------------------------------------------
# Summary
# ------------------------------------------------------------------------------
puts ""
puts "summary"
foreach line $summary {
  puts $line
}
puts "result: $number exceptions, $covering cover a same-clock register path"
exit [expr {$covering > 0}]
