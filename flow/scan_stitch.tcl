# ==============================================================================
# scan_stitch.tcl : scan flip-flop swap and chain stitching by location
# ==============================================================================

set scan_flop_master  sg13g2_sdfrbp_1
set column_width      40.0

# ------------------------------------------------------------------------------
# Scan replacement
# ------------------------------------------------------------------------------
# This must run before pdngen, since scan_replace crashes on IHP once the grid
# is built.
proc scan_replace_flops {} {
  global scan_flop_master
  scan_replace
  set block [ord::get_db_block]
  set plain {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isSequential]} {
      continue
    }
    set name [$master getName]
    if {$name ne $scan_flop_master && ![string match sg13g2_slgcp_* $name]} {
      lappend plain "[$inst getName] ($name)"
    }
  }
  if {[llength $plain] > 0} {
    error "[llength $plain] flip-flops are not $scan_flop_master: [lrange $plain 0 9]"
  }
}

# ------------------------------------------------------------------------------
# Netlist queries
# ------------------------------------------------------------------------------
proc pin_of {inst pin} {
  return [$inst findITerm $pin]
}

proc net_of {inst pin} {
  return [[pin_of $inst $pin] getNet]
}

# Clock port that a clock pin traces back to, through clock gates, buffers
# and inverters; empty when the trace ends on anything else.
proc clock_source {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
        break
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set cell [[$inst getMaster] getName]
    if {[string match sg13g2_*lgcp_* $cell]} {
      set net [net_of $inst CLK]
    } elseif {[regexp {^sg13g2_(buf|inv|clkbuf|clkinv)_} $cell]} {
      set net [net_of $inst A]
    } else {
      return ""
    }
  }
  return ""
}

# Successor of a flop along a direct Q to D link, such as the next stage of a
# synchronizer or shift register; empty when Q feeds anything else.
proc direct_successor {inst} {
  global scan_flop_master
  set net [net_of $inst Q]
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    return ""
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] != 1} {
    return ""
  }
  set load [lindex $loads 0]
  set next [$load getInst]
  if {[[$load getMTerm] getName] ne "D" || [[$next getMaster] getName] ne $scan_flop_master} {
    return ""
  }
  return $next
}

proc ensure_net {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set block [ord::get_db_block]
    set net [odb::dbNet_create $block $name]
    $iterm connect $net
  }
  return $net
}

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan port $name is missing"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "${name}_net"]
    $bterm connect $net
  }
  return $net
}

# ------------------------------------------------------------------------------
# Segments
# ------------------------------------------------------------------------------
# Flops joined by direct Q to D links stay together and in order, so a
# synchronizer's first stage is always followed by its second and no chain
# ends on a first stage.
proc scan_segments {flops} {
  set member [dict create]
  foreach flop $flops {
    dict set member $flop 1
  }
  set next [dict create]
  set has_previous [dict create]
  foreach flop $flops {
    set successor [direct_successor $flop]
    if {$successor ne "" && [dict exists $member $successor]} {
      dict set next $flop $successor
      dict set has_previous $successor 1
    }
  }
  set heads {}
  foreach flop $flops {
    if {![dict exists $has_previous $flop]} {
      lappend heads $flop
    }
  }
  set visited [dict create]
  set segments {}
  foreach start [concat $heads $flops] {
    if {[dict exists $visited $start]} {
      continue
    }
    set segment {}
    set flop $start
    while {$flop ne "" && ![dict exists $visited $flop]} {
      dict set visited $flop 1
      lappend segment $flop
      set flop [expr {[dict exists $next $flop] ? [dict get $next $flop] : ""}]
    }
    lappend segments $segment
  }
  return $segments
}

