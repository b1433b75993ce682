# ==============================================================================
# finish.tcl : fit_partition final database, netlist and GDS
# ==============================================================================
source flow/common.tcl
source flow/layout_procs.tcl

set part_dir $::env(PART_DIR)
set reports  $part_dir/reports
file mkdir $reports $part_dir/logs

read_db $part_dir/5_eco.odb
define_corners slow fast
foreach corner {slow fast} {
  foreach lib [liberty_files $corner] {
    read_liberty -corner $corner $lib
  }
}
set ::clock_tree_built 1
read_sdc $::env(PART_SDC)
load_layer_rc
set_thread_count $::env(THREADS)

# ------------------------------------------------------------------------------
# Database, DEF and netlist
# ------------------------------------------------------------------------------
# Written ahead of extraction, which drops the router's patches.
global_connect
write_db $part_dir/6_final.odb
write_def $part_dir/6_final.def
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} $part_dir/6_final.v

# ------------------------------------------------------------------------------
# GDS
# ------------------------------------------------------------------------------
# KLayout reads the LEF paths of the technology file relative to the DEF, so
# the file is written next to the DEF. Without that the signal vias are lost
# with only a warning.
# KLayout runs from the DEF's folder, so every path it reads is absolute.
set kit_path  [file normalize $platform_dir]
set macro_gds {}
set macro_lef {}
foreach macro $macros {
  lappend macro_gds [file normalize [require_file $sram_dir/gds/$macro.gds]]
  lappend macro_lef [file normalize [require_file $sram_dir/lef/$macro.lef]]
}
exec python3 $::env(FLOW_HOME)/util/generate_klayout_tech.py \
  --template $kit_path/sg13g2.lyt --output $part_dir/6_final.lyt --reference-dir $part_dir \
  --lef-files [file normalize $tech_lef] [file normalize $cell_lef] {*}$macro_lef \
  --map-files $kit_path/sg13g2.map

# The SRAM views hold bit-cell kit cells with no shapes of their own.
set ::env(GDS_ALLOW_EMPTY) {RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)}
exec klayout -zz -rd design_name=fit_partition -rd in_def=[file normalize $part_dir/6_final.def] \
  -rd in_files=[join [list $kit_path/gds/sg13g2_stdcell.gds {*}$macro_gds]] \
  -rd seal_file= -rd out_file=[file normalize $part_dir/6_final.gds] \
  -rd tech_file=[file normalize $part_dir/6_final.lyt] -rd layer_map=$kit_path/sg13g2.map \
  -r $::env(FLOW_HOME)/util/def2stream.py \
  > $part_dir/logs/6_stream.log 2>@1

# ------------------------------------------------------------------------------
# Extracted timing
# ------------------------------------------------------------------------------
# The reports read the capacitance at sign-off's corner factors, and
# 6_final.spef stays nominal.
write_corner_spef $part_dir/6_final 1
read_corner_spef $part_dir/6_final

foreach corner {slow fast} {
  report_checks -path_delay max -scenes $corner -group_path_count 10 -format full_clock_expanded \
    -fields {slew capacitance fanout} -digits 3 > $reports/6_final_setup_$corner.txt
  report_checks -path_delay min -scenes $corner -group_path_count 10 -digits 3 \
    > $reports/6_final_hold_$corner.txt
  report_clock_skew -scenes $corner -digits 3 > $reports/6_final_skew_$corner.txt
}
report_electrical $reports/6_final_electrical.txt

set summary [open $reports/6_final_summary.txt w]
foreach corner {slow fast} {
  set scene [sta::find_scene $corner]
  puts $summary [format "%-28s %10.3f ns" "setup wns $corner" [sta::time_sta_ui [sta::worst_slack_scene $scene max]]]
  puts $summary [format "%-28s %10.3f ns" "hold wns $corner" [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
}
puts $summary [format "%-28s %10.3f ns" "setup tns" [sta::total_negative_slack -max]]
puts $summary [format "%-28s %10.3f ns" "hold tns" [sta::total_negative_slack -min]]
close $summary
report_design_area
