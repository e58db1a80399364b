# ===========================================================================
# 6_final.def : routed slice judged by its sign-off runs
# ===========================================================================

VERSION 5.8 ;
DESIGN khe_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 30000 ) ;
COMPONENTS 1 ;
    - u_frontier_fifo.u_sram.u_ram fakeram_256x64 + FIXED ( 2160 2160 ) N ;
END COMPONENTS
END DESIGN
