# ==============================================================================
# outline_aspect.tcl : die plan at 1.8:1
# ==============================================================================

# Top plan
set outline(aspect)        1.8
set outline(spine)         [expr {146 * 3.78}]
set outline(row_channel)   30.0
set outline(east_column)   300.0
