# ==============================================================================
# eco_procs.tcl : netlist edits of the minimum-count ECO
# ==============================================================================
package require json

# ------------------------------------------------------------------------------
# Names and connections
# ------------------------------------------------------------------------------
# Database names keep the netlist's escaped brackets.
proc escaped {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc plain {name} {
  return [string map {\\ ""} $name]
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst [escaped $name]]
  if {$inst eq "NULL"} {
    error "eco: no instance $name"
  }
  return $inst
}

proc find_iterm {name pin} {
  set iterm [[find_inst $name] findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: no pin $name/$pin"
  }
  return $iterm
}

proc pin_net {name pin} {
  set net [[find_iterm $name $pin] getNet]
  if {$net eq "NULL"} {
    error "eco: $name/$pin is not connected"
  }
  return $net
}

proc net_loads {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      incr loads
    }
  }
  return $loads
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  if {$net eq "NULL"} {
    error "eco: net $name exists already"
  }
  return $net
}

proc new_inst {master_name name} {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "eco: no cell $master_name"
  }
  set inst [odb::dbInst_create [ord::get_db_block] $master $name]
  if {$inst eq "NULL"} {
    error "eco: instance $name exists already"
  }
  lappend ::eco_new_insts $inst
  return $inst
}

proc attach {iterm net} {
  if {[$iterm getNet] ne "NULL"} {
    lappend ::eco_touched_nets [$iterm getNet]
    $iterm disconnect
  }
  $iterm connect $net
  lappend ::eco_touched_nets $net
}

# A net at the fanout limit hands the new load to a buffer that it drives, as
# long as that copy of the signal has room.
proc tap_net {net {extra 1}} {
  set limit $::eco_fanout_limit
  while {[net_loads $net] + $extra > $limit} {
    set next ""
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        set output [$inst findITerm X]
        if {[net_loads [$output getNet]] + $extra <= $limit} {
          return [$output getNet]
        }
        set next [$output getNet]
      }
    }
    if {$next eq ""} {
      return [inverted_copy $net]
    }
    set net $next
  }
  return $net
}

# A full register output is taken again from the register's inverted output
# through an inverter.
proc inverted_copy {net} {
  set driver [net_driver $net]
  if {$driver eq "" || [[$driver getMTerm] getName] ne "Q" || [[$driver getInst] findITerm Q_N] eq "NULL"} {
    error "eco: [$net getName] has [net_loads $net] loads and no buffered copy with room"
  }
  set register [$driver getInst]
  set inverted [[$register findITerm Q_N] getNet]
  if {$inverted eq "NULL"} {
    set inverted [new_net eco_tap_qn_[llength $::eco_new_insts]]
    attach [$register findITerm Q_N] $inverted
  } elseif {[net_loads $inverted] >= $::eco_fanout_limit} {
    error "eco: both outputs of [$register getName] are at the fanout limit"
  }
  set inverter [new_inst sg13g2_inv_1 eco_tap_inv_[llength $::eco_new_insts]]
  set copy     [new_net eco_tap_net_[llength $::eco_new_insts]]
  attach [$inverter findITerm A] $inverted
  attach [$inverter findITerm Y] $copy
  lappend ::eco_tap_inverters $inverter
  return $copy
}

