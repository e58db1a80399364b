VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN spine ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 30000 10000 ) ;
TRACKS X 12 DO 625 STEP 48 LAYER M5 ;
TRACKS Y 12 DO 208 STEP 48 LAYER M4 ;
GCELLGRID X 0 DO 53 STEP 570 ;
GCELLGRID Y 0 DO 18 STEP 570 ;
COMPONENTS 2 ;
    - u_west block + FIXED ( 0 0 ) FN ;
    - u_east block + FIXED ( 20000 0 ) N ;
END COMPONENTS
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M5 120 + SHAPE STRIPE ( 12060 0 ) ( 12060 10000 ) ;
END SPECIALNETS
NETS 2 ;
    - n_up ( u_west a ) ( u_east a )
      + ROUTED M5 ( 15036 1000 ) ( * 9000 )
      NEW M5 ( 16044 1000 ) ( * 9000 ) via5_4
      NEW M4 ( 10000 5004 ) ( 20000 * ) ;
    - n_short ( u_west b ) ( u_east b )
      + ROUTED M5 ( 18012 4000 ) ( * 6000 ) ;
END NETS
END DESIGN
