# ===========================================================================
# quarter.def : placed cells with SLVT at exactly a quarter
# ===========================================================================

VERSION 5.8 ;
DESIGN khe_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10800 10800 ) ;
COMPONENTS 5 ;
    - u_sram fakeram_256x64 + FIXED ( 5400 0 ) N ;
    - u_valid_inv INVx1_ASAP7_75t_SL + PLACED ( 1080 1080 ) N ;
    - u_valid_buf INVx2_ASAP7_75t_L + PLACED ( 1296 1080 ) N ;
    - u_valid_q DFFHQNx1_ASAP7_75t_L + PLACED ( 1620 1080 ) N ;
    - u_out_buf BUFx2_ASAP7_75t_R + PLACED ( 2808 1080 ) N ;
END COMPONENTS
END DESIGN
