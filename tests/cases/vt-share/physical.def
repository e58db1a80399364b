# ===========================================================================
# physical.def : SLVT above a quarter of logic cells, with fill
# ===========================================================================

VERSION 5.8 ;
DESIGN khe_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10800 10800 ) ;
COMPONENTS 20 ;
    - u_valid_inv INVx1_ASAP7_75t_SL + PLACED ( 1080 1080 ) N ;
    - u_count_inv INVx1_ASAP7_75t_SL + PLACED ( 1296 1080 ) N ;
    - u_match_nand NAND2xp33_ASAP7_75t_SL + PLACED ( 1512 1080 ) N ;
    - u_valid_buf INVx2_ASAP7_75t_L + PLACED ( 1836 1080 ) N ;
    - u_valid_q DFFHQNx1_ASAP7_75t_L + PLACED ( 2160 1080 ) N ;
    - u_count_q DFFHQNx1_ASAP7_75t_L + PLACED ( 3348 1080 ) N ;
    - u_match_q DFFHQNx1_ASAP7_75t_R + PLACED ( 4536 1080 ) N ;
    - u_out_buf BUFx2_ASAP7_75t_R + PLACED ( 5724 1080 ) N ;
    - u_out_inv INVx1_ASAP7_75t_R + PLACED ( 6048 1080 ) N ;
    - u_hit_nor NOR2xp33_ASAP7_75t_L + PLACED ( 6264 1080 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_R + FIXED ( 0 1080 ) N ;
    - TAP_1 TAPCELL_ASAP7_75t_R + FIXED ( 0 1350 ) FS ;
    - TAP_2 TAPCELL_ASAP7_75t_R + FIXED ( 0 1620 ) N ;
    - TAP_3 TAPCELL_ASAP7_75t_R + FIXED ( 0 1890 ) FS ;
    - FILLER_0 FILLERxp5_ASAP7_75t_R + PLACED ( 6588 1080 ) N ;
    - FILLER_1 FILLERxp5_ASAP7_75t_R + PLACED ( 6642 1080 ) N ;
    - FILLER_2 FILLERxp5_ASAP7_75t_R + PLACED ( 6696 1080 ) N ;
    - FILLER_3 FILLERxp5_ASAP7_75t_R + PLACED ( 6750 1080 ) N ;
    - FILLER_4 DECAPx1_ASAP7_75t_R + PLACED ( 6804 1080 ) N ;
    - FILLER_5 DECAPx1_ASAP7_75t_R + PLACED ( 7020 1080 ) N ;
END COMPONENTS
END DESIGN
