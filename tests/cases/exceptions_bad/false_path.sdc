# ============================================================================
# false_path.sdc : false path between two core registers
# ============================================================================

# Read after flim_fitter_func.sdc to show that the exception report fails.
# Both read pointer bits count on clk, so this path is functional.
set_false_path -from [get_cells {u_rx_fifo.rd_bin[0]}] -to [get_pins -hierarchical {u_rx_fifo.rd_bin[1]/D}]
