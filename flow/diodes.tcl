# ==============================================================================
# diodes.tcl : antenna diodes at the edges of hardened blocks and SRAMs
# ==============================================================================
# check_antennas does not see the whole of two kinds of net:
# - nets across a partition's edge: the partition's abstract carries antenna
#   values at its pins only, so neither the gates inside it nor the drivers
#   behind its outputs count;
# - SRAM inputs: the metal inside the macro counts in the GDS. The LEF gives
#   an SRAM input's own wire up to 70.2 of the kit's cumulative limit of 200
#   (ANTENNAMAXAREACAR of A_ADDR[5]), and repair_antennas with a margin of 30%
#   leaves up to 140 to the wire outside it.
# A diode therefore goes beside each partition input, beside each gate that a
# partition output drives, and beside each SRAM input that logic drives.
# Inputs tied by a tie cell are left out: repair_tie_fanout puts each tie cell
# within 10 um of its pin. The SRAM clock pin is left out too: its net is a
# leaf of the tree, driven by a buffer beside the macro.
#
# Placement: call before global routing, then global_connect and
# detailed_placement. Stages that add gates afterwards call the procedures
# again with only_missing set. A gate that a partition drives then gets a
# diode where none of its net lies within 10 um, and a partition or SRAM input
# where its net has none.
#
# Report: the rows next to an SRAM's pin edge are full, and legalization puts
# some diodes tens of um from their pins. The report counts a diode as beside
# its pin within 60 um (Manhattan distance from the pin to the diode's
# origin): a Metal2 wire of that length at its minimum width of 0.2 um is
# 12 um2, or 60 times an SRAM input's gate area of 0.2 um2, which keeps the
# net under the limit of 200 with the macro's own 70.2.

set ::diode_master_name sg13g2_antennanp
set ::diode_reach_um    60.0
set ::diode_gate_reach_um 10.0
# Clearance from a macro edge: the rows are cut 6 um around each macro.
set ::diode_macro_clearance_um 6.5
set ::diode_partition_clearance_um 8.0
set ::diode_sram_master RM_IHPSG13_1P_512x64_c2_bm_bist

proc diode_is {inst} {
  return [expr {[[$inst getMaster] getName] eq $::diode_master_name}]
}

# A diode instance on net at (x y), in database units, named PREFIX_N with the
# first free N.
proc new_diode {net x y prefix} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::diode_master_name]
  if {$master eq "NULL"} {
    error "diodes: no master $::diode_master_name"
  }
  if {![info exists ::diode_index($prefix)]} {
    set ::diode_index($prefix) 0
  }
  while {[$block findInst ${prefix}_$::diode_index($prefix)] ne "NULL"} {
    incr ::diode_index($prefix)
  }
  set diode [odb::dbInst_create $block $master ${prefix}_$::diode_index($prefix)]
  $diode setLocation [expr {round($x)}] [expr {round($y)}]
  $diode setPlacementStatus PLACED
  [$diode findITerm A] connect $net
  return $diode
}

# 1 when a diode on net lies within diode_gate_reach of (x y) in x and in y,
# in database units
proc diode_near {net x y} {
  set block [ord::get_db_block]
  set reach [$block micronsToDbu $::diode_gate_reach_um]
  foreach iterm [$net getITerms] {
    set other [$iterm getInst]
    if {[diode_is $other]} {
      lassign [$other getLocation] diode_x diode_y
      if {abs($diode_x - $x) <= $reach && abs($diode_y - $y) <= $reach} {
        return 1
      }
    }
  }
  return 0
}

# 1 when net has a diode
proc net_has_diode {net} {
  foreach iterm [$net getITerms] {
    if {[diode_is [$iterm getInst]]} {
      return 1
    }
  }
  return 0
}

# The net's driver is a tie cell
proc driven_by_tie {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]
        && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

# A diode just off the edge of box nearest to the pin at (pin_x pin_y)
proc diode_off_edge {net box pin_x pin_y clearance_um prefix} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::diode_master_name]
  set clearance [$block micronsToDbu $clearance_um]
  set height [$master getHeight]
  if {abs($pin_y - [$box yMin]) < abs($pin_y - [$box yMax])} {
    return [new_diode $net $pin_x [expr {[$box yMin] - $clearance - $height}] $prefix]
  }
  return [new_diode $net $pin_x [expr {[$box yMax] + $clearance}] $prefix]
}

