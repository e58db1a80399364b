# ===========================================================================
# tapcell.tcl : well taps and end caps, rows cut around macros
# ===========================================================================

# Row pieces under 14 um beside a macro would get no tap, so they are
# dropped; the SRAM channels and gaps then hold no rows at all.
tapcell \
  -distance         $::env(TAP_DISTANCE) \
  -tapcell_master   $::env(TAP_CELL_NAME) \
  -endcap_master    $::env(TAP_CELL_NAME) \
  -halo_width_x     $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y     $::env(MACRO_ROWS_HALO_Y) \
  -row_min_width    $::env(ROW_MIN_WIDTH)
