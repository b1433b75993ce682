# ============================================================================
# flim_fitter_shift.sdc : top-level constraints, scan shift mode
# ============================================================================

# ----------------------------------------------------------------------------
# Core clock
# ----------------------------------------------------------------------------

# The crossings below keep the functional core period of the speed grade:
# 8.000 ns (125 MHz) unless CORE_PERIOD_NS gives another.
set core_period [expr {[info exists ::env(CORE_PERIOD_NS)] ? $::env(CORE_PERIOD_NS) : 8.000}]
create_clock -name clk -period 40.0 [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold  0.05 [get_clocks clk]

# ----------------------------------------------------------------------------
# Receive clock
# ----------------------------------------------------------------------------

create_clock -name rx_clk -period 40.0 [get_ports rx_clk]
set_clock_uncertainty -setup 0.30 [get_clocks rx_clk]
set_clock_uncertainty -hold  0.05 [get_clocks rx_clk]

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

# Every scan flip-flop shifts, every clock gate is open and the resets come
# straight from the ports
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# ----------------------------------------------------------------------------
# Port drive and load
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# ----------------------------------------------------------------------------
# Scan interface
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set receive_reference [at_mean_arrival rx_clk]
set core_reference    [at_mean_arrival clk]

# Chains 0 to 9 run on the core clock and chain 10 on the receive clock
set core_scan_inputs  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9]}]
set_input_delay  {*}$core_reference    -max 10.0 $core_scan_inputs
set_input_delay  {*}$core_reference    -min 0.0  $core_scan_inputs
set_output_delay {*}$core_reference    -max 10.0 $core_scan_outputs
set_output_delay {*}$core_reference    -min 0.0  $core_scan_outputs
set_input_delay  {*}$receive_reference -max 10.0 [get_ports {scan_in[10]}]
set_input_delay  {*}$receive_reference -min 0.0  [get_ports {scan_in[10]}]
set_output_delay {*}$receive_reference -max 10.0 [get_ports {scan_out[10]}]
set_output_delay {*}$receive_reference -min 0.0  [get_ports {scan_out[10]}]

# ----------------------------------------------------------------------------
# Receive stream interface
# ----------------------------------------------------------------------------

# The functional budgets are kept, so shift and capture see the same ports.

set receive_inputs [get_ports {rx_tdata[*] rx_tvalid rx_tlast}]
set_input_delay {*}$receive_reference -max 4.5 $receive_inputs
set_input_delay {*}$receive_reference -min 0.0 $receive_inputs

set_output_delay {*}$receive_reference -max 5.0 [get_ports rx_tready]
set_output_delay {*}$receive_reference -min 0.0 [get_ports rx_tready]

# ----------------------------------------------------------------------------
# Result stream interface
# ----------------------------------------------------------------------------

set_input_delay {*}$core_reference -max 4.2 [get_ports res_tready]
set_input_delay {*}$core_reference -min 0.0 [get_ports res_tready]

set result_outputs [get_ports {res_tdata[*] res_tvalid res_tuser}]
set_output_delay {*}$core_reference -max 3.8 $result_outputs
set_output_delay {*}$core_reference -min 0.0 $result_outputs

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------

# With test_mode high the raw resets drive every reset pin. The tester holds
# them steady through shift, so they are bounded at the shift period and not
# hold-checked.
set_max_delay 40.0 -ignore_clock_latency -from [get_ports {rst_n rx_rst_n}]
set_false_path -hold -from [get_ports {rst_n rx_rst_n}]

# ----------------------------------------------------------------------------
# Receive FIFO crossings
# ----------------------------------------------------------------------------

set write_pointer_sync [get_cells {u_rx_fifo.g_wr_sync*.u_sync.stage[0]}]
set read_pointer_sync  [get_cells {u_rx_fifo.g_rd_sync*.u_sync.stage[0]}]
set read_release_sync  [get_cells {u_rx_fifo.u_peer_sync.stage[0]}]
set fifo_words         [get_cells {u_rx_fifo.storage*}]

# Gray pointers change one bit per step, so only the spread between bits
# matters. Each bit keeps the functional core period as its bound and is not
# hold-checked.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks rx_clk] -to $write_pointer_sync
set_false_path -hold -from [get_clocks rx_clk] -to $write_pointer_sync
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to $read_pointer_sync
set_false_path -hold -from [get_clocks clk] -to $read_pointer_sync

# The read side release is a single level into a two-stage synchronizer.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to $read_release_sync
set_false_path -hold -from [get_clocks clk] -to $read_release_sync

# A FIFO word is written on the rx_clk edge that moves its pointer, and the
# pointer then passes three core stages, so the word is steady for over three
# core periods before the core side loads it. The bound keeps the word path
# inside that window.
set_max_delay $core_period -ignore_clock_latency -from $fifo_words -to [get_clocks clk]
set_false_path -hold -from $fifo_words -to [get_clocks clk]
