VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO fit_partition
  FOREIGN fit_partition 0 0 ;
  CLASS BLOCK ;
  SIZE 2137.44 BY 1160.46 ;
  PIN bw_addr[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1067.42 0 1067.62 1 ;
    END
  END bw_addr[0]
  PIN bw_addr[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1062.62 0 1062.82 1 ;
