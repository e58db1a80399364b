# ===========================================================================
# top_floorplan.def : top floorplan of two SRAMs
# ===========================================================================

VERSION 5.8 ;
DESIGN khe_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 50000 50000 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 850 BY 169 STEP 54 270 ;
COMPONENTS 2 ;
    - u_sram_0 fakeram_256x64 + FIXED ( 4320 4320 ) N ;
    - u_sram_1 fakeram_256x64 + FIXED ( 25920 4320 ) N ;
END COMPONENTS
END DESIGN
