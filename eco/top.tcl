# ==============================================================================
# top.tcl : minimum-count ECO on the routed flim_fitter
# ==============================================================================
source flow/common.tcl
source flow/layout_procs.tcl
source eco/eco_procs.tcl

set eco_dir  $::env(ECO_DIR)
set reports  $eco_dir/reports
file mkdir $reports

read_db $::env(ECO_START)
define_corners slow fast
foreach corner {slow fast} {
  foreach lib [liberty_files $corner] {
    read_liberty -corner $corner $lib
  }
}
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
load_corner_rc {slow fast}
set_propagated_clock [all_clocks]
set_thread_count $::env(THREADS)
set block [ord::get_db_block]

set eco_fanout_limit 8
set eco_new_insts    {}
set eco_touched_nets {}
set eco_tap_inverters {}
set fill_cells       {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# ------------------------------------------------------------------------------
# Start figures
# ------------------------------------------------------------------------------
# Release 1.0's extraction at sign-off's corner factors, timed against the
# patched partition's views
read_corner_spef $::env(ECO_START_SPEF)
set summary_lines {}
foreach corner {slow fast} {
  set scene [sta::find_scene $corner]
  lappend summary_lines [format "%-34s %10.3f ns" "before setup wns $corner" [sta::time_sta_ui [sta::worst_slack_scene $scene max]]]
  lappend summary_lines [format "%-34s %10.3f ns" "before hold wns $corner" [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
}
set start_insts [llength [$block getInsts]]
set start_diodes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_antennanp"} {
    dict set start_diodes [$inst getName] 1
  }
}

# ------------------------------------------------------------------------------
# Partition antenna values
# ------------------------------------------------------------------------------
# The database holds the partition's master as release 1.0's abstract gave it,
# without antenna values. The patched abstract's values are copied into it, so
# that the antenna repair below and sign-off see the nets across its edge.
set master [[ord::get_db] findMaster fit_partition]
set lef [open $::env(ECO_PART_LEF)]
set antenna_entries 0
set mterm ""
while {[gets $lef line] >= 0} {
  if {[regexp {^\s*PIN (\S+)} $line -> pin]} {
    set mterm [$master findMTerm $pin]
    if {$mterm eq "NULL"} {
      error "eco: the partition's master has no pin $pin"
    }
  } elseif {[regexp {^\s*ANTENNADIFFAREA (\S+) ;} $line -> area]} {
    $mterm addDiffAreaEntry $area NULL
    incr antenna_entries
  } elseif {[regexp {^\s*ANTENNAGATEAREA (\S+) ;} $line -> area]} {
    if {![$mterm hasDefaultAntennaModel]} {
      $mterm createDefaultAntennaModel
    }
    [$mterm getDefaultAntennaModel] addGateAreaEntry $area NULL
    incr antenna_entries
  }
}
close $lef
if {$antenna_entries == 0} {
  error "eco: $::env(ECO_PART_LEF) gives no antenna values"
}
puts "eco: $antenna_entries antenna values on the partition's pins"

# ------------------------------------------------------------------------------
# Routing set-up
# ------------------------------------------------------------------------------
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1
set_global_routing_layer_adjustment Metal2-Metal4 0.3
set_global_routing_layer_adjustment Metal5-TopMetal1 0.15
global_route -start_incremental

# Cells that drive an existing net's loads or a register's data pin take the
# kit's next drive strength, where the kit has one.
proc strengthen {insts} {
  set db [ord::get_db]
  set swapped 0
  foreach inst $insts {
    set name [[$inst getMaster] getName]
    if {![regsub {_1$} $name _2 stronger]} {
      continue
    }
    set master [$db findMaster $stronger]
    if {$master ne "NULL"} {
      $inst swapMaster $master
      incr swapped
    }
  }
  return $swapped
}

proc net_driver_inst {net} {
  set driver [net_driver $net]
  return [expr {$driver eq "" ? "" : [$driver getInst]}]
}

# A wide new net keeps as many loads on its driver as the fanout limit leaves
# beside the buffers that take the rest, which needs one buffer fewer than
# buffering every load. The antenna diodes that the top's repair adds count
# against the same budget of 120 cells.
proc split_wide_nets_kept {nets master prefix} {
  set limit $::eco_fanout_limit
  set index 0
  foreach net $nets {
    set loads [net_loads $net]
    if {$loads <= $limit} {
      continue
    }
    set buffers [expr {int(ceil(($loads - $limit) / double($limit - 1)))}]
    set kept    [expr {$limit - $buffers}]
    lassign [inst_centre [[net_driver $net] getInst]] dx dy
    set ranked [lsort -real -index 1 [lmap iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      lassign [inst_centre [$iterm getInst]] x y
      list $iterm [expr {abs($x - $dx) + abs($y - $dy)}]
    }]]
    set moved [lmap entry [lrange $ranked $kept end] {lindex $entry 0}]
    set group 0
    foreach members [near_groups $moved $limit] {
      set buffer [new_inst $master ${prefix}_${index}_$group]
      set output [new_net ${prefix}_${index}_net_$group]
      attach [$buffer findITerm A] $net
      attach [$buffer findITerm X] $output
      foreach pin $members {
        attach $pin $output
      }
      place_at $buffer {*}[mean_point [lmap pin $members {$pin getInst}]]
      incr group
    }
    incr index
  }
}

