# ===========================================================================
# final.def : the sign-off run's copy of the routed slice
# ===========================================================================

VERSION 5.8 ;
DESIGN khe_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 33264 50490 ) ;
COMPONENTS 3 ;
    - u_frontier_fifo.u_sram.u_ram fakeram_256x64 + FIXED ( 14256 4320 ) N ;
    - u_queue.count_q_a SDFHx1_ASAP7_75t_R + PLACED ( 4320 10800 ) N ;
    - u_queue.count_q_b SDFHx1_ASAP7_75t_R + PLACED ( 4320 11070 ) FS ;
END COMPONENTS
END DESIGN
