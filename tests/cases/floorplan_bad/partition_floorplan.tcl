# ==============================================================================
# partition_floorplan.tcl : partition outline at 60% utilization
# ==============================================================================

# Outline from utilization
set target_utilization 0.60
set macro_gap          60.0
set row_height         3.78
set site_width         0.48
