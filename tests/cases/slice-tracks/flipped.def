VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 11000 9600 ) ;
TRACKS X 60 DO 229 STEP 48 LAYER M6 ;
TRACKS Y 16 DO 150 STEP 64 LAYER M6 ;
TRACKS X 16 DO 171 STEP 64 LAYER M7 ;
TRACKS Y 16 DO 150 STEP 64 LAYER M7 ;
COMPONENTS 3 ;
    - u_block_a block + FIXED ( 1000 640 ) S ;
    - u_block_b block + FIXED ( 6000 640 ) FN ;
    - u_buffer BUFx2_ASAP7_75t_R + PLACED ( 5400 540 ) N ;
END COMPONENTS
NETS 5 ;
    - pass ( u_block_a in_data ) ( u_buffer A )
      + ROUTED M6 ( 500 1552 ) ( 3000 1552 ) VIA67
      NEW M7 ( 3000 1552 ) ( 3000 400 ) ;
    - keep ( u_block_b out_valid ) ( u_buffer Y )
      + ROUTED M6 ( 5500 2128 ) ( 7000 2128 ) ;
    - edge ( u_block_b in_data ) ( PIN edge )
      + ROUTED M6 ( 9960 2576 ) ( 11000 * ) ;
    - bus ( u_block_a in_wide ) ( u_block_b in_wide )
      + ROUTED M6 ( 800 3856 ) ( 10500 3856 )
      NEW M7 ( 1500 500 ) ( 1500 4000 ) ;
    - stray ( u_buffer Y )
      + ROUTED M6 ( 2000 2010 ) ( 3000 2010 ) ;
END NETS
END DESIGN
