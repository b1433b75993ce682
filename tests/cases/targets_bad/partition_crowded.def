VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN fit_partition ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 31680 15120 ) ;
ROW ROW_0 CoreSite 5280 3780 N DO 44 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 5280 7560 FS DO 44 BY 1 STEP 480 0 ;
COMPONENTS 5 ;
    - u_part_ctrl.pr_valid sg13g2_sdfrbp_1 + PLACED ( 5280 3780 ) N ;
    - u_part_ctrl.pr_last sg13g2_sdfrbp_1 + PLACED ( 5280 7560 ) FS ;
    - u_part_ctrl.fanout_0 sg13g2_buf_1 + PLACED ( 23520 3780 ) N ;
    - u_part_ctrl.fanout_1 sg13g2_buf_1 + PLACED ( 23520 7560 ) FS ;
    - fill_0 sg13g2_fill_2 + PLACED ( 25440 3780 ) N ;
END COMPONENTS
END DESIGN
