# ============================================================================
# fit_partition_shift.sdc : partition constraints, scan shift mode
# ============================================================================

# ----------------------------------------------------------------------------
# Core clock
# ----------------------------------------------------------------------------

create_clock -name clk -period 40.0 [get_ports clk]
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

# Every scan flip-flop shifts and every clock gate is forced open
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# ----------------------------------------------------------------------------
# Port drive and load
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# ----------------------------------------------------------------------------
# Scan interface
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core_reference [at_mean_arrival clk]

set_input_delay  {*}$core_reference -max 20.0 [get_ports {scan_in[*]}]
set_input_delay  {*}$core_reference -min 0.0  [get_ports {scan_in[*]}]
set_output_delay {*}$core_reference -max 20.0 [get_ports {scan_out[*]}]
set_output_delay {*}$core_reference -min 0.0  [get_ports {scan_out[*]}]

# ----------------------------------------------------------------------------
# Write word and result beat interfaces
# ----------------------------------------------------------------------------

# The functional budgets are kept, so shift and capture see the same ports.
set write_inputs [get_ports {bw_valid bw_op[*] bw_addr[*] bw_data[*] pr_ready}]
set_input_delay {*}$core_reference -max 4.2 $write_inputs
set_input_delay {*}$core_reference -min 0.0 $write_inputs

set beat_outputs [get_ports {bw_side_free[*] pr_valid pr_data[*] pr_last}]
set_output_delay {*}$core_reference -max 4.2 $beat_outputs
set_output_delay {*}$core_reference -min 0.0 $beat_outputs

# ----------------------------------------------------------------------------
# Reset
# ----------------------------------------------------------------------------

# With test_mode high the top passes its raw rst_n port through to here, so
# the tester holds it steady during shift and the data budget still applies.
set_input_delay {*}$core_reference -max 4.2 [get_ports rst_n]
set_input_delay {*}$core_reference -min 0.0 [get_ports rst_n]
