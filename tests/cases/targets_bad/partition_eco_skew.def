VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN fit_partition ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 48000 22680 ) ;
ROW ROW_0 CoreSite 4800 3780 N DO 80 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 4800 7560 FS DO 80 BY 1 STEP 480 0 ;
ROW ROW_2 CoreSite 4800 11340 N DO 80 BY 1 STEP 480 0 ;
COMPONENTS 5 ;
    - clock_root sg13g2_buf_8 + PLACED ( 19200 7560 ) FS ;
    - eco_skew_buf_0 sg13g2_buf_2 + PLACED ( 28800 7560 ) FS ;
    - u_part_ctrl.pr_valid sg13g2_sdfrbp_1 + PLACED ( 4800 3780 ) N ;
    - u_part_ctrl.pr_last sg13g2_sdfrbp_1 + PLACED ( 24000 11340 ) N ;
    - u_part_ctrl.pr_data sg13g2_sdfrbp_1 + PLACED ( 33600 11340 ) N ;
END COMPONENTS
PINS 1 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -500 ) ( 100 500 )
      + PLACED ( 24000 500 ) N ;
END PINS
NETS 3 ;
    - clk ( PIN clk ) ( clock_root A ) + USE CLOCK ;
    - clock_trunk ( clock_root X ) ( u_part_ctrl.pr_valid CLK ) ( u_part_ctrl.pr_last CLK ) ( eco_skew_buf_0 A ) + USE CLOCK ;
    - eco_skew_clk_0 ( eco_skew_buf_0 X ) ( u_part_ctrl.pr_data CLK ) + USE CLOCK ;
END NETS
END DESIGN
