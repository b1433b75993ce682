# ==============================================================================
# place.tcl : fit_partition placement, scan chains and first timing
# ==============================================================================
source flow/common.tcl
source flow/scan_stitch.tcl
source flow/corner_rc.tcl

set part_dir $::env(PART_DIR)
set reports  $part_dir/reports
file mkdir $reports

load_views slow
read_db $part_dir/2_floorplan.odb
read_sdc $::env(PART_SDC)
load_corner_rc {}
set block [ord::get_db_block]

# The functional SDC holds scan_en at 0. It is freed here so that repair sees
# the enable net and its fanout, and the shift paths are timed as well.
unset_case_analysis [get_ports scan_en]

# sg13g2_buf_1 is kept out of repair, as at the top (flow/top/place.tcl).
# sg13g2_sdfrbp_2 stays out too: sized to it, a flip-flop's SCD and SCE were
# unconnected in the written database (run r13 of release 2.0).
set_dont_use [concat $dont_use_cells sg13g2_buf_1]
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# ------------------------------------------------------------------------------
# Global placement
# ------------------------------------------------------------------------------
# At 0.75 the placer spread the lane's multiplier stages over the whole band
# (-1.19 ns after placement at 8.000 ns, run r10 of release 2.0).
# Six timing-driven reweights in place of the default two: the later ones see
# slack from a spread closer to the final one. On release 2.2's netlist they
# left the total negative slack after placement at -0.221 ns against -0.728 ns
# (runs u1 and u4, runs/release2_2.rst).
set density 0.85
global_placement -density $density -pad_left 1 -pad_right 1 -routability_driven -timing_driven \
  -timing_driven_net_reweight_overflow {79 64 49 29 21 15}

# ------------------------------------------------------------------------------
# Data-out registers
# ------------------------------------------------------------------------------
# Each macro's read data has about 1 ns left after its clock-to-output, so every
# register fed straight from A_DOUT is moved onto the row nearest the macro's
# pin edge, under its pin. Detailed placement then spreads them over the rows
# next to that edge.
set core [$block getCoreArea]
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} {
    continue
  }
  set box [$macro getBBox]
  set facing_down [expr {[$macro getOrient] eq "R0"}]
  set row_y ""
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMax] <= [$box xMin] || [$row_box xMin] >= [$box xMax]} {
      continue
    }
    if {$facing_down && [$row_box yMax] <= [$box yMin]} {
      if {$row_y eq "" || [$row_box yMin] > $row_y} {
        set row_y [$row_box yMin]
      }
    } elseif {!$facing_down && [$row_box yMin] >= [$box yMax]} {
      if {$row_y eq "" || [$row_box yMin] < $row_y} {
        set row_y [$row_box yMin]
      }
    }
  }
  foreach iterm [$macro getITerms] {
    if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
      continue
    }
    lassign [$iterm getAvgXY] found pin_x pin_y
    foreach load [[$iterm getNet] getITerms] {
      set register [$load getInst]
      if {[[$load getMTerm] getName] ne "D" || ![[$register getMaster] isSequential]} {
        continue
      }
      set width [[$register getMaster] getWidth]
      set x [expr {max([$core xMin], min([$core xMax] - $width, $pin_x - $width / 2))}]
      $register setLocation $x $row_y
    }
  }
}

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------
stitch_scan_chains {clk {scan_in[0] scan_out[0] scan_in[1] scan_out[1]}} scan_en \
  $reports/scan_chains.txt

# ------------------------------------------------------------------------------
# Port buffers
# ------------------------------------------------------------------------------
# Every switching port gets a buffer of its own at the pin, the chain ends too,
# so this follows the stitching. The test ports are freed from case analysis
# first, since buffer_ports skips held inputs.
unset_case_analysis [get_ports test_mode]
buffer_ports -inputs -outputs -buffer_cell sg13g2_buf_4
set_case_analysis 0 [get_ports test_mode]

# ------------------------------------------------------------------------------
# Electrical repair, legalization and setup repair
# ------------------------------------------------------------------------------
# A transition of at most 0.75 ns on every net. Slower edges at a register's
# D pin raise its setup time (0.54 ns at an edge of 0.82 ns, against 0.34 ns),
# and single-drive XOR cells on long wires had left the q path (count_low_s8
# to q_offset_s9) at -0.137 ns after placement (run u4). A limit of 0.5 ns
# added 2,700 buffers, and global routing then overflowed (run u8); 0.75 ns
# adds about 900 (run u11). The limit holds in this session only; sign-off
# keeps the library's.
estimate_parasitics -placement
set_max_transition 0.75 [current_design]
repair_design -slew_margin 10 -cap_margin 10
repair_tie_fanout -separation 10 sg13g2_tielo/L_LO
repair_tie_fanout -separation 10 sg13g2_tiehi/L_HI

