VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO fit_partition
  FOREIGN fit_partition 0 0 ;
  CLASS BLOCK ;
  SIZE 1639.68 BY 1515.78 ;
END fit_partition

END LIBRARY
