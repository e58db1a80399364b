# ===========================================================================
# khe_slice.lef : slice outline for the summed static drop
# ===========================================================================

VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO khe_slice
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 20.000 BY 30.000 ;
END khe_slice

END LIBRARY
