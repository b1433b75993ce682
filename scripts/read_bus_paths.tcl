# ==============================================================================
# read_bus_paths.tcl : worst SRAM read paths of one level
# ==============================================================================
source flow/common.tcl
source flow/corner_rc.tcl

proc setting {name default} {
  expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}
}

set database [setting READ_BUS_DB build/fit_partition/6_final.odb]
set sdc      [setting READ_BUS_SDC flow/sdc/fit_partition_func.sdc]
set estimate [setting READ_BUS_ESTIMATE 0]
set stages   [setting READ_BUS_STAGES 3]
set excerpt  [setting READ_BUS_EXCERPT build/read_bus/read_bus.txt]
set full     [setting READ_BUS_FULL build/read_bus/read_bus_stages.rpt]
set corner   slow

proc fail {message} {
  puts "FAIL  read-bus paths: [string trim $message]"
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

# ------------------------------------------------------------------------------
# Database and views
# ------------------------------------------------------------------------------
foreach file [list $database $sdc] {
  if {![file exists $file]} {
    fail "$file is missing"
  }
}
if {[catch {liberty_files $corner} libraries]} {
  fail $libraries
}
if {[catch {captured {read_db $database}} text]} {
  fail "read_db $database: $text"
}
foreach library $libraries {
  if {[catch {captured {read_liberty $library}} text]} {
    fail "read_liberty $library: $text"
  }
}
set_thread_count 2
set block  [ord::get_db_block]
set design [$block getName]

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------
# A routed database is judged only on its own extraction. Placement estimates
# serve a database that has not been routed yet and are marked as such.
set spef [file rootname $database]_$corner.spef
set routed [design_is_routed]
if {$estimate} {
  if {$routed} {
    fail "$database is routed, so its extraction ($spef) is read and --estimate is refused"
  }
  load_corner_rc {}
  estimate_parasitics -placement
  set parasitics "estimate_parasitics -placement at the slow capacitance factor"
} else {
  if {![file exists $spef]} {
    if {$routed} {
      fail "$database is routed but $spef is missing"
    }
    fail "$database is not routed and has no $spef, use --estimate"
  }
  if {[catch {captured {read_spef $spef}} text]} {
    fail "read_spef $spef: $text"
  }
  set parasitics $spef
}

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------
# The port budgets count from the mean register arrival, so the SDC is read
# with the tree marked as built and after the parasitics.
set ::clock_tree_built 1
if {[catch {captured {read_sdc $sdc}} text]} {
  fail "read_sdc $sdc: $text"
}
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------
set macro_cells {}
foreach macro $macros {
  lappend macro_cells {*}[get_cells -quiet -filter "ref_name == $macro" *]
}
set macro_cells [lsort -command {apply {{a b} {string compare [get_full_name $a] [get_full_name $b]}}} $macro_cells]
if {[llength $macro_cells] == 0} {
  fail "no instance of $macros in $design"
}

# ------------------------------------------------------------------------------
# Stages
# ------------------------------------------------------------------------------
# Stage 1 runs from the macro's clock through A_DOUT to the data-out registers.
# Each further stage starts at the registers whose D pin ended the stage before
# and ends at the D pins that those reach, or at output ports where no D pin is
# reached. Scan data, scan enable and the chain ends are left out, because the
# last flip-flop of a chain can sit among the data-out registers.
proc worst_path {arguments} {
  set ends [find_timing_paths {*}$arguments -path_delay max -group_path_count 1 -sort_by_slack]
  if {[llength $ends] == 0} {
    return ""
  }
  return [lindex $ends 0]
}

proc stage_ends {arguments} {
  set data_pins {}
  set ports {}
  foreach path_end [find_timing_paths {*}$arguments -path_delay max -group_path_count 100000 \
      -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set pin [get_property $path_end endpoint]
    set name [get_full_name $pin]
    if {[$pin is_top_level_port]} {
      if {![string match scan_out* $name]} {
        dict set ports $name $pin
      }
    } elseif {[get_property $pin lib_pin_name] eq "D"} {
      dict set data_pins $name $pin
    }
  }
  if {[dict size $data_pins]} {
    return [list pins [dict values $data_pins]]
  }
  return [list ports [dict values $ports]]
}

proc path_summary {path_end} {
  set slack [get_property $path_end slack]
  if {![string is double -strict $slack] || abs($slack) > 1e6} {
    return ""
  }
  return [list [format %.3f $slack] [get_full_name [get_property $path_end startpoint]] \
    [get_full_name [get_property $path_end endpoint]]]
}

set stage_names {access bus next}
set rows {}
set reports {}
set full_text ""
foreach macro_cell $macro_cells {
  set cell [get_full_name $macro_cell]
  set dout [get_pins -quiet -of_objects $macro_cell -filter "name=~A_DOUT*"]
  if {[llength $dout] == 0} {
    fail "$cell has no A_DOUT pin"
  }
  set arguments [list -through $dout]
  for {set stage 1} {$stage <= $stages} {incr stage} {
    set name [lindex $stage_names [expr {$stage - 1}]]
    if {$stage > 1} {
      set registers [get_cells -of_objects $end_pins]
      lassign [stage_ends [list -from $registers]] kind targets
      if {[llength $targets] == 0} {
        fail "$cell: the registers that end stage [expr {$stage - 1}] reach no D pin or output port"
      }
      set arguments [list -from $registers -to $targets]
    }

    set path_end [worst_path $arguments]
    set summary [expr {$path_end eq "" ? "" : [path_summary $path_end]}]
    if {$summary eq ""} {
      fail "$cell has no constrained path in stage $stage ($name)"
    }
    lappend rows [list $cell $stage $name {*}$summary]
    set text [captured {report_checks {*}$arguments -path_delay max -group_path_count 1 \
      -format full_clock_expanded -fields {slew capacitance fanout} -digits 3}]
    if {$stage == 1} {
      dict set reports $cell $text
    }
    append full_text "\[$cell\] stage $stage ($name)\n$text\n"

    if {$stage < $stages} {
      lassign [stage_ends $arguments] kind end_pins
      if {$kind ne "pins"} {
        fail "$cell: stage $stage ($name) ends at no D pin, so stage [expr {$stage + 1}] has no start"
      }
    }
  }
}

# ------------------------------------------------------------------------------
# Excerpt
# ------------------------------------------------------------------------------
set worst ""
foreach row $rows {
  if {$worst eq "" || [lindex $row 3] < [lindex $worst 3]} {
    set worst $row
  }
}

set channel [open $excerpt w]
puts $channel "read-bus paths of $design, slow corner, setup"
puts $channel "  database     $database"
puts $channel "  parasitics   $parasitics"
puts $channel "  constraints  $sdc"
foreach library $libraries {
  puts $channel "  liberty      $library"
}
puts $channel "  stages       access: macro clock through A_DOUT to the data-out registers;"
puts $channel "               bus: from those registers to the D pins that they reach;"
puts $channel "               next: from those registers to the D pins, or output ports, that they reach"
if {$estimate} {
  puts $channel "ESTIMATE  placement parasitics, not an extraction; no figure of this file is a sign-off figure"
}
puts $channel ""
puts $channel "summary"
puts $channel [format "  %-40s %-7s %9s  %s" macro stage "slack ns" "start -> end"]
foreach row $rows {
  lassign $row cell stage name slack start end
  puts $channel [format "  %-40s %-7s %9s  %s -> %s" $cell $name $slack $start $end]
}
puts $channel ""
foreach macro_cell $macro_cells {
  set cell [get_full_name $macro_cell]
  puts $channel "\[$cell\] access"
  puts $channel [string trimright [dict get $reports $cell]]
  puts $channel ""
}
lassign $worst cell stage name slack
puts $channel [format "result: %d macros, %d stages, worst slack %s ns (%s, %s)" \
  [llength $macro_cells] $stages $slack $cell $name]
close $channel

set channel [open $full w]
puts $channel "read-bus paths of $design, every stage (excerpt: [file tail $excerpt])"
puts $channel ""
puts -nonewline $channel $full_text
close $channel

puts [format "DONE  %d macros, worst slack %s ns" [llength $macro_cells] $slack]
