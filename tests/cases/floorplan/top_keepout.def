# ===========================================================================
# top_keepout.def : row-end cap one site inside a slice's keep-out
# ===========================================================================

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN khe_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 76000 84000 ) ;
COMPONENTS 9 ;
    - g_slice\[0\].u_slice khe_slice + FIXED ( 8000 8000 ) FN ;
    - g_slice\[1\].u_slice khe_slice + FIXED ( 8000 46000 ) FN ;
    - g_slice\[2\].u_slice khe_slice + FIXED ( 48000 8000 ) N ;
    - g_slice\[3\].u_slice khe_slice + FIXED ( 48000 46000 ) N ;
    - u_ahb.hsel_q SDFHx1_ASAP7_75t_R + PLACED ( 37800 80190 ) N ;
    - u_hreset_sync.stage_0 DFFHQNx1_ASAP7_75t_R + PLACED ( 37800 79920 ) FS ;
    - u_hreset_sync.stage_1 DFFHQNx1_ASAP7_75t_R + PLACED ( 37800 79650 ) N ;
    - PHY_EDGE_ROW_75_2_Left_1 TAPCELL_ASAP7_75t_L + SOURCE DIST + FIXED ( 30106 20250 ) N ;
    - PHY_EDGE_ROW_75_2_Right_2 TAPCELL_ASAP7_75t_L + SOURCE DIST + FIXED ( 45732 20250 ) FN ;
END COMPONENTS
PINS 11 ;
    - ing_valid[0] + NET ing_valid[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 0 ) ( 12 24 ) + PLACED ( 36000 0 ) N ;
    - egr_valid[0] + NET egr_valid[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 0 ) ( 12 24 ) + PLACED ( 40032 0 ) N ;
    - ahb_hsel + NET ahb_hsel + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -24 ) ( 12 0 ) + PLACED ( 36000 84000 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE CLOCK
      + PORT + LAYER M5 ( -12 0 ) ( 12 24 ) + PLACED ( 38016 0 ) N ;
    - hclk + NET hclk + DIRECTION INPUT + USE CLOCK
      + PORT + LAYER M5 ( -12 -24 ) ( 12 0 ) + PLACED ( 38016 84000 ) N ;
    - hresetn + NET hresetn + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -24 ) ( 12 0 ) + PLACED ( 40032 84000 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 0 ) ( 12 24 ) + PLACED ( 34032 0 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 0 ) ( 12 24 ) + PLACED ( 32016 0 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 0 ) ( 12 24 ) + PLACED ( 42000 0 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -24 ) ( 12 0 ) + PLACED ( 32016 84000 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -24 ) ( 12 0 ) + PLACED ( 42000 84000 ) N ;
END PINS
NETS 14 ;
    - clk ( PIN clk ) ( g_slice\[0\].u_slice clk ) ( g_slice\[1\].u_slice clk )
      ( g_slice\[2\].u_slice clk ) ( g_slice\[3\].u_slice clk ) + USE CLOCK ;
    - hclk ( PIN hclk ) ( u_ahb.hsel_q CLK ) ( u_hreset_sync.stage_0 CLK )
      ( u_hreset_sync.stage_1 CLK ) + USE CLOCK ;
    - hresetn ( PIN hresetn ) ( u_hreset_sync.stage_0 D ) + USE SIGNAL ;
    - u_hreset_sync.stage_0_q ( u_hreset_sync.stage_0 QN ) ( u_hreset_sync.stage_1 D ) + USE SIGNAL ;
    - ahb_hsel ( PIN ahb_hsel ) ( u_ahb.hsel_q D ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( u_ahb.hsel_q SE ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( g_slice\[0\].u_slice scan_in[0] ) + USE SIGNAL ;
    - scan_link_0 ( g_slice\[0\].u_slice scan_out[0] ) ( g_slice\[1\].u_slice scan_in[0] ) + USE SIGNAL ;
    - scan_link_1 ( g_slice\[1\].u_slice scan_out[0] ) ( g_slice\[3\].u_slice scan_in[0] ) + USE SIGNAL ;
    - scan_link_2 ( g_slice\[3\].u_slice scan_out[0] ) ( g_slice\[2\].u_slice scan_in[0] ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( g_slice\[2\].u_slice scan_out[0] ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( u_ahb.hsel_q SI ) + USE SIGNAL ;
    - scan_out[1] ( PIN scan_out[1] ) ( u_ahb.hsel_q QN ) + USE SIGNAL ;
    - ing_valid[0] ( PIN ing_valid[0] ) + USE SIGNAL ;
END NETS
END DESIGN
