VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO block
  CLASS BLOCK ;
  SIZE 4 BY 3.84 ;
  PIN in_data
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 1.92 0.069 1.952 ;
    END
  END in_data
  PIN in_wide
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 0.56 0.1 0.64 ;
    END
  END in_wide
  PIN out_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 2.4 0.084 2.424 ;
    END
  END out_valid
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M6 ;
        RECT  0.2 1.2 3.8 1.488 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M6 ;
        RECT  0.2 2.736 3.8 3.024 ;
    END
  END VSS
  OBS
    LAYER M5 ;
     RECT  0 0 4 3.84 ;
    LAYER M6 DESIGNRULEWIDTH 0.032 ;
     RECT 0.000 0.000 4.000 0.096 ;
     RECT 0.000 0.192 4.000 0.288 ;
     RECT 0.000 0.384 4.000 0.480 ;
     RECT 0.000 0.576 4.000 0.672 ;
     RECT 0.000 0.768 4.000 0.864 ;
     RECT 0.000 0.960 4.000 1.056 ;
     RECT 0.000 1.152 4.000 1.248 ;
     RECT 0.000 1.344 4.000 1.440 ;
     RECT 0.000 1.536 4.000 1.632 ;
     RECT 0.000 1.728 4.000 1.824 ;
     RECT 0.000 1.920 4.000 2.016 ;
     RECT 0.000 2.112 4.000 2.208 ;
     RECT 0.000 2.304 4.000 2.400 ;
     RECT 0.000 2.496 4.000 2.592 ;
     RECT 0.000 2.688 4.000 2.784 ;
     RECT 0.000 2.880 4.000 2.976 ;
     RECT 0.000 3.072 4.000 3.168 ;
     RECT 0.000 3.264 4.000 3.360 ;
     RECT 0.000 3.456 4.000 3.552 ;
     RECT 0.000 3.648 4.000 3.744 ;
  END
END block
END LIBRARY