# ------------------------------------------------------------------------------
# Minimum count register
# ------------------------------------------------------------------------------
set registers {}
set q_nets    {}
for {set bit 0} {$bit < 22} {incr bit} {
  set register [new_inst sg13g2_sdfrbp_1 [escaped "u_cfg_regs.min_count\[$bit\]"]]
  set q_net    [new_net [escaped "u_cfg_regs.min_count\[$bit\]\$_DFF_PN0_.Q"]]
  attach [$register findITerm Q] $q_net
  lappend registers $register
  lappend q_nets $q_net
}

# ------------------------------------------------------------------------------
# Patch logic
# ------------------------------------------------------------------------------
proc q_nets {names} {
  lmap name $names {tap_net [pin_net $name Q]}
}

proc d_pins {names} {
  lmap name $names {find_iterm $name D}
}

proc bits {base low high} {
  set names {}
  for {set bit $low} {$bit <= $high} {incr bit} {
    lappend names "$base\[$bit\]"
  }
  return $names
}

# The configuration valid net has no name of its own after synthesis. It is
# the one net that eco/net_match.py finds to carry the function in
# eco/top_targets.txt.
set channel [open $::env(ECO_MATCHES)]
set config_valid ""
foreach line [split [read $channel] "\n"] {
  if {[regexp {^\s+match config_valid (\S+)$} $line -> name]} {
    lappend config_valid $name
  }
}
close $channel
if {[llength $config_valid] != 1} {
  error "eco: [llength $config_valid] nets carry config_valid"
}
set config_valid [$block findNet [escaped [lindex $config_valid 0]]]
set config_loads {}
foreach iterm [$config_valid getITerms] {
  if {[$iterm isInputSignal]} {
    lappend config_loads $iterm
  }
}

set state_pins   [d_pins {{u_cfg_regs.state[0]} {u_cfg_regs.state[1]}}]
set addr_pins    [d_pins {{bw_addr[0]} {bw_addr[6]}}]
set data_pins    [d_pins [bits bw_data 3 21]]
set answer_pins  [d_pins [bits answer_data 0 21]]

set inputs [dict create]
dict set inputs state             [q_nets {{u_cfg_regs.state[0]} {u_cfg_regs.state[1]}}]
dict set inputs table_write       [q_nets u_cfg_regs.table_write]
dict set inputs pending_address   [q_nets [bits u_cfg_regs.pending_address 0 7]]
dict set inputs pending_data      [q_nets [bits u_cfg_regs.pending_data 0 21]]
dict set inputs state_next_old    [lmap pin $state_pins {$pin getNet}]
dict set inputs config_valid_old  [list $config_valid]
dict set inputs bw_valid_next     [lmap pin [d_pins [bits bw_valid 0 3]] {tap_net [$pin getNet]}]
dict set inputs bw_addr_next_old  [lmap pin $addr_pins {$pin getNet}]
dict set inputs bw_data_next_old  [lmap pin $data_pins {$pin getNet}]
# answer_valid takes the register read request of the same cycle
dict set inputs register_read     [list [tap_net [[find_iterm answer_valid D] getNet]]]
dict set inputs read_address      [q_nets [bits beat_data 0 7]]
dict set inputs answer_next_old   [lmap pin $answer_pins {$pin getNet}]
dict set inputs min_count         $q_nets

