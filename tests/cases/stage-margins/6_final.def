# ===========================================================================
# 6_final.def : outline standing in for the routed slice
# ===========================================================================

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN khe_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 115344 185760 ) ;
END DESIGN
