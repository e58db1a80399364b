# ===========================================================================
# no_nets.def : routed slice written without its nets
# ===========================================================================

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN khe_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 9600 9600 ) ;
TRACKS X 60 DO 200 STEP 48 LAYER M6 ;
TRACKS Y 16 DO 50 STEP 192 LAYER M6 ;
TRACKS Y 80 DO 50 STEP 192 LAYER M6 ;
TRACKS X 12 DO 200 STEP 48 LAYER M5 ;
TRACKS Y 12 DO 200 STEP 48 LAYER M5 ;
END DESIGN
