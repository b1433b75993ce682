# ==============================================================================
# partition_small_core.def : partition core sized for 60% utilization
# ==============================================================================
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN fit_partition ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 31680 15120 ) ;
ROW ROW_0 CoreSite 5280 3780 N DO 44 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 5280 7560 FS DO 44 BY 1 STEP 480 0 ;
COMPONENTS 3 ;
    - u_part_ctrl.pr_valid sg13g2_sdfrbp_1 ;
    - u_part_ctrl.pr_select sg13g2_mux2_1 ;
    - u_part_ctrl.pr_hold sg13g2_a21oi_1 ;
END COMPONENTS
END DESIGN
