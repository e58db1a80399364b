# ===========================================================================
# no_vss.def : a supply grid without its VSS net
# ===========================================================================

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN khe_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 36000 100000 ) ;
SPECIALNETS 1 ;
    - VDD ( PIN VDD ) ( * VDD ) + USE POWER
      + ROUTED M6 576 + SHAPE STRIPE ( 2151 30240 ) ( 33849 30240 )
      NEW M6 576 + SHAPE STRIPE ( 2151 70560 ) ( 33849 70560 )
      NEW M6 0 + SHAPE STRIPE ( 6288 30240 ) via6_7_464_288_3_2_340_80
      NEW M6 0 + SHAPE STRIPE ( 17296 70560 ) via6_7_464_288_3_2_340_80
      NEW M7 544 + SHAPE STRIPE ( 6288 2151 ) ( 6288 97849 )
      NEW M7 544 + SHAPE STRIPE ( 17296 2151 ) ( 17296 97849 )
      NEW M7 544 + SHAPE STRIPE ( 28304 2151 ) ( 28304 97849 ) ;
END SPECIALNETS
END DESIGN
