# ===========================================================================
# slice_unknown_cell.def : slice floorplan with a cell no LEF defines
# ===========================================================================

VERSION 5.8 ;
DESIGN khe_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 33264 50490 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 536 BY 171 STEP 54 270 ;
COMPONENTS 4 ;
    - u_frontier_fifo.u_sram.u_ram fakeram_256x64 + FIXED ( 14256 4320 ) N ;
    - u_queue.count_q_0_ SDFHx1_ASAP7_75t_R + PLACED ( 4320 10800 ) N ;
    - u_queue.count_q_1_ SDFHx9_ASAP7_75t_R + PLACED ( 4320 11070 ) FS ;
    - TAP_0 TAPCELL_ASAP7_75t_R + FIXED ( 2160 2160 ) N ;
END COMPONENTS
END DESIGN
