# ===========================================================================
# other.lef : abstract of another block only
# ===========================================================================

VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO khe_spine
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 20.000 BY 30.000 ;
END khe_spine

END LIBRARY
