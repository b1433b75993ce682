# ============================================================================
# through.sdc : false path through a core register output
# ============================================================================

# Read after flim_fitter_func.sdc to show that the exception report fails.
# With neither -from nor -to, the path from read pointer bit 0 into bit 1 on
# clk is covered through the register output.
set_false_path -setup -through [get_pins {u_rx_fifo.rd_bin[0]/Q}]
