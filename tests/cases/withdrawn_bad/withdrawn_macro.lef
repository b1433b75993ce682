# ==============================================================================
# withdrawn_macro.lef : abstract declaring the withdrawn macro
# ==============================================================================
# An outline with one pin, not the kit's abstract.
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO RM_IHPSG13_1P_1024x64_c2_bm_bist
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 100 BY 100 ;
  PIN A_CLK
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 10 0 10.5 1 ;
    END
  END A_CLK
END RM_IHPSG13_1P_1024x64_c2_bm_bist

END LIBRARY
