# ===========================================================================
# khe_slice.lef : slice abstract for the top floorplan inputs
# ===========================================================================

VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO khe_slice
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 20.000 BY 30.000 ;
  PIN clk
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER M4 ;
        RECT 0.000 14.988 0.024 15.012 ;
    END
  END clk
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 10.020 0.024 10.044 ;
    END
  END scan_in[0]
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT 0.000 20.000 0.032 20.032 ;
    END
  END scan_out[0]
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M6 ;
        RECT 0.000 1.000 20.000 1.288 ;
    END
  END VDD
END khe_slice

END LIBRARY