# Partition pins: a diode beside each input pin, and beside each top gate that
# an output drives. Returns the number added.
proc partition_diodes {only_missing} {
  set block [ord::get_db_block]
  set added 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fit_partition"} {
      continue
    }
    set box [$inst getBBox]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      if {[partition_pin_wanted $iterm]} {
        lassign [$iterm getAvgXY] found pin_x pin_y
        if {$only_missing && [net_has_diode $net]} {
          continue
        }
        diode_off_edge $net $box $pin_x $pin_y $::diode_partition_clearance_um partition_diode
        incr added
      } elseif {[$iterm isOutputSignal]} {
        foreach load [$net getITerms] {
          set gate [$load getInst]
          if {![$load isInputSignal] || [[$gate getMaster] isBlock] || [diode_is $gate]} {
            continue
          }
          lassign [$gate getLocation] gate_x gate_y
          if {$only_missing && [diode_near $net $gate_x $gate_y]} {
            continue
          }
          new_diode $net $gate_x $gate_y partition_diode
          incr added
        }
      }
    }
  }
  return $added
}

# An SRAM input that gets a diode
proc sram_pin_wanted {iterm} {
  set net [$iterm getNet]
  return [expr {$net ne "NULL" && [$iterm isInputSignal] && [$net getSigType] ni {POWER GROUND CLOCK}
                && [[$iterm getMTerm] getName] ne "A_CLK" && ![driven_by_tie $net]}]
}

# A partition pin that gets a diode beside it
proc partition_pin_wanted {iterm} {
  set net [$iterm getNet]
  return [expr {$net ne "NULL" && [$iterm isInputSignal] && [$net getSigType] ni {POWER GROUND}}]
}

# SRAM inputs driven by logic: a diode just off the macro's pin edge.
# Returns the number added.
proc sram_diodes {only_missing} {
  set block [ord::get_db_block]
  set added 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::diode_sram_master} {
      continue
    }
    set box [$inst getBBox]
    foreach iterm [$inst getITerms] {
      if {![sram_pin_wanted $iterm]} {
        continue
      }
      set net [$iterm getNet]
      lassign [$iterm getAvgXY] found pin_x pin_y
      if {!$found} {
        error "diodes: no location for [$inst getName]/[[$iterm getMTerm] getName]"
      }
      if {$only_missing && [net_has_diode $net]} {
        continue
      }
      diode_off_edge $net $box $pin_x $pin_y $::diode_macro_clearance_um sram_diode
      incr added
    }
  }
  return $added
}

# Report: each SRAM input and partition input that gets a diode, with the
# distance of its nearest diode after legalization. Returns the number of pins
# without a diode within diode_reach.
proc report_edge_diodes {file} {
  set block [ord::get_db_block]
  set micron [expr {double([$block getDbUnitsPerMicron])}]
  set channel [open $file w]
  set bare 0
  set pins 0
  set near 0
  set farthest 0.0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master ne $::diode_sram_master && $master ne "fit_partition"} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {$master eq "fit_partition" ? ![partition_pin_wanted $iterm] : ![sram_pin_wanted $iterm]} {
        continue
      }
      set net [$iterm getNet]
      incr pins
      lassign [$iterm getAvgXY] found pin_x pin_y
      set nearest ""
      foreach other [$net getITerms] {
        if {[diode_is [$other getInst]]} {
          lassign [[$other getInst] getLocation] x y
          set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / $micron}]
          if {$nearest eq "" || $distance < $nearest} {
            set nearest $distance
          }
        }
      }
      if {$nearest eq "" || $nearest > $::diode_reach_um} {
        incr bare
        puts $channel [format "no diode within %.0f um: %s/%s%s" $::diode_reach_um [$inst getName] \
          [[$iterm getMTerm] getName] [expr {$nearest eq "" ? "" : [format " (nearest %.1f um)" $nearest]}]]
      } else {
        set farthest [expr {max($farthest, $nearest)}]
        if {$nearest <= 20.0} {
          incr near
        }
      }
    }
  }
  puts $channel [format "edge pins with a diode         %6d" $pins]
  puts $channel [format "diode within 20 um             %6d" $near]
  puts $channel [format "no diode within %2.0f um          %6d" $::diode_reach_um $bare]
  puts $channel [format "farthest diode within %2.0f um    %6.1f um" $::diode_reach_um $farthest]
  close $channel
  return $bare
}