# The state's bit 1 keeps its old next state, so its pin stays on its net.
set outputs [dict create]
dict set outputs state_next_new    [list [lindex $state_pins 0] ""]
dict set outputs config_valid_new  [list ""]
dict set outputs bw_addr_next_new  $addr_pins
dict set outputs bw_data_next_new  $data_pins
dict set outputs answer_next_new   $answer_pins
dict set outputs min_count_next    [lmap register $registers {$register findITerm D}]
insert_patch $::env(ECO_PATCH_JSON) min_count_top eco_min_count $inputs $outputs
set logic_insts [lrange $eco_new_insts 22 end]
puts "eco: [llength $eco_tap_inverters] inverters on full register outputs"

# Every load of the old configuration valid net moves to the new one.
set new_valid [$block findNet eco_min_count_config_valid_new_0]
foreach iterm $config_loads {
  attach $iterm $new_valid
}

# The patch sits on release 1.0's longest paths into the dispatcher's output
# registers, which kept 0.354 ns of setup. The first trial of this ECO, with
# the mapped single-drive cells placed between their neighbours, missed by
# 0.134 ns on the path through the configuration valid net into bw_data[14].
# The cells on those paths take the next drive strength and sit beside the
# register that they feed.
set register_drivers [dict create]
foreach pin [concat $state_pins $addr_pins $data_pins $answer_pins] {
  set driver [net_driver_inst [$pin getNet]]
  if {$driver ne "" && $driver in $eco_new_insts} {
    dict set register_drivers $driver [$pin getInst]
  }
}
set strengthened [strengthen [concat [dict keys $register_drivers] [list [net_driver_inst $new_valid]]]]
puts "eco: $strengthened cells on release 1.0's paths at the next drive strength"

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------
relax_positions $eco_new_insts
set targets [dict create]
foreach inst $eco_new_insts {
  dict set targets $inst [$inst getLocation]
}
gap_place $registers 300
relax_positions $logic_insts
dict for {driver register} $register_drivers {
  place_at $driver {*}[inst_centre $register]
}

# ------------------------------------------------------------------------------
# Clock, reset, scan enable and chain
# ------------------------------------------------------------------------------
# The registers join the nearest leaves of the clock, reset and scan enable
# trees of cfg_regs that have room.
set reference [find_inst {u_cfg_regs.state[0]}]
# The clock takes leaf buffers of its own, as at the partition: on existing
# leaves with room, run M4's new registers saw 187 ps of clock slew at the
# typical corner, over the 150 ps limit.
lassign [mean_point $registers] centre_x centre_y
set leaf_count [expr {(22 + $eco_fanout_limit - 1) / $eco_fanout_limit}]
set host ""
set best 0
foreach inst [$block getInsts] {
  if {![string match clkbuf_leaf_*_clk [plain [$inst getName]]]} {
    continue
  }
  set net [[$inst findITerm A] getNet]
  if {[net_loads $net] + $leaf_count > $eco_fanout_limit} {
    continue
  }
  lassign [inst_centre $inst] x y
  set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
  if {$host eq "" || $distance < $best} {
    set host $net
    set best $distance
    set leaf_master [[$inst getMaster] getName]
  }
}
if {$host eq ""} {
  error "eco: no net of the clock tree with room for $leaf_count leaf buffers"
}
puts [format "eco: leaf buffers on %s, %.1f um from the registers" [$host getName] [expr {$best / 1000.0}]]
set leaves [branch_buffers $host [lmap register $registers {$register findITerm CLK}] $leaf_master eco_clkbuf_leaf CLOCK]
hang_on_spare [lmap register $registers {$register findITerm RESET_B}] [tree_nets [$reference findITerm RESET_B]]
hang_on_spare [lmap register $registers {$register findITerm SCE}] [tree_nets [$reference findITerm SCE]]
lassign [join_chain $registers u_cfg_regs.*] first last next
puts "eco: chain [plain [$first getName]] .. [plain [$last getName]] ahead of [plain [$next getName]]"

