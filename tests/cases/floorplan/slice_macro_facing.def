# ===========================================================================
# slice_macro_facing.def : slice whose SRAM is mirrored to face east
# ===========================================================================

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN khe_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 33264 50490 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 536 BY 171 STEP 54 270 ;
COMPONENTS 3 ;
    - u_frontier_fifo.u_sram.u_ram fakeram_256x64 + FIXED ( 14256 4320 ) FN ;
    - u_queue.count_q_0_ SDFHx1_ASAP7_75t_R + PLACED ( 4320 10800 ) N ;
    - u_queue.count_q_1_ SDFHx1_ASAP7_75t_R + PLACED ( 4320 11070 ) FS ;
END COMPONENTS
PINS 3 ;
    - clk + NET clk + DIRECTION INPUT + USE CLOCK
      + PORT + LAYER M4 ( 0 -12 ) ( 24 12 ) + PLACED ( 0 20016 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( 0 -12 ) ( 24 12 ) + PLACED ( 0 15024 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M6 ( 0 -16 ) ( 32 16 ) + PLACED ( 0 25008 ) N ;
END PINS
NETS 4 ;
    - clk ( PIN clk ) ( u_queue.count_q_0_ CLK ) ( u_queue.count_q_1_ CLK ) + USE CLOCK ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_queue.count_q_0_ SI ) + USE SIGNAL ;
    - u_queue.scan_link_0 ( u_queue.count_q_0_ QN ) ( u_queue.count_q_1_ SI ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( u_queue.count_q_1_ QN ) + USE SIGNAL ;
END NETS
END DESIGN
