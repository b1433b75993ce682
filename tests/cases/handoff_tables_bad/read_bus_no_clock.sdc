# ============================================================================
# read_bus_no_clock.sdc : partition constraints without a clock
# ============================================================================

set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
