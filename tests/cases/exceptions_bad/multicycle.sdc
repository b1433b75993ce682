# ============================================================================
# multicycle.sdc : multicycle into a core register
# ============================================================================

# Read after flim_fitter_func.sdc to show that the exception report fails.
# Without -from the exception takes every launch on clk into the counter bit.
set_multicycle_path 2 -setup -to [get_pins {u_dispatcher.idle_count[0]/D}]
