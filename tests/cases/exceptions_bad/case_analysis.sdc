# ============================================================================
# case_analysis.sdc : constant on a core register output
# ============================================================================

# Read after flim_fitter_func.sdc to show that the exception report fails.
# The constant cuts the carry from read pointer bit 0 into bit 1.
set_case_analysis 0 [get_pins {u_rx_fifo.rd_bin[0]/Q}]
