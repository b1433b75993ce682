# ============================================================================
# partition_skewed_clock.sdc : core clock of the skewed clock case
# ============================================================================

create_clock -name clk -period 8.474 [get_ports clk]
