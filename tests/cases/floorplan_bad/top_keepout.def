# ==============================================================================
# top_keepout.def : top floorplan with a 250 x 250 um keep-out
# ==============================================================================
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN flim_fitter ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 4615200 2895480 ) ;
ROW ROW_0 CoreSite 10080 11340 N DO 9573 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 10080 2880360 FS DO 9573 BY 1 STEP 480 0 ;
COMPONENTS 6 ;
    - u_part0 fit_partition + FIXED ( 10080 1723680 ) N ;
    - u_part1 fit_partition + FIXED ( 2177520 1723680 ) N ;
    - u_part2 fit_partition + FIXED ( 10080 11340 ) FS ;
    - u_part3 fit_partition + FIXED ( 2177520 11340 ) FS ;
    - u_reorder_buf.u_rob_even.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 3780000 1477980 ) N ;
    - u_reorder_buf.u_rob_odd.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 3780000 1226640 ) FS ;
END COMPONENTS
BLOCKAGES 10 ;
    - PLACEMENT RECT ( 2147520 1723680 ) ( 2177520 2884140 ) ;
    - PLACEMENT RECT ( 2147520 11340 ) ( 2177520 1171800 ) ;
    - PLACEMENT RECT ( 4365200 2645480 ) ( 4615200 2895480 ) ;
    - LAYER Metal1 RECT ( 4365200 2645480 ) ( 4615200 2895480 ) ;
    - LAYER Metal2 RECT ( 4365200 2645480 ) ( 4615200 2895480 ) ;
    - LAYER Metal3 RECT ( 4365200 2645480 ) ( 4615200 2895480 ) ;
    - LAYER Metal4 RECT ( 4365200 2645480 ) ( 4615200 2895480 ) ;
    - LAYER Metal5 RECT ( 4365200 2645480 ) ( 4615200 2895480 ) ;
    - LAYER TopMetal1 RECT ( 4365200 2645480 ) ( 4615200 2895480 ) ;
    - LAYER TopMetal2 RECT ( 4365200 2645480 ) ( 4615200 2895480 ) ;
END BLOCKAGES
END DESIGN
