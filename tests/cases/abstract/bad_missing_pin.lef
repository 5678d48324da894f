VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
  DATABASE MICRONS 1000 ;
END UNITS

MACRO small_block
  CLASS BLOCK ;
  FOREIGN small_block 0 0 ;
  ORIGIN 0 0 ;
  SIZE 1.92 BY 0.96 ;
  PIN a[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 0.42 0.248 0.444 ;
    END
  END a[0]
  PIN a[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT 0 0.56 0.264 0.592 ;
    END
  END a[1]
  PIN b
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 1.188 0 1.212 0.248 ;
    END
  END b
  PIN clk
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER M5 ;
        RECT 0.588 0 0.612 0.248 ;
    END
  END clk
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT 0.4 0 0.56 0.96 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M9 ;
        RECT 1.2 0 1.36 0.96 ;
    END
  END VSS
  OBS
      LAYER M1 ;
        RECT 0 0 1.92 0.96 ;
      LAYER M2 ;
        RECT 0 0 1.92 0.96 ;
      LAYER M3 ;
        RECT 0 0 1.92 0.96 ;
      LAYER M4 ;
        RECT 0 0 1.92 0.396 ;
        RECT 0.272 0.396 1.92 0.468 ;
        RECT 0 0.468 1.92 0.96 ;
      LAYER M5 ;
        RECT 0 0 0.564 0.96 ;
        RECT 0.564 0.272 0.636 0.96 ;
        RECT 0.636 0 1.164 0.96 ;
        RECT 1.164 0.272 1.236 0.96 ;
        RECT 1.236 0 1.92 0.96 ;
      LAYER M6 ;
        RECT 0 0 1.92 0.528 ;
        RECT 0.296 0.528 1.92 0.624 ;
        RECT 0 0.624 1.92 0.96 ;
      LAYER M7 ;
        RECT 0.064 0 0.16 0.96 ;
        RECT 0.256 0 0.352 0.96 ;
        RECT 0.448 0 0.544 0.96 ;
        RECT 0.64 0 0.736 0.96 ;
        RECT 0.832 0 0.928 0.96 ;
        RECT 1.024 0 1.12 0.96 ;
        RECT 1.216 0 1.312 0.96 ;
        RECT 1.408 0 1.504 0.96 ;
        RECT 1.6 0 1.696 0.96 ;
        RECT 1.792 0 1.888 0.96 ;
      LAYER M8 ;
        RECT 0 0.2 1.92 0.3 ;
        RECT 0 0.6 1.92 0.7 ;
  END
END small_block

END LIBRARY
