# ============================================================================
# fit_partition_func.sdc : partition constraints, functional mode
# ============================================================================

# ----------------------------------------------------------------------------
# Core clock
# ----------------------------------------------------------------------------

# The core period is the speed grade's: 8.000 ns (125 MHz) unless
# CORE_PERIOD_NS gives another, such as 8.474 ns for the 118 MHz grade.
set core_period [expr {[info exists ::env(CORE_PERIOD_NS)] ? $::env(CORE_PERIOD_NS) : 8.000}]
create_clock -name clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold  0.05 [get_clocks clk]

# ----------------------------------------------------------------------------
# Variation and design rules
# ----------------------------------------------------------------------------

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

set_max_fanout 8 [current_design]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Scan shift and test bypass are off in functional operation
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# ----------------------------------------------------------------------------
# Port drive and load
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# ----------------------------------------------------------------------------
# Write word interface
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core_reference [at_mean_arrival clk]

set write_inputs [get_ports {bw_valid bw_op[*] bw_addr[*] bw_data[*]}]
set_input_delay {*}$core_reference -max 4.2 $write_inputs
set_input_delay {*}$core_reference -min 0.0 $write_inputs

set_output_delay {*}$core_reference -max 4.2 [get_ports {bw_side_free[*]}]
set_output_delay {*}$core_reference -min 0.0 [get_ports {bw_side_free[*]}]

# ----------------------------------------------------------------------------
# Result beat interface
# ----------------------------------------------------------------------------

set_input_delay {*}$core_reference -max 4.2 [get_ports pr_ready]
set_input_delay {*}$core_reference -min 0.0 [get_ports pr_ready]

set result_outputs [get_ports {pr_valid pr_data[*] pr_last}]
set_output_delay {*}$core_reference -max 4.2 $result_outputs
set_output_delay {*}$core_reference -min 0.0 $result_outputs

# ----------------------------------------------------------------------------
# Reset
# ----------------------------------------------------------------------------

# rst_n leaves a register of the top's reset synchronizer, so it is timed as
# a synchronous input (recovery and removal) with the same budget as the data.
set_input_delay {*}$core_reference -max 4.2 [get_ports rst_n]
set_input_delay {*}$core_reference -min 0.0 [get_ports rst_n]

# ----------------------------------------------------------------------------
# Scan interface
# ----------------------------------------------------------------------------

# The chain ends take the data budget. Inside, that leaves about 4 ns for the
# wire from the pin gap to a chain end at the far side of the band.
set_input_delay  {*}$core_reference -max 4.2 [get_ports {scan_in[*]}]
set_input_delay  {*}$core_reference -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$core_reference -max 4.2 [get_ports {scan_out[*]}]
set_output_delay {*}$core_reference -min 0.0 [get_ports {scan_out[*]}]
