# ==============================================================================
# fit_partition.lef : partition outline for the top floorplan cases
# ==============================================================================
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO fit_partition
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 2137.44 BY 1160.46 ;
END fit_partition

END LIBRARY