# ------------------------------------------------------------------------------
# Mapped patch logic
# ------------------------------------------------------------------------------
# Yosys writes the patch module mapped to the kit's cells. Inputs are given as
# lists of existing nets, one a bit from bit 0; outputs as lists of pins that
# the new bit drives in place of their old net.
proc insert_patch {json_file module prefix inputs outputs} {
  set channel [open $json_file]
  set netlist [json::json2dict [read $channel]]
  close $channel
  set body [dict get $netlist modules $module]

  set bit_nets [dict create]
  dict for {port record} [dict get $body ports] {
    set bits [dict get $record bits]
    if {[dict get $record direction] eq "input"} {
      if {![dict exists $inputs $port]} {
        error "eco: patch input $port is not mapped"
      }
      set nets [dict get $inputs $port]
      if {[llength $nets] != [llength $bits]} {
        error "eco: patch input $port has [llength $bits] bits and [llength $nets] nets"
      }
      foreach bit $bits net $nets {
        dict set bit_nets $bit $net
      }
    }
  }

  # outputs that pass an input through keep their pins on that net
  set driven_outputs {}
  dict for {port record} [dict get $body ports] {
    if {[dict get $record direction] ne "output"} {
      continue
    }
    if {![dict exists $outputs $port]} {
      error "eco: patch output $port is not mapped"
    }
    set pins [dict get $outputs $port]
    set index 0
    foreach bit [dict get $record bits] pin $pins {
      if {[string is integer $bit] && [dict exists $bit_nets $bit]} {
        if {$pin ne "" && [$pin getNet] ne [dict get $bit_nets $bit]} {
          error "eco: patch output $port\[$index\] passes an input through to a pin on another net"
        }
      } elseif {[string is integer $bit]} {
        set net [new_net ${prefix}_${port}_$index]
        dict set bit_nets $bit $net
        if {$pin ne ""} {
          lappend driven_outputs $pin $net
        }
      } else {
        error "eco: patch output $port\[$index\] is the constant $bit"
      }
      incr index
    }
  }

  set index 0
  dict for {cell record} [dict get $body cells] {
    set inst [new_inst [dict get $record type] ${prefix}_cell_$index]
    dict for {pin bits} [dict get $record connections] {
      set bit [lindex $bits 0]
      if {![string is integer $bit]} {
        error "eco: $cell/$pin is tied to $bit"
      }
      if {![dict exists $bit_nets $bit]} {
        dict set bit_nets $bit [new_net ${prefix}_net_$bit]
      }
      attach [$inst findITerm $pin] [dict get $bit_nets $bit]
    }
    incr index
  }

  foreach {pin net} $driven_outputs {
    attach $pin $net
  }
  puts "eco: $index cells of $module inserted"
}

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------
proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

proc signal_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND CLOCK}} {
      lappend nets $net
    }
  }
  return $nets
}

