# ============================================================================
# name.sdc : exception on a register that does not exist
# ============================================================================

# Read after flim_fitter_func.sdc to show that the exception report fails
# when a name no longer matches, as after a new synthesis run.
set_false_path -hold -to [get_cells {u_rx_fifo.rd_gray_old[0]}]
