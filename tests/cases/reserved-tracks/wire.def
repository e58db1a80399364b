# ===========================================================================
# wire.def : signal wire routed along a reserved M6 track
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
NETS 3 ;
    - u_queue.head_type ( u_queue.head_q_0_ QN ) ( u_filter.type_buf A ) + USE SIGNAL
      + ROUTED M5 ( 1212 400 ) ( * 2000 ) VIA56
      NEW M6 ( 1212 2000 ) ( 6012 * )
      NEW M5 ( 6012 3136 ) ( * 2000 ) VIA56 ;
    - u_filter.pass ( u_filter.pass_and Y ) ( u_filter.pass_q D ) + USE SIGNAL
      + ROUTED M6 ( 2004 2064 ) ( 4500 * ) ;
    - u_filter.type_low ( u_filter.low_q QN ) ( u_filter.cmp A ) + USE SIGNAL
      + ROUTED M4 ( 900 2064 ) ( 3000 * ) VIA45
      NEW M5 ( 3000 2064 ) ( * 2448 ) ;
END NETS
END DESIGN