# Nets of the patch over the fanout limit
set patch_nets {}
foreach inst $logic_insts {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend patch_nets [$iterm getNet]
    }
  }
}
set split_before [llength $eco_new_insts]
split_wide_nets_kept [lsort -unique $patch_nets] sg13g2_buf_2 eco_fanout_buf
puts "eco: [expr {[llength $eco_new_insts] - $split_before}] fanout buffers"

# The patch's logic cells drive a few um of wire, and some of its nets cross
# the top. The first trial of the partition's ECO lost 1.7 ns on a 600 um net
# from an a221oi_1. At the top the antenna diodes and the patch share a budget
# of 120 cells, so the driver of each net over 250 um takes the next drive
# strength instead of a buffer.
set long_drivers {}
set micron [$block getDbUnitsPerMicron]
foreach inst $logic_insts {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set xs {}
    set ys {}
    foreach other [[$iterm getNet] getITerms] {
      lassign [inst_centre [$other getInst]] x y
      lappend xs $x
      lappend ys $y
    }
    set spread [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + \
                       [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($micron)}]
    if {$spread > 250} {
      lappend long_drivers $inst
    }
  }
}
set long_buffers 0
puts "eco: [strengthen [lsort -unique $long_drivers]] drivers of long nets at the next drive strength"

# ------------------------------------------------------------------------------
# Legalization
# ------------------------------------------------------------------------------
gap_place [lrange $eco_new_insts 22 end] 300
set removed_fillers [clear_fillers $eco_new_insts]
puts "eco: [llength $removed_fillers] filler cells taken out"
legalize_new_cells $eco_new_insts
set displacement 0.0
foreach inst $registers {
  lassign [dict get $targets $inst] x0 y0
  lassign [$inst getLocation] x1 y1
  set displacement [expr {max($displacement, (abs($x1 - $x0) + abs($y1 - $y0)) / 1000.0)}]
}
puts [format "eco: largest register move from its first position %.1f um" $displacement]