# Each new cell goes to the mean of the cells that it connects to, the
# existing ones held where they are, until the positions settle.
proc relax_positions {insts {rounds 40}} {
  set position [dict create]
  foreach inst $insts {
    dict set position $inst {}
  }
  for {set round 0} {$round < $rounds} {incr round} {
    foreach inst $insts {
      set xs {}
      set ys {}
      foreach net [signal_nets $inst] {
        foreach iterm [$net getITerms] {
          set other [$iterm getInst]
          if {$other eq $inst} {
            continue
          }
          if {[dict exists $position $other]} {
            set point [dict get $position $other]
          } else {
            set point [inst_centre $other]
          }
          if {[llength $point]} {
            lappend xs [lindex $point 0]
            lappend ys [lindex $point 1]
          }
        }
      }
      if {[llength $xs]} {
        dict set position $inst [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
                                      [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
      }
    }
  }
  foreach inst $insts {
    set point [dict get $position $inst]
    if {![llength $point]} {
      error "eco: [$inst getName] connects to no placed cell"
    }
    place_at $inst {*}$point
  }
}

proc place_at {inst x y} {
  set master [$inst getMaster]
  $inst setLocation [expr {int($x - [$master getWidth] / 2.0)}] [expr {int($y - [$master getHeight] / 2.0)}]
  $inst setPlacementStatus PLACED
}

proc mean_point {insts} {
  set xs {}
  set ys {}
  foreach inst $insts {
    lassign [inst_centre $inst] x y
    lappend xs $x
    lappend ys $y
  }
  return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

# Each new cell takes the free run of sites, free of all but filler cells,
# nearest to its position, the widest cells first. Filler cells are then taken
# out only under the new cells, so that the rest of the start database keeps
# its cells.
proc gap_place {insts row_reach} {
  set block  [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set ys {}
  foreach inst $insts {
    lappend ys [lindex [inst_centre $inst] 1]
  }
  set y_low  [expr {[tcl::mathfunc::min {*}$ys] - $row_reach * $micron}]
  set y_high [expr {[tcl::mathfunc::max {*}$ys] + $row_reach * $micron}]

  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] < $y_low || [$box yMin] > $y_high} {
      continue
    }
    lappend rows [list [$box yMin] [$box yMax] [$box xMin] [$box xMax] [[$row getSite] getWidth] [$row getOrient]]
  }
  set taken [dict create]
  set boxes [lmap blockage [$block getBlockages] {$blockage getBBox}]
  foreach inst [$block getInsts] {
    if {$inst ni $insts && ![string match sg13g2_fill_* [[$inst getMaster] getName]]} {
      lappend boxes [$inst getBBox]
    }
  }
  foreach box $boxes {
    if {[$box yMax] < $y_low || [$box yMin] > $y_high} {
      continue
    }
    foreach row $rows {
      lassign $row r_low r_high
      if {[$box yMin] < $r_high && [$box yMax] > $r_low} {
        dict lappend taken $r_low [list [$box xMin] [$box xMax]]
      }
    }
  }
  set gaps {}
  foreach row $rows {
    lassign $row r_low r_high x_min x_max site orient
    set cursor $x_min
    set row_gaps {}
    set occupied [expr {[dict exists $taken $r_low] ? [lsort -integer -index 0 [dict get $taken $r_low]] : {}}]
    foreach interval $occupied {
      lassign $interval a b
      if {$a > $cursor && $cursor < $x_max} {
        lappend row_gaps [list $cursor [expr {min($a, $x_max)}]]
      }
      set cursor [expr {max($cursor, $b)}]
    }
    if {$x_max > $cursor} {
      lappend row_gaps [list $cursor $x_max]
    }
    lappend gaps [list $r_low $x_min $site $orient $row_gaps]
  }

  set order [lsort -integer -decreasing -index 1 [lmap inst $insts {list $inst [[$inst getMaster] getWidth]}]]
  foreach entry $order {
    lassign $entry inst width
    lassign [inst_centre $inst] x y
    set best ""
    set best_cost 0
    set row_index 0
    foreach row $gaps {
      lassign $row r_low x_min site orient row_gaps
      set dy [expr {abs($r_low + [[$inst getMaster] getHeight] / 2.0 - $y)}]
      if {$best ne "" && $dy >= $best_cost} {
        incr row_index
        continue
      }
      set gap_index 0
      foreach gap $row_gaps {
        lassign $gap a b
        set low  [expr {$x_min + int(ceil(($a - $x_min) / double($site))) * $site}]
        set high [expr {$x_min + int(floor(($b - $width - $x_min) / double($site))) * $site}]
        if {$high >= $low} {
          set want [expr {$x_min + int(round(($x - $width / 2.0 - $x_min) / double($site))) * $site}]
          set left [expr {min(max($want, $low), $high)}]
          set cost [expr {$dy + abs($left + $width / 2.0 - $x)}]
          if {$best eq "" || $cost < $best_cost} {
            set best [list $row_index $gap_index $left]
            set best_cost $cost
          }
        }
        incr gap_index
      }
      incr row_index
    }
    if {$best eq ""} {
      error "eco: no free run of sites for [$inst getName]"
    }
    lassign $best row_index gap_index left
    lassign [lindex $gaps $row_index] r_low x_min site orient row_gaps
    lassign [lindex $row_gaps $gap_index] a b
    set pieces {}
    if {$left > $a} {
      lappend pieces [list $a $left]
    }
    if {$b > $left + $width} {
      lappend pieces [list [expr {$left + $width}] $b]
    }
    lset gaps $row_index 4 [lreplace $row_gaps $gap_index $gap_index {*}$pieces]
    $inst setOrient $orient
    $inst setLocation $left $r_low
    $inst setPlacementStatus PLACED
  }
}

proc clear_fillers {insts} {
  set block [ord::get_db_block]
  set boxes [lmap inst $insts {$inst getBBox}]
  set removed {}
  foreach inst [$block getInsts] {
    if {![string match sg13g2_fill_* [[$inst getMaster] getName]]} {
      continue
    }
    set box [$inst getBBox]
    foreach new_box $boxes {
      if {[$box xMax] > [$new_box xMin] && [$box xMin] < [$new_box xMax] &&
          [$box yMax] > [$new_box yMin] && [$box yMin] < [$new_box yMax]} {
        lappend removed [$inst getName]
        odb::dbInst_destroy $inst
        break
      }
    }
  }
  return $removed
}

# Only the new cells move: every other cell is locked while they are legalized.
proc legalize_new_cells {new_insts} {
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {$inst ni $new_insts} {
      lappend held $inst [$inst getPlacementStatus]
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach {inst status} $held {
    $inst setPlacementStatus $status
  }
}

# ------------------------------------------------------------------------------
# Trees
# ------------------------------------------------------------------------------
# Loads are split into groups of near pins, at most the fanout limit each, and
# each group gets a buffer of its own on the host net, placed at its centre.
proc branch_buffers {host_net pins master prefix {sig_type SIGNAL}} {
  set limit  $::eco_fanout_limit
  set groups [expr {([llength $pins] + $limit - 1) / $limit}]
  set moved  [llength [lmap pin $pins {expr {[$pin getNet] eq $host_net ? $pin : [continue]}}]]
  if {[net_loads $host_net] - $moved + $groups > $limit} {
    error "eco: host net [$host_net getName] has [net_loads $host_net] loads, no room for $groups buffers"
  }
  set buffers {}
  set group 0
  foreach members [near_groups $pins $limit] {
    set buffer [new_inst $master ${prefix}_$group]
    set net    [new_net ${prefix}_net_$group]
    $net setSigType $sig_type
    attach [$buffer findITerm A] $host_net
    attach [$buffer findITerm X] $net
    foreach pin $members {
      attach $pin $net
    }
    place_at $buffer {*}[mean_point [lmap pin $members {$pin getInst}]]
    lappend buffers $buffer
    incr group
  }
  return $buffers
}

# The lowest net above a reference pin, in its tree of buffers, with room
# for the given number of new loads.
proc host_above {iterm extra} {
  set net [$iterm getNet]
  while {[net_loads $net] + $extra > $::eco_fanout_limit} {
    set driver [net_driver $net]
    if {$driver eq "" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
      error "eco: no net with room above [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return $net
}

# New fanout-limited nets get buffers ahead of their loads.
proc split_wide_nets {nets master prefix} {
  set index 0
  foreach net $nets {
    if {[net_loads $net] <= $::eco_fanout_limit} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend pins $iterm
      }
    }
    branch_buffers $net $pins $master ${prefix}_$index
    incr index
  }
}

# Each new pin joins the nearest of the given nets that still has room under
# the fanout limit.
proc hang_on_spare {pins candidates} {
  foreach pin $pins {
    lassign [inst_centre [$pin getInst]] x y
    set best ""
    set best_distance 0
    foreach net $candidates {
      if {[net_loads $net] >= $::eco_fanout_limit} {
        continue
      }
      set driver [net_driver $net]
      if {$driver eq ""} {
        continue
      }
      lassign [inst_centre [$driver getInst]] dx dy
      set distance [expr {abs($dx - $x) + abs($dy - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      error "eco: no net with room for [[$pin getInst] getName]/[[$pin getMTerm] getName]"
    }
    attach $pin $best
  }
}

# The new registers join the chain of the nearest register that matches the
# pattern and takes its chain input from another register, in order of x,
# ahead of that register.
proc join_chain {registers pattern} {
  lassign [mean_point $registers] centre_x centre_y
  set next ""
  set best 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {$inst in $::eco_new_insts || ![string match sg13g2_sdfrbp_* [[$inst getMaster] getName]]} {
      continue
    }
    if {![string match $pattern [plain [$inst getName]]]} {
      continue
    }
    set driver [net_driver [[$inst findITerm SCD] getNet]]
    if {$driver eq "" || ![string match sg13g2_sdfrbp_* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    lassign [inst_centre $inst] x y
    set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
    if {$next eq "" || $distance < $best} {
      set next $inst
      set best $distance
    }
  }
  if {$next eq ""} {
    error "eco: no register of $pattern takes its chain input from a register"
  }
  set ordered [lmap entry [lsort -real -index 1 [lmap register $registers {list $register [lindex [inst_centre $register] 0]}]] {lindex $entry 0}]
  set previous [[$next findITerm SCD] getNet]
  foreach register $ordered {
    attach [$register findITerm SCD] $previous
    set previous [[$register findITerm Q] getNet]
  }
  attach [$next findITerm SCD] $previous
  return [list [lindex $ordered 0] [lindex $ordered end] $next]
}

# Nets of the buffer tree that the given pin's net belongs to, which drive a
# pin of that name on a register directly.
proc tree_nets {iterm} {
  set net [$iterm getNet]
  while {1} {
    set driver [net_driver $net]
    if {$driver eq "" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  set pin_name [[$iterm getMTerm] getName]
  set pending [list $net]
  set found {}
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set drives_register 0
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} {
        continue
      }
      set master [[$load getInst] getMaster]
      if {[string match sg13g2_buf_* [$master getName]]} {
        lappend pending [[[$load getInst] findITerm X] getNet]
      } elseif {[[$load getMTerm] getName] eq $pin_name && [string match sg13g2_sdfrbp_* [$master getName]]} {
        set drives_register 1
      }
    }
    if {$drives_register} {
      lappend found $net
    }
  }
  return $found
}

# A new net longer than the given length, by the spread of its pins, is driven
# through a buffer beside its driver.
proc buffer_long_nets {nets length master prefix} {
  set micron [[ord::get_db_block] getDbUnitsPerMicron]
  set index 0
  foreach net $nets {
    set driver [net_driver $net]
    if {$driver eq ""} {
      continue
    }
    set xs {}
    set ys {}
    set loads {}
    foreach iterm [$net getITerms] {
      lassign [inst_centre [$iterm getInst]] x y
      lappend xs $x
      lappend ys $y
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    set spread [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + \
                       [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($micron)}]
    if {$spread <= $length} {
      continue
    }
    set buffer [new_inst $master ${prefix}_$index]
    set output [new_net ${prefix}_net_$index]
    foreach iterm $loads {
      attach $iterm $output
    }
    attach [$buffer findITerm A] $net
    attach [$buffer findITerm X] $output
    place_at $buffer {*}[inst_centre [$driver getInst]]
    puts [format "eco: %s of %.0f um buffered" [$net getName] $spread]
    incr index
  }
  return $index
}

# Registers are grouped for their tree buffers by nearness: the register
# farthest from the others' centre takes its nearest neighbours, up to the
# fanout limit.
proc near_groups {pins limit} {
  set left $pins
  set groups {}
  while {[llength $left]} {
    lassign [mean_point [lmap pin $left {$pin getInst}]] cx cy
    set far ""
    set far_distance -1
    foreach pin $left {
      lassign [inst_centre [$pin getInst]] x y
      set distance [expr {abs($x - $cx) + abs($y - $cy)}]
      if {$distance > $far_distance} {
        set far $pin
        set far_distance $distance
      }
    }
    lassign [inst_centre [$far getInst]] fx fy
    set ranked [lsort -real -index 1 [lmap pin $left {
      lassign [inst_centre [$pin getInst]] x y
      list $pin [expr {abs($x - $fx) + abs($y - $fy)}]
    }]]
    set size [expr {min($limit, [llength $left])}]
    set remaining_groups [expr {([llength $left] + $limit - 1) / $limit}]
    set size [expr {([llength $left] + $remaining_groups - 1) / $remaining_groups}]
    set group [lmap entry [lrange $ranked 0 [expr {$size - 1}]] {lindex $entry 0}]
    lappend groups $group
    set left [lmap pin $left {expr {$pin in $group ? [continue] : $pin}}]
  }
  return $groups
}
