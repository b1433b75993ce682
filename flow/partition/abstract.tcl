# ==============================================================================
# abstract.tcl : fit_partition LEF abstract and timing view
# ==============================================================================
source flow/common.tcl

set corner    $::env(CORNER)
set views_dir $::env(PART_DIR)/views
file mkdir $views_dir

load_views $corner
read_db $::env(PART_SOURCE)
read_sdc $::env(PART_SDC)
load_layer_rc
estimate_parasitics -placement

# Test ports keep their arcs in the view, so the top applies its own mode.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]

# The top times the clock port from its own tree, and write_timing_model
# would otherwise fold the SDC's driving cell into every arc.
set_drive 0 [get_ports clk]

write_timing_model -library_name fit_partition_$corner -cell_name fit_partition \
  $views_dir/fit_partition_$corner.lib

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views_dir/fit_partition.lef
}
