VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN fit_partition ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 48000 22680 ) ;
ROW ROW_0 CoreSite 4800 3780 N DO 80 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 4800 7560 FS DO 80 BY 1 STEP 480 0 ;
ROW ROW_2 CoreSite 4800 11340 N DO 80 BY 1 STEP 480 0 ;
COMPONENTS 3 ;
    - clock_root sg13g2_buf_8 + PLACED ( 19200 7560 ) FS ;
    - u_part_ctrl.fanout_0 sg13g2_buf_1 + PLACED ( 9600 3780 ) N ;
    - u_part_ctrl.pr_valid sg13g2_sdfrbp_1 + PLACED ( 24000 11340 ) N ;
END COMPONENTS
PINS 4 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -500 ) ( 100 500 )
      + PLACED ( 24000 500 ) N ;
    - bw_valid + NET bw_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -500 ) ( 100 500 )
      + PLACED ( 5280 500 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER Metal5 ( -1000 -1000 ) ( 1000 1000 )
      + FIXED ( 1000 21000 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER TopMetal1 ( -1100 -1100 ) ( 1100 1100 )
      + FIXED ( 46000 21000 ) N ;
END PINS
NETS 3 ;
    - bw_valid ( PIN bw_valid ) ( u_part_ctrl.fanout_0 A ) + USE SIGNAL
      + ROUTED Metal2 ( 5280 840 0 ) ( * 5880 )
      NEW Metal2 ( 5280 5880 ) Via2_YX
      NEW Metal3 ( 5280 5880 ) Via3_XY
      NEW Metal4 ( 5280 5880 ) Via4_YX
      NEW Metal5 ( 5280 5880 ) TopVia1EWNS
      NEW TopMetal1 ( 5280 5880 ) ( 10080 * )
      NEW Metal5 ( 10080 5880 ) TopVia1EWNS
      NEW Metal4 ( 10080 5880 ) Via4_YX
      NEW Metal3 ( 10080 5880 ) Via3_XY
      NEW Metal2 ( 10080 5880 ) Via2_YX
      NEW Metal1 ( 10080 5880 ) Via1_XY ;
    - clk ( PIN clk ) ( clock_root A ) + USE CLOCK
      + ROUTED Metal2 ( 24000 840 0 ) ( * 7560 )
      NEW Metal3 ( 20640 7560 ) ( 24000 * )
      NEW Metal2 ( 20640 7560 ) ( * 9660 )
      NEW Metal2 ( 24000 7560 ) Via2_YX
      NEW Metal2 ( 20640 7560 ) Via2_YX
      NEW Metal1 ( 20640 9660 ) Via1_YY ;
    - clock_leaf ( clock_root X ) ( u_part_ctrl.pr_valid CLK ) + USE CLOCK
      + ROUTED Metal1 ( 24960 9660 ) ( * 12180 )
      NEW Metal1 ( 24960 12180 ) ( 25920 * ) ;
END NETS
END DESIGN
