# ==============================================================================
# abstract.tcl : flim_fitter LEF abstract and timing view
# ==============================================================================
source flow/common.tcl

set corner    $::env(CORNER)
set source    $::env(TOP_SOURCE)
set views_dir $::env(TOP_DIR)/views
file mkdir $views_dir

load_views $corner
set_thread_count $::env(THREADS)
read_db $source
load_layer_rc

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------
# The typical view reads the nominal extraction, and the slow and fast views
# the scaled copies that the finishing stage wrote (flow/corner_rc.tcl).
if {$corner eq "typ"} {
  set spef [file rootname $source].spef
} else {
  set spef [file rootname $source]_$corner.spef
}
read_spef [require_file $spef]

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------
# The SDC is read after the extracted wires, since the port budgets count
# from the register nearest the mean clock arrival.
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]

# Test ports keep their arcs in the view, so the chip applies its own mode.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]

# The SDC's driving cell on the clock ports would otherwise be folded into
# every arc.
set_drive 0 [get_ports {clk rx_clk}]
report_clock_latency

# ------------------------------------------------------------------------------
# Views
# ------------------------------------------------------------------------------
write_timing_model -library_name flim_fitter_$corner -cell_name flim_fitter \
  $views_dir/flim_fitter_$corner.lib

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views_dir/flim_fitter.lef
}
