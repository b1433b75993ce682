VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN fit_partition ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1639680 1016820 ) ;
ROW ROW_0 CoreSite 5280 3780 N DO 3394 BY 1 STEP 480 0 ;
ROW ROW_266 CoreSite 5280 1009260 FS DO 3394 BY 1 STEP 480 0 ;
COMPONENTS 8 ;
    - u_bank_ctrl.u_bank_s0_h0.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 5280 821700 ) N ;
    - u_bank_ctrl.u_bank_s0_h1.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 849760 821700 ) FN ;
    - u_bank_ctrl.u_bank_s1_h0.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 5280 3780 ) FS ;
    - u_bank_ctrl.u_bank_s1_h1.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 849760 3780 ) E ;
    - u_part_ctrl.pr_valid sg13g2_sdfrbp_1 + PLACED ( 800160 400680 ) N ;
    - u_part_ctrl.pr_last sg13g2_sdfrbp_1 + PLACED ( 820320 400680 ) N ;
    - u_part_ctrl.bw_valid sg13g2_dfrbp_1 + PLACED ( 840480 400680 ) N ;
    - u_part_ctrl.pr_ready sg13g2_sdfrbp_1 + PLACED ( 860640 400680 ) N ;
END COMPONENTS
PINS 4 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -500 ) ( 100 500 )
      + PLACED ( 819840 500 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -500 ) ( 100 500 )
      + PLACED ( 818880 500 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -500 -100 ) ( 500 100 )
      + PLACED ( 820800 1016320 ) N ;
    - bw_valid + NET bw_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -500 ) ( 100 500 )
      + PLACED ( 300000 500 ) N ;
END PINS
NETS 6 ;
    - clk ( PIN clk ) ( u_part_ctrl.pr_valid CLK ) ( u_part_ctrl.pr_last CLK ) ( u_part_ctrl.bw_valid CLK ) ( u_part_ctrl.pr_ready CLK ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_part_ctrl.pr_valid SCD ) + USE SIGNAL ;
    - pr_valid ( u_part_ctrl.pr_valid Q ) ( u_part_ctrl.pr_last SCD ) + USE SIGNAL ;
    - pr_last ( u_part_ctrl.pr_last Q ) + USE SIGNAL ;
    - pr_ready ( u_part_ctrl.pr_ready Q ) ( PIN scan_out[0] ) + USE SIGNAL ;
    - bw_valid ( PIN bw_valid ) ( u_part_ctrl.bw_valid D ) + USE SIGNAL ;
END NETS
END DESIGN
