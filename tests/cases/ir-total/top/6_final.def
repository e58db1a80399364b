# ===========================================================================
# 6_final.def : routed top of two slices judged by sign-off
# ===========================================================================

VERSION 5.8 ;
DESIGN khe_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 110000 110000 ) ;
COMPONENTS 5 ;
    - g_slice\[0\].u_slice khe_slice + FIXED ( 10000 10000 ) N ;
    - g_slice\[1\].u_slice khe_slice + FIXED ( 40000 10000 ) FN ;
    - u_spine.lane_buf BUFx4_ASAP7_75t_R + PLACED ( 35000 25000 ) N ;
    - u_egress.out_buf BUFx4_ASAP7_75t_R + PLACED ( 100000 100000 ) N ;
    - u_ahb.hrdata_buf BUFx4_ASAP7_75t_R + PLACED ( 60000 90000 ) N ;
END COMPONENTS
END DESIGN