# ------------------------------------------------------------------------------
# Ordering
# ------------------------------------------------------------------------------
proc inst_location {inst} {
  set block [ord::get_db_block]
  set box [$inst getBBox]
  return [list [$block dbuToMicrons [expr {([$box xMin] + [$box xMax]) / 2}]] \
               [$block dbuToMicrons [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Splits the segments west to east into chains of equal length, then runs each
# chain through columns that alternate between north and south. Each chain
# ends in its column nearest its scan output pin, running towards the pin, so
# that the last flop drives a short net to the port. On the wide partition of
# run f13 a chain that ended beside the far macro row missed its port budget
# by 0.32 ns. ends: the scan output pin's location for each chain.
proc order_chains {segments chain_count ends} {
  global column_width
  set placed {}
  set total 0
  foreach segment $segments {
    lassign [inst_location [lindex $segment 0]] x y
    lappend placed [list $x $y $segment]
    incr total [llength $segment]
  }
  set placed [lsort -real -index 0 $placed]

  set chains {}
  set current {}
  set count 0
  set chain_index 0
  foreach item $placed {
    lappend current $item
    incr count [llength [lindex $item 2]]
    if {$chain_index < $chain_count - 1 && $count >= ($chain_index + 1) * $total / double($chain_count)} {
      lappend chains $current
      set current {}
      incr chain_index
    }
  }
  lappend chains $current

  set ordered {}
  foreach chain $chains end $ends {
    lassign $end end_x end_y
    set columns {}
    set y_sum 0.0
    foreach item $chain {
      lassign $item x y segment
      dict lappend columns [expr {int(floor($x / $column_width))}] [list $y $segment]
      set y_sum [expr {$y_sum + $y}]
    }
    set order [lsort -integer [dict keys $columns]]
    set centre_of {apply {{column} {expr {($column + 0.5) * $::column_width}}}}
    if {abs([{*}$centre_of [lindex $order 0]] - $end_x) < abs([{*}$centre_of [lindex $order end]] - $end_x)} {
      set order [lreverse $order]
    }
    set last_up [expr {$end_y > $y_sum / [llength $chain]}]
    set flops {}
    set index 0
    foreach column $order {
      set up [expr {([llength $order] - 1 - $index) % 2 == 0 ? $last_up : !$last_up}]
      set items [lsort -real -index 0 [dict get $columns $column]]
      if {!$up} {
        set items [lreverse $items]
      }
      foreach item $items {
        lappend flops {*}[lindex $item 1]
      }
      incr index
    }
    lappend ordered $flops
  }
  return $ordered
}

# ------------------------------------------------------------------------------
# Stitching
# ------------------------------------------------------------------------------
# domains maps each clock port to its chains' ports: {clk {scan_in[0] scan_out[0] ...}}
proc stitch_scan_chains {domains scan_enable report} {
  global scan_flop_master
  set block [ord::get_db_block]
  set enable_net [port_net $scan_enable]

  set by_clock [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $scan_flop_master} {
      continue
    }
    dict lappend by_clock [clock_source [net_of $inst CLK]] $inst
  }
  foreach clock [dict keys $by_clock] {
    if {![dict exists $domains $clock]} {
      error "[llength [dict get $by_clock $clock]] scan flops on clock '$clock' have no chain"
    }
  }

  set channel [open $report w]
  dict for {clock ports} $domains {
    set flops [expr {[dict exists $by_clock $clock] ? [dict get $by_clock $clock] : {}}]
    set ends {}
    foreach {scan_in scan_out} $ports {
      set box [[$block findBTerm $scan_out] getBBox]
      lappend ends [list [$block dbuToMicrons [expr {([$box xMin] + [$box xMax]) / 2}]] \
                         [$block dbuToMicrons [expr {([$box yMin] + [$box yMax]) / 2}]]]
    }
    set chains [order_chains [scan_segments $flops] [expr {[llength $ports] / 2}] $ends]
    foreach chain $chains {scan_in scan_out} $ports {
      set previous [port_net $scan_in]
      foreach flop $chain {
        [pin_of $flop SCD] connect $previous
        [pin_of $flop SCE] connect $enable_net
        set previous [ensure_net [pin_of $flop Q] "[$flop getName]_scan_q"]
      }
      drive_port $scan_out $previous
      puts $channel [format "%-14s %-8s %-14s %6d flops  first %s  last %s" \
        $scan_in $clock $scan_out [llength $chain] \
        [[lindex $chain 0] getName] [[lindex $chain end] getName]]
    }
  }
  close $channel
}

# Moves a scan output port from its tie cell onto the last flop's Q net.
proc drive_port {name net} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  set old [$bterm getNet]
  if {$old ne "NULL"} {
    foreach iterm [$old getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isOutputSignal]} {
        error "scan port $name also feeds [$inst getName]"
      }
      if {![string match sg13g2_tie* [[$inst getMaster] getName]]} {
        error "scan port $name is driven by [$inst getName], not a tie cell"
      }
      $iterm disconnect
      odb::dbInst_destroy $inst
    }
    $bterm disconnect
    odb::dbNet_destroy $old
  }
  $bterm connect $net
}
