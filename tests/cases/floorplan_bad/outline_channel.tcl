# ==============================================================================
# outline_channel.tcl : die plan with a 45 um row channel
# ==============================================================================

# Top plan
set outline(aspect)        1.6
set outline(spine)         [expr {146 * 3.78}]
set outline(row_channel)   45.0
set outline(east_column)   300.0