foreach net [lsort -unique $eco_touched_nets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -allow_congestion
filler_placement -prefix ECO_FILLER_ $fill_cells
check_placement
global_connect

# ------------------------------------------------------------------------------
# Detailed routing
# ------------------------------------------------------------------------------
set route_arguments [list -output_drc $reports/eco_drc.rpt -drc_report_iter_step 1 \
  -droute_end_iter 64 -verbose 1]
detailed_route {*}$route_arguments
# The partition's antenna values can show nets across its edge over the
# rule. They are repaired by layer jumpers first, which take no sites, so that
# the filler cells stay; diodes are the last resort.
foreach round {1 2} {
  if {![check_antennas]} {
    break
  }
  if {![repair_antennas sg13g2_antennanp -jumper_only -iterations 5 -ratio_margin 30]} {
    break
  }
  detailed_route {*}$route_arguments
}
antenna_rounds $route_arguments $fill_cells {-iterations 5 -ratio_margin 30}

check_antennas -report_file $reports/eco_antennas.txt
set markers 0
if {[file exists $reports/eco_drc.rpt]} {
  set drc_report [open $reports/eco_drc.rpt]
  set markers [regexp -all -line {^\s*violation type:} [read $drc_report]]
  close $drc_report
}
write_db $eco_dir/eco.odb

# ------------------------------------------------------------------------------
# Figures
# ------------------------------------------------------------------------------
set new_names [lmap inst $eco_new_insts {$inst getName}]
set eco_list [open $reports/eco_cells.txt w]
foreach inst $eco_new_insts {
  lassign [$inst getLocation] x y
  puts $eco_list [format "%-48s %-18s %9.2f %9.2f" [plain [$inst getName]] [[$inst getMaster] getName] [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}
close $eco_list

# Extraction after the database is written, as in the flow's ECO stage
write_corner_spef $eco_dir/eco_after
read_corner_spef $eco_dir/eco_after
foreach corner {slow fast} {
  set scene [sta::find_scene $corner]
  lappend summary_lines [format "%-34s %10.3f ns" "after setup wns $corner" [sta::time_sta_ui [sta::worst_slack_scene $scene max]]]
  lappend summary_lines [format "%-34s %10.3f ns" "after hold wns $corner" [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
}
foreach corner {slow fast} {
  file delete $eco_dir/eco_after_$corner.spef
}

# Clock of the new registers against the balanced registers of the ungated tree
set balanced {}
set added {}
foreach pin [sta::all_registers -clock_pins -clock clk] {
  set inst [sta::sta_to_db_inst [$pin instance]]
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  set arrival [get_property $pin arrival_max_rise]
  if {$inst in $registers} {
    lappend added $arrival
  } elseif {[string match clknet_leaf_* [$net getName]]} {
    lappend balanced $arrival
  }
}
set mean [expr {[tcl::mathop::+ 0.0 {*}$balanced] / [llength $balanced]}]
lappend summary_lines [format "%-34s %10.3f ns" "top registers clock mean" $mean]
lappend summary_lines [format "%-34s %10.3f ns" "top registers clock min" [tcl::mathfunc::min {*}$balanced]]
lappend summary_lines [format "%-34s %10.3f ns" "top registers clock max" [tcl::mathfunc::max {*}$balanced]]
lappend summary_lines [format "%-34s %10.3f ns" "new registers clock min" [tcl::mathfunc::min {*}$added]]
lappend summary_lines [format "%-34s %10.3f ns" "new registers clock max" [tcl::mathfunc::max {*}$added]]
report_checks -path_delay max -scenes slow -through [get_pins -of_objects [get_nets eco_min_count_*]] \
  -format full_clock_expanded -digits 3 > $reports/eco_setup_new.txt
report_checks -path_delay min -scenes fast -through [get_pins -of_objects [get_nets eco_min_count_*]] \
  -digits 3 > $reports/eco_hold_new.txt
report_checks -path_delay max -scenes slow -group_path_count 5 -digits 3 > $reports/eco_setup.txt
report_checks -path_delay min -scenes fast -group_path_count 5 -digits 3 > $reports/eco_hold.txt

set summary [open $reports/eco_summary.txt w]
foreach line $summary_lines {
  puts $summary $line
}
set new_diodes 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_antennanp" && ![dict exists $start_diodes [$inst getName]]} {
    incr new_diodes
  }
}
puts $summary [format "%-34s %10d" "cells added" [expr {[llength $eco_new_insts] + $new_diodes}]]
puts $summary [format "%-34s %10d" "  antenna diodes" $new_diodes]
puts $summary [format "%-34s %10d" "  registers" 22]
puts $summary [format "%-34s %10d" "  patch logic" [llength $logic_insts]]
puts $summary [format "%-34s %10d" "  leaf buffers" [llength $leaves]]
puts $summary [format "%-34s %10d" "  fanout buffers" [expr {[llength $eco_new_insts] - $split_before - $long_buffers}]]
puts $summary [format "%-34s %10d" "  long-net buffers" $long_buffers]
puts $summary [format "%-34s %10d" "nets rerouted" [llength [lsort -unique $eco_touched_nets]]]
puts $summary [format "%-34s %10d" "filler cells replaced" [llength $removed_fillers]]
puts $summary [format "%-34s %10.1f um" "largest register move" $displacement]
puts $summary [format "%-34s %10d" "router markers" $markers]
puts $summary "leaf host net [$host getName]; reset and scan enable: nets of cfg_regs with room"
puts $summary "chain: [plain [$first getName]] .. [plain [$last getName]] ahead of [plain [$next getName]]"
puts $summary [format "%-34s %10d" "antenna values on partition pins" $antenna_entries]
close $summary