set_placement_padding -global -left 1 -right 1
detailed_placement
set_placement_padding -global -left 0 -right 0
detailed_placement -incremental

# Setup repair
# The margin of 0.15 ns lies above the exit that the plan asks of placement:
# with a transition limit of 0.5 ns, repair left -0.060 ns at 0.05 ns and
# -0.012 ns at 0.15 ns (runs u5 and u8).
# scan_en goes back to its functional value for repair, since the shift paths
# run at 40 ns. Rebuffering is skipped: on the divider it built chains of forty
# and more sg13g2_buf_1 that timed far slower after legalization than repair
# had estimated.
set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.15 -repair_tns 100 -skip_buffering
detailed_placement -incremental

# A second pass sizes against the legalized positions of the first one.
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.15 -repair_tns 100 -skip_buffering
unset_case_analysis [get_ports scan_en]
detailed_placement -incremental
check_placement -verbose
global_connect

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------
set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -placement

report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 3 > $reports/3_place_setup.txt
report_checks -path_delay min -group_path_count 5 -digits 3 > $reports/3_place_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/3_place_electrical.txt

set summary [open $reports/3_place_summary.txt w]
puts $summary [format "%-24s %10.3f ns" "wns" [sta::worst_slack -max]]
puts $summary [format "%-24s %10.3f ns" "tns" [sta::total_negative_slack -max]]
puts $summary [format "%-24s %10.3f ns" "worst hold slack" [sta::worst_slack -min]]
set cells 0
set flops 0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller]} {
    continue
  }
  incr cells
  if {[$master getName] eq $scan_flop_master} {
    incr flops
  }
  set cell_area [expr {$cell_area + [$block dbuToMicrons [$master getWidth]] * [$block dbuToMicrons [$master getHeight]]}]
}
set core [$block getCoreArea]
set core_area [expr {[$block dbuToMicrons [$core dx]] * [$block dbuToMicrons [$core dy]]}]
set macro_area 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set macro_area [expr {$macro_area + [$block dbuToMicrons [$box getDX]] * [$block dbuToMicrons [$box getDY]]}]
  }
}
puts $summary [format "%-24s %10d" "cells" $cells]
puts $summary [format "%-24s %10d" "scan flip-flops" $flops]
puts $summary [format "%-24s %10.0f um2" "standard-cell area" $cell_area]
puts $summary [format "%-24s %10.4f" "utilization" [expr {$cell_area / ($core_area - $macro_area)}]]
close $summary

# Data-out register distance to its macro pin
set distances [open $reports/3_place_dout.txt w]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set longest 0.0
  set total 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
      continue
    }
    lassign [$iterm getAvgXY] found pin_x pin_y
    foreach load [[$iterm getNet] getITerms] {
      if {[$load isInputSignal]} {
        lassign [$load getAvgXY] found load_x load_y
        set distance [$block dbuToMicrons [expr {abs($load_x - $pin_x) + abs($load_y - $pin_y)}]]
        set longest [expr {max($longest, $distance)}]
        set total [expr {$total + $distance}]
        incr count
      }
    }
  }
  puts $distances [format "%-40s %3d loads  mean %6.1f um  longest %6.1f um" \
    [$inst getName] $count [expr {$count ? $total / $count : 0}] $longest]
}
close $distances

check_setup -verbose > $reports/3_place_check_setup.txt
report_design_area
write_db $part_dir/3_place.odb

# Layout picture without the supply grid
set ::env(QT_QPA_PLATFORM) offscreen
save_image -resolution 2.0 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $part_dir/3_place.png

# Static drop at the slow corner with default activity
set_pdnsim_net_voltage -net VDD -voltage 1.08
set_pdnsim_net_voltage -net VSS -voltage 0.0
foreach net {VDD VSS} {
  tee -file $reports/3_place_ir_[string tolower $net].txt \
    "analyze_power_grid -net $net -voltage_file $reports/3_place_ir_[string tolower $net].csv"
}
