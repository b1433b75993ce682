# ==============================================================================
# partition.tcl : minimum-count ECO on the routed fit_partition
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
# Release 1.0's extraction at sign-off's corner factors
read_corner_spef $::env(ECO_START_SPEF)
set summary_lines {}
foreach corner {slow fast} {
  set scene [sta::find_scene $corner]
  lappend summary_lines [format "%-34s %10.3f ns" "before setup wns $corner" [sta::time_sta_ui [sta::worst_slack_scene $scene max]]]
  lappend summary_lines [format "%-34s %10.3f ns" "before hold wns $corner" [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
}
set start_insts [llength [$block getInsts]]

# ------------------------------------------------------------------------------
# Routing set-up
# ------------------------------------------------------------------------------
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
global_route -start_incremental

# ------------------------------------------------------------------------------
# Minimum count register
# ------------------------------------------------------------------------------
# Named as synthesis names the register of the patched RTL.
set lane      {g_lane[0].u_lane}
set registers {}
set q_nets    {}
set qn_nets   {}
for {set bit 0} {$bit < 22} {incr bit} {
  set register [new_inst sg13g2_sdfrbp_1 [escaped "$lane.min_count\[$bit\]"]]
  set q_net    [new_net [escaped "$lane.min_count\[$bit\]\$_DFF_PN0_.Q"]]
  set qn_net   [new_net eco_min_count_qn_$bit]
  attach [$register findITerm Q] $q_net
  attach [$register findITerm Q_N] $qn_net
  lappend registers $register
  lappend q_nets $q_net
  lappend qn_nets $qn_net
}

# ------------------------------------------------------------------------------
# Patch logic
# ------------------------------------------------------------------------------
proc q_nets {names} {
  lmap name $names {tap_net [pin_net $name Q]}
}

set inputs [dict create]
dict set inputs bw_valid_q  [q_nets u_part_ctrl.bw_valid_q]
dict set inputs bw_op_q     [q_nets {{u_part_ctrl.bw_op_q[0]} {u_part_ctrl.bw_op_q[1]}}]
# address bit 0 is the half select, kept under that name
dict set inputs bw_addr_q   [q_nets [concat u_part_ctrl.bw_half [lmap bit {1 2 3 4 5 6 7} {string cat "u_part_ctrl.bw_addr_q\[$bit\]"}]]]
set data_names {}
set total_names {}
for {set bit 0} {$bit < 22} {incr bit} {
  lappend data_names "u_part_ctrl.bw_data_q\[$bit\]"
  lappend total_names "$lane.total\[0\]\[$bit\]"
}
dict set inputs bw_data_q   [q_nets $data_names]
dict set inputs min_count   $q_nets
dict set inputs min_count_n $qn_nets
dict set inputs total       [q_nets $total_names]

# Slot rings are written from the last position down: position 0 of a 3-bit
# ring is bits [11:9], position 1 bits [8:6], and nofit[3] and nofit[2].
dict set inputs pixel_state [q_nets [lmap bit {9 10 11} {string cat "$lane.pixel_state\[$bit\]"}]]
dict set inputs rd_valid    [q_nets $lane.rd_valid]
dict set inputs read_kind   [q_nets [lmap bit {0 1} {string cat "$lane.read_kind\[$bit\]"}]]

set nofit_pins  [list [find_iterm "$lane.nofit\[2\]" D]]
set passes_pins [lmap bit {6 7 8} {find_iterm "$lane.passes\[$bit\]" D}]
set divide_pins [lmap bit {6 7 8} {find_iterm "$lane.divide\[$bit\]" D}]
dict set inputs nofit_old  [lmap pin $nofit_pins {$pin getNet}]
dict set inputs passes_old [lmap pin $passes_pins {$pin getNet}]
dict set inputs divide_old [lmap pin $divide_pins {$pin getNet}]

set outputs [dict create]
dict set outputs min_count_next [lmap register $registers {$register findITerm D}]
dict set outputs nofit_new      $nofit_pins
dict set outputs passes_new     $passes_pins
dict set outputs divide_new     $divide_pins

insert_patch $::env(ECO_PATCH_JSON) min_count_partition eco_min_count $inputs $outputs
set logic_insts [lrange $eco_new_insts 22 end]
puts "eco: [llength $eco_tap_inverters] inverters on full register outputs"

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------
# The registers need the longest free runs of sites, so they are placed first,
# and the logic then settles around them.
relax_positions $eco_new_insts
set targets [dict create]
foreach inst $eco_new_insts {
  dict set targets $inst [$inst getLocation]
}
gap_place $registers 300
relax_positions $logic_insts

# ------------------------------------------------------------------------------
# Clock, reset, scan enable and chain
# ------------------------------------------------------------------------------
# The registers get leaf buffers of their own on the ungated tree, hung on the
# nearest net that feeds the tree's leaf buffers and has room, so that no
# existing leaf gains a load and the new leaves sit at the leaves' depth.
lassign [mean_point $registers] centre_x centre_y
set clock_pins [lmap register $registers {$register findITerm CLK}]
set leaf_count [expr {(22 + $eco_fanout_limit - 1) / $eco_fanout_limit}]
set host ""
set best 0
foreach inst [$block getInsts] {
  if {![string match clkbuf_leaf_*_clk_regs [plain [$inst getName]]]} {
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
  error "eco: no net of the ungated tree with room for $leaf_count leaf buffers"
}
puts [format "eco: leaf buffers on %s, %.1f um from the registers" [$host getName] [expr {$best / 1000.0}]]
set leaves [branch_buffers $host $clock_pins $leaf_master eco_clkbuf_leaf CLOCK]

# Reset and scan enable come from the trees of the nearest part_ctrl register.
set reference ""
set best 0
foreach inst [$block getInsts] {
  if {![string match u_part_ctrl.bw_data_q* [plain [$inst getName]]]} {
    continue
  }
  lassign [inst_centre $inst] x y
  set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
  if {$reference eq "" || $distance < $best} {
    set reference $inst
    set best $distance
  }
}
set reset_host [host_above [$reference findITerm RESET_B] 3]
set scan_host  [host_above [$reference findITerm SCE] 3]
set reset_buffers [branch_buffers $reset_host [lmap register $registers {$register findITerm RESET_B}] sg13g2_buf_4 eco_reset_buf]
set scan_buffers  [branch_buffers $scan_host [lmap register $registers {$register findITerm SCE}] sg13g2_buf_4 eco_scan_en_buf]

# The registers join the chain of the nearest register of the ungated tree,
# in order of x, ahead of that register.
set next ""
set best 0
foreach inst [$block getInsts] {
  if {$inst in $eco_new_insts || ![string match sg13g2_sdfrbp_* [[$inst getMaster] getName]]} {
    continue
  }
  if {![string match *clk_regs* [[[$inst findITerm CLK] getNet] getName]]} {
    continue
  }
  set scan_in [[$inst findITerm SCD] getNet]
  set driver  [net_driver $scan_in]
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
set chain_in [[$next findITerm SCD] getNet]
set ordered  [lmap entry [lsort -real -index 1 [lmap register $registers {list $register [lindex [inst_centre $register] 0]}]] {lindex $entry 0}]
set previous $chain_in
foreach register $ordered {
  attach [$register findITerm SCD] $previous
  set previous [[$register findITerm Q] getNet]
}
attach [$next findITerm SCD] $previous
puts "eco: chain enters at [[lindex $ordered 0] getName] ahead of [$next getName]"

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
split_wide_nets $patch_nets sg13g2_buf_2 eco_fanout_buf
puts "eco: [expr {[llength $eco_new_insts] - $split_before}] fanout buffers"

# The patch's logic cells drive a few um of wire, and its nets run between the
# cells that they join, some of them across the block. The first trial of the
# partition's ECO lost 1.7 ns on the comparison's 600 um output from an
# a221oi_1. The nets into the new registers carry the register's value, which
# changes only on a configuration write, and are left as they are.
set long_nets {}
foreach inst $logic_insts {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set into_register 0
    foreach load [[$iterm getNet] getITerms] {
      if {[$load getInst] in $registers} {
        set into_register 1
      }
    }
    if {!$into_register} {
      lappend long_nets [$iterm getNet]
    }
  }
}
set long_buffers [buffer_long_nets [lsort -unique $long_nets] 250 sg13g2_buf_4 eco_long_buf]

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
  } elseif {[string match *clk_regs* [$net getName]]} {
    lappend balanced $arrival
  }
}
set mean [expr {[tcl::mathop::+ 0.0 {*}$balanced] / [llength $balanced]}]
lappend summary_lines [format "%-34s %10.3f ns" "ungated registers clock mean" $mean]
lappend summary_lines [format "%-34s %10.3f ns" "ungated registers clock min" [tcl::mathfunc::min {*}$balanced]]
lappend summary_lines [format "%-34s %10.3f ns" "ungated registers clock max" [tcl::mathfunc::max {*}$balanced]]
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
puts $summary [format "%-34s %10d" "cells added" [llength $eco_new_insts]]
puts $summary [format "%-34s %10d" "  registers" 22]
puts $summary [format "%-34s %10d" "  patch logic" [llength $logic_insts]]
puts $summary [format "%-34s %10d" "  leaf, reset, scan enable buffers" [expr {[llength $leaves] + [llength $reset_buffers] + [llength $scan_buffers]}]]
puts $summary [format "%-34s %10d" "  fanout buffers" [expr {[llength $eco_new_insts] - $split_before - $long_buffers}]]
puts $summary [format "%-34s %10d" "  long-net buffers" $long_buffers]
puts $summary [format "%-34s %10d" "nets rerouted" [llength [lsort -unique $eco_touched_nets]]]
puts $summary [format "%-34s %10d" "filler cells replaced" [llength $removed_fillers]]
puts $summary [format "%-34s %10.1f um" "largest register move" $displacement]
puts $summary [format "%-34s %10d" "router markers" $markers]
puts $summary "leaf host net [$host getName]"
puts $summary "reset host net [$reset_host getName], scan enable host net [$scan_host getName]"
puts $summary "chain: [plain [[lindex $ordered 0] getName]] .. [plain [[lindex $ordered end] getName]] ahead of [plain [$next getName]]"
close $summary
