# ==============================================================================
# outline_keepout.tcl : die plan with a 250 um east column
# ==============================================================================

# Top plan
set outline(aspect)        1.6
set outline(spine)         [expr {146 * 3.78}]
set outline(row_channel)   30.0
set outline(east_column)   250.0
