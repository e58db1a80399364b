# ===========================================================================
# unrouted.def : slice nets without routing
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
      ;
    - u_filter.pass ( u_filter.pass_and Y ) ( u_filter.pass_q D ) + USE SIGNAL
      ;
    - u_filter.type_low ( u_filter.low_q QN ) ( u_filter.cmp A ) + USE SIGNAL
      ;
END NETS
END DESIGN
