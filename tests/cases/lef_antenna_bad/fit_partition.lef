VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO fit_partition
  FOREIGN fit_partition 0 0 ;
  CLASS BLOCK ;
  SIZE 40 BY 30 ;
  PIN data_in
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  10.08 0 10.28 1 ;
    END
  END data_in
  PIN idle_in
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  12.96 0 13.16 1 ;
    END
  END idle_in
  PIN spare_in
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  15.84 0 16.04 1 ;
    END
  END spare_in
  PIN data_out
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  20.16 29 20.36 30 ;
    END
  END data_out
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER Metal4 ;
        RECT  2 0 4 30 ;
    END
  END VSS
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER Metal4 ;
        RECT  6 0 8 30 ;
    END
  END VDD
  OBS
    LAYER Metal1 ;
     RECT  1 1 39 29 ;
  END
END fit_partition
END LIBRARY
